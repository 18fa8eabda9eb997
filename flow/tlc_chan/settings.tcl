# FLOORPLAN
# Placed cells with scan (6,267 um2 at PEND_DEPTH 16) plus 3,248 um2 of SRAMs at 54%, as a
# 2:1 rectangle of whole sites (0.054 um) and rows (0.27 um): 3,480 sites by 348 rows.
set core_width   187.92
set core_height  93.96
set core_margin  1.08
set site         asap7sc7p5t
set macro_halo   2.0
set tap_cell     TAPCELL_ASAP7_75t_R
set tap_distance 25

# PINS
set pin_layer_vertical   M5
set pin_layer_horizontal M4

# SCAN
set scan_chains      32
set scan_chain_max   300
set scan_chain_first 0
set sync_first_stage {stage_q\\?\[0\\?\]}
set scan_bands       horizontal

# ROUTING
set signal_layers M2-M6
set clock_layers  M4-M6

# PLACEMENT
set place_density  0.62
set port_buffer    BUFx2_ASAP7_75t_R
# Outputs drive the cluster's wires, which are far longer than the load that the
# constraints give, so they get a stronger buffer.
set output_buffer  BUFx6f_ASAP7_75t_R
set case_inputs    {bist_mode}
set setup_margin   0
# scan_en and test_mode stay free in the flow, so that their buffer trees are built and the
# shift paths get hold repair. The sign-off modes hold them by case analysis.
set free_inputs    {test_mode scan_en}
set untimed_inputs {}

# CLOCK TREE
# LVT buffers and M5 wires keep the insertion delay short. Slew is aimed at the slow corner
# by the placement's estimate, which the routed leaves exceeded by half, so it is half the
# 60 ps that clock pins may have at the typical one.
set cts_buffers      {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L}
set cts_root         BUFx12_ASAP7_75t_L
set cts_max_skew     30
set cts_max_slew     30
set cts_cluster_size 20
set cts_sram_buffer  BUFx8_ASAP7_75t_L
set clock_wire_layer M5

# REPAIR
# The hold margin covers the 4 to 6 ps by which flat timing of the cluster reads hold in a
# partition worse than the partition alone.
set hold_margin         10
set hold_buffer_percent 20
set repair_corners      {slow fast}

# ROUTE
set layer_adjustment 0.25
set grt_repair       1
# Each threshold has its own fill cells, since a filler must match its neighbours' implant.
set fill_cells       {FILLER_ASAP7_75t_* FILLERxp5_ASAP7_75t_*}

# ECO
# One round of repair on the extracted wires after fill, for what routing cost.
set eco_setup_margin 0
set eco_hold_margin  10
