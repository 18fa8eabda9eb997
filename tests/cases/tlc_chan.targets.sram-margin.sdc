set_clock_uncertainty -setup 78 [get_clocks clk]
