# FLOORPLAN
# Placed cells with scan (7,040 um2 at PEND_DEPTH 24) plus 3,248 um2 of SRAMs at 54%, as a
# 2:1 rectangle of whole sites (0.054 um) and rows (0.27 um).
set core_width   194.94
set core_height  97.47
set core_margin  1.08
set site         asap7sc7p5t
set macro_halo   2.0
set tap_cell     TAPCELL_ASAP7_75t_R
set tap_distance 25

# PINS
set pin_layer_vertical   M5
set pin_layer_horizontal M4

# SCAN
set scan_chains      24
set scan_chain_max   300
set scan_chain_first 0
set sync_first_stage {stage_q\\?\[0\\?\]}

# ROUTING
set signal_layers M2-M6
set clock_layers  M4-M6

# PLACEMENT
set place_density 0.62
set port_buffer   BUFx2_ASAP7_75t_R
set case_inputs   {test_mode scan_en bist_mode}
set setup_margin  0
