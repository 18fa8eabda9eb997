set_clock_uncertainty -hold 108 [get_clocks clk]
