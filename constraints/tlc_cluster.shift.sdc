# CLOCKS
set clock_period 10000
create_clock -name clk -period $clock_period [get_ports clk]
create_clock -name pclk -period 10000 [get_ports pclk]

# MODE
# Scan shift: test_mode opens every clock gate and scan_en selects the scan inputs.
set_case_analysis 1 [get_ports test_mode]
# Scan shift: test_mode opens every clock gate and scan_en selects the scan inputs.
set_case_analysis 1 [get_ports scan_en]
# Scan shift: BIST is off.
set_case_analysis 0 [get_ports mbist_mode]

source constraints/tlc_cluster.ports.sdc
