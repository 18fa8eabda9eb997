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
# In the cluster a port's delay counts from the top's own registers, and the capture in the
# partition gets no reconvergence credit for the 700 ps of clock trunk that both share, so the
# trunk's 5% derates take about 90 ps from every path across the partition's edge. The ready
# inputs have the deepest logic behind their pins, and the cluster read them up to 53 ps short
# while they kept 104 ps inside, so the flow keeps their paths 200 ps shorter than the budget.
set ready_margin 200
set_input_delay {*}[at_mean_arrival clk] -max [expr {415 + $ready_margin}] [get_ports {ch_wr_ready ch_rd_ready}]

# OUTPUTS
# The cluster missed fab_wr_ready of the westmost partition by 6.6 ps, with 635 ps from the
# partition's clock pin to the port, because the flop also fed 14 loads inside and the pin sat
# at the end of their buffer tree. Every fabric and channel output is kept 120 ps shorter than
# its budget, so that the pin gets its own short branch.
set output_margin 120
set_output_delay {*}[at_mean_arrival clk] -max [expr {370 + $output_margin}] \
  [get_ports {fab_wr_ready fab_rd_ready fab_tu_ready fab_rsp_*}]
set_output_delay {*}[at_mean_arrival clk] -max [expr {415 + $output_margin}] \
  [get_ports {ch_wr_valid ch_wr_addr[*] ch_wr_chop ch_wr_last ch_wr_data[*] ch_rd_valid ch_rd_addr[*] ch_rd_id[*]}]
