# CLOCK
create_clock -name clk -period 941 [get_ports clk]

# LOADS
# No driving cells and no case analysis: the cluster sets both, and the timing views keep every arc.
set_load 5 [all_outputs]
