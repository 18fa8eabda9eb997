# CLOCK MARGINS
set_clock_uncertainty -setup 28 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# DERATES
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay
# The SRAM views are typical only, so they get 10% instead of 5%.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram7_64x256]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeram7_64x256]
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram_32x46]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeram_32x46]

# DRIVERS AND LOADS
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

# BUDGETS
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# The cluster's fabric and channel inputs reach partition 1's pins up to 41 ps ahead of this
# budget at the fast corner, after its clock derates, and it repairs hold to 15 ps where the
# partition repairs to 5 ps. These inputs are therefore repaired here against -51 ps, so that
# the cluster leaves them alone.
set input_min -51

# Fabric ports: 330 ps at the cluster edge plus the top's port buffer and wire
set fabric_inputs [get_ports {fab_wr_valid fab_wr_addr[*] fab_wr_data[*] fab_wr_tag[*] fab_wr_poison fab_wr_last
                              fab_rd_valid fab_rd_addr[*] fab_rd_id[*] fab_tu_valid fab_tu_addr[*] fab_tu_tag[*]}]
set fabric_outputs [get_ports {fab_wr_ready fab_rd_ready fab_tu_ready fab_rsp_*}]
set_input_delay {*}$outside -max 370 $fabric_inputs
set_input_delay {*}$outside -min $input_min [get_ports {fab_wr_addr[*] fab_wr_data[*] fab_wr_tag[*] fab_wr_poison
                                                         fab_rd_addr[*] fab_rd_id[*] fab_tu_addr[*] fab_tu_tag[*]}]
set_output_delay {*}$outside -max 370 $fabric_outputs
set_output_delay {*}$outside -min 0 $fabric_outputs

# Channel ports: 375 ps at the cluster edge plus the top's port buffer and wire
set channel_inputs [get_ports {ch_wr_ready ch_rd_ready ch_rx_*}]
set channel_outputs [get_ports {ch_wr_valid ch_wr_addr[*] ch_wr_chop ch_wr_last ch_wr_data[*]
                                ch_rd_valid ch_rd_addr[*] ch_rd_id[*]}]
set_input_delay {*}$outside -max 415 $channel_inputs
set_input_delay {*}$outside -min $input_min [get_ports {ch_rx_*}]
set_output_delay {*}$outside -max 415 $channel_outputs
set_output_delay {*}$outside -min 0 $channel_outputs

# Six handshake inputs keep the budget's 0 ps. Their hold is repaired by the cluster, at each
# partition's pins against the views' hold arcs, because padding here would land on their deep
# branches into the ready and encoder registers, and four of them have under 100 ps of setup at
# the top at some placement (ch_wr_ready, ch_rd_ready, fab_wr_valid, fab_wr_last). The layout
# flow therefore times them from handshake_min_delay (the partition's settings), which asks for
# no hold cells on them. Without any they keep +7.3 ps (ch_wr_ready) and more of hold at 0 ps.
set handshake_min [expr {[info exists ::handshake_min_delay] ? $::handshake_min_delay : 0}]
set_input_delay {*}$outside -min $handshake_min [get_ports {fab_wr_valid fab_wr_last fab_rd_valid fab_tu_valid
                                                             ch_wr_ready ch_rd_ready}]

# Test, BIST, error and configuration ports are registered at both ends
set test_budget [expr {0.5 * $clock_period}]
set test_inputs [get_ports {test_mode scan_en bist_mode bist_cmd_* cfg_compress_en}]
set test_outputs [get_ports {bist_idle bist_fail bist_rec_* err_*}]
set_input_delay {*}$outside -max $test_budget $test_inputs
set_input_delay {*}$outside -min 0 $test_inputs
set_output_delay {*}$outside -max $test_budget $test_outputs
set_output_delay {*}$outside -min 0 $test_outputs

# Scan ports: 55% of the period at the cluster edge plus the top's port buffer and wire
set scan_budget [expr {0.55 * $clock_period + 40}]
set_input_delay {*}$outside -max $scan_budget [get_ports {scan_in[*]}]
set_input_delay {*}$outside -min 0 [get_ports {scan_in[*]}]
set_output_delay {*}$outside -max $scan_budget [get_ports {scan_out[*]}]
set_output_delay {*}$outside -min 0 [get_ports {scan_out[*]}]

# Reset: rst_n comes from the cluster's last relay register, and besides the registers it
# reaches the six handshake outputs through their port gates (fab_wr_ready, fab_rd_ready,
# fab_tu_ready, fab_rsp_valid, ch_wr_valid, ch_rd_valid), within the output budgets above.
# Its 300 ps leave 941 - 300 - 415 - 28 = 198 ps for a gate path to a channel output.
set reset_budget [expr {$clock_period > 5000 ? 0.55 * $clock_period : 300}]
set_input_delay {*}$outside -max $reset_budget [get_ports rst_n]
set_input_delay {*}$outside -min 0 [get_ports rst_n]
