# CLOCK
set clock_period 941
create_clock -name clk -period $clock_period [get_ports clk]

# MODE
# Functional mode: scan and BIST controls are held low.
set_case_analysis 0 [get_ports test_mode]
# Functional mode: scan and BIST controls are held low.
set_case_analysis 0 [get_ports scan_en]
# Functional mode: the SRAM inputs come from the banks, not from the BIST collar.
set_case_analysis 0 [get_ports bist_mode]

source constraints/tlc_chan.ports.sdc

