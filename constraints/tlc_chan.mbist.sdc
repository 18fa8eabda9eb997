# CLOCK
set clock_period 941
create_clock -name clk -period $clock_period [get_ports clk]

# MODE
# At-speed BIST: scan is off.
set_case_analysis 0 [get_ports test_mode]
# At-speed BIST: scan is off.
set_case_analysis 0 [get_ports scan_en]
# At-speed BIST: every SRAM input comes from the BIST collar.
set_case_analysis 1 [get_ports bist_mode]

source constraints/tlc_chan.ports.sdc

