# SRAM MARGIN
# Every path to or from an SRAM pin keeps 47 ps of setup slack in the functional mode. The
# layout flow reads this file after the mode's constraints and adds the margin to the setup
# uncertainty wherever such a path is captured: at the SRAMs' clock pins, and at the
# registers behind their outputs.
set sram_margin 47
set sram_cells [get_cells -filter "ref_name =~ fakeram*" *]
set sram_outputs [get_pins -of_objects $sram_cells -filter "direction == output"]
set sram_loads [get_fanout -from $sram_outputs -endpoints_only -flat]
set sram_captures [get_pins -of_objects [get_cells -of_objects $sram_loads] -filter "name == CLK"]
set_clock_uncertainty -setup [expr {28 + $sram_margin}] [get_pins -of_objects $sram_cells -filter "name == clk"]
set_clock_uncertainty -setup [expr {28 + $sram_margin}] $sram_captures

# READY INPUTS
# In the cluster a port's delay counts from the top's own registers, and a capture inside the
# partition shares only the tree above its tap with them. The 5% derates on the rest of the
# clock path take about 80 ps from every input path across the partition's edge at the slow
# corner (flat timing of the cluster with and without derates). The ready inputs have the
# deepest logic behind their pins, and the cluster's hold cells on them take up to 130 ps of
# their setup, so the flow keeps their paths 135 ps shorter than the budget.
set ready_margin 135
set_input_delay {*}[at_mean_arrival clk] -max [expr {415 + $ready_margin}] [get_ports {ch_wr_ready ch_rd_ready}]

# OUTPUTS
# The same derates take about 73 ps from every output path. The outputs are kept 90 ps
# shorter than their budget, which also gives each output flop a short branch of its own
# rather than the end of a buffer tree for its other loads.
set output_margin 90
set_output_delay {*}[at_mean_arrival clk] -max [expr {370 + $output_margin}] \
  [get_ports {fab_wr_ready fab_rd_ready fab_tu_ready fab_rsp_*}]
set_output_delay {*}[at_mean_arrival clk] -max [expr {415 + $output_margin}] \
  [get_ports {ch_wr_valid ch_wr_addr[*] ch_wr_chop ch_wr_last ch_wr_data[*] ch_rd_valid ch_rd_addr[*] ch_rd_id[*]}]

# RESET
# With the output margins above, a port gate's path from rst_n (300 ps) to a channel output
# would keep 108 ps. The flow times rst_n 100 ps earlier, so that those paths keep the 198 ps of
# the sign-off budget. The cluster's flat timing checks the whole path, from the relay register
# to the cluster's port.
set_input_delay {*}[at_mean_arrival clk] -max 200 [get_ports rst_n]
