# FLOORPLAN
# The partitions stand in one row above the corridor, partition k at x = 6 + k(W + 12).
set partition_count   8
set partition_x0      6.0
set partition_gap     12.0
set corridor_height   25.0
set strip_height      5.0
set arm_height        70.0
set east_margin       6.0
set site              asap7sc7p5t
set macro_halo        1.0
set tap_cell          TAPCELL_ASAP7_75t_R
set tap_distance      25
set fabric_channel    6.0
set notch_clearance   1.0

# PINS
set pin_layer_vertical   M5
set pin_layer_horizontal M4
# Partition 0's fabric ports on the arm's east edge go on M6, because the pin placer leaves
# out the west edge's M4 slots at the heights of fixed M4 pins.
set arm_pin_layer        M6

# ROUTING
set signal_layers M2-M7
set clock_layers  M4-M7

# PLACEMENT
set place_density 0.55
set port_buffer   BUFx2_ASAP7_75t_R
set case_inputs   {test_mode scan_en mbist_mode}
set setup_margin  0

# SCAN
# The partitions own scan_in and scan_out 0 to 191, and the top's chains follow.
set scan_chains      8
set scan_chain_max   300
set scan_chain_first 192
set sync_first_stage {stage_q\\?\[0\\?\]}
