# CLOCKS
set clock_period 10000
create_clock -name clk -period $clock_period [get_ports clk]
create_clock -name pclk -period 10000 [get_ports pclk]

# MODE
# Scan shift: test_mode bypasses the reset synchronizers, and scan_en selects the scan inputs
# and opens every clock gate in the partitions.
set_case_analysis 1 [get_ports test_mode]
set_case_analysis 1 [get_ports scan_en]
# Scan shift: BIST is off.
set_case_analysis 0 [get_ports mbist_mode]

source constraints/tlc_cluster.ports.sdc
