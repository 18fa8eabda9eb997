# CLOCKS
create_clock -name clk -period 941 [get_ports clk]
create_clock -name pclk -period 10000 [get_ports pclk]

# LOADS
# The chip sets the driving cells and holds the mode pins, so neither is set here, and the
# timing views keep every arc.
set_load 5 [all_outputs]
