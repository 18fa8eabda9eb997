# CLOCKS
set clock_period 941
create_clock -name clk -period $clock_period [get_ports clk]
create_clock -name pclk -period 10000 [get_ports pclk]

# MODE
# Functional mode: scan is off.
set_case_analysis 0 [get_ports test_mode]
# Functional mode: scan is off.
set_case_analysis 0 [get_ports scan_en]
# Functional mode: the SRAMs take the partitions' datapath.
set_case_analysis 0 [get_ports mbist_mode]

source constraints/tlc_cluster.ports.sdc

# SCAN PORTS
# The tester drives scan_in and reads scan_out only in shift mode, whose constraints time
# these ports. Here scan_en is held at 0, so the paths between the ports and partitions up to
# 1.4 mm away carry no data. They keep the shift period as their bound instead of the core
# period, so that every endpoint stays constrained.
set_max_delay 10000 -from [get_ports {scan_in[*]}]
# Scan outputs are read only in shift mode, as above.
set_max_delay 10000 -to [get_ports {scan_out[*]}]
