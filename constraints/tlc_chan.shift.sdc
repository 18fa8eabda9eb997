# CLOCK
set clock_period 10000
create_clock -name clk -period $clock_period [get_ports clk]

# MODE
# Scan shift: test_mode is set, and scan_en selects the scan inputs and opens every clock gate.
set_case_analysis 1 [get_ports test_mode]
set_case_analysis 1 [get_ports scan_en]
# Scan shift: BIST is off.
set_case_analysis 0 [get_ports bist_mode]

source constraints/tlc_chan.ports.sdc
