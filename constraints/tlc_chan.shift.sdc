# CLOCK
set clock_period 10000
create_clock -name clk -period $clock_period [get_ports clk]

# MODE
# Scan shift: test_mode opens every clock gate.
set_case_analysis 1 [get_ports test_mode]
# Scan shift: the flops take their scan inputs.
set_case_analysis 1 [get_ports scan_en]
# Scan shift: BIST is off.
set_case_analysis 0 [get_ports bist_mode]

source constraints/tlc_chan.ports.sdc
