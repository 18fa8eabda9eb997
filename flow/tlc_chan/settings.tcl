# FLOORPLAN
# Placed cells with scan (6,037 um2 at PEND_DEPTH 16) plus 3,248 um2 of SRAMs at 54%, as a
# 2:1 rectangle of whole sites (0.054 um) and rows (0.27 um): 3,432 sites by 342 rows. Rows
# are added in pairs, and 344 rows put the data macros' halo edge across an M6 strap. The
# width grows in steps of 0.432 um (8 sites, 9 M5 tracks), so that the cluster places every
# partition's pins on its tracks with the same rounding.
set core_width   185.328
set core_height  92.34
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
# SLVT buffers of x12 and up and M5 wires keep the insertion delay short: against the LVT
# x4 to x12 tree, the tree has five levels instead of six or seven, and its registers are
# clocked about 50 ps earlier at the slow corner. Slew is aimed at the slow corner by the
# placement's estimate. At 45 ps the routed pins stay under 60 ps at the typical corner,
# the limit there, and the tree loses a level against an aim of 30 ps.
set cts_buffers      {BUFx12_ASAP7_75t_SL BUFx16f_ASAP7_75t_SL BUFx24_ASAP7_75t_SL}
set cts_root         BUFx24_ASAP7_75t_SL
set cts_max_skew     30
set cts_max_slew     45
set cts_cluster_size 20
set cts_clone_gates  1
set cts_sram_buffer  BUFx8_ASAP7_75t_L
# The SRAMs' buffers hang two levels above the nearest leaf, which clocks them about 20 ps
# ahead of the registers and clears their 50 ps hold at every input.
set cts_sram_levels  2
# The cluster's taps drive the clock pin with this cell, and the final stage writes the port
# registers' latency behind it, to which the cluster balances its own registers.
set clock_driver       BUFx16f_ASAP7_75t_SL
set write_port_latency 1
set clock_wire_layer M5

# REPAIR
# Hold repair pads only the ends under the margin, with the kit's hold cells, which routed
# without a violation in a test of every cell of the kit. Flat timing of the cluster reads
# the partition's worst hold path as the partition alone does, and sign-off's extraction
# reads hold within 0.2 ps of the flow's, so 5 ps of margin is kept.
set hold_margin          5
set hold_buffer_percent  20
set hold_missed_only     1
set hold_cells           {HB1xp67_ASAP7_75t_* HB2xp67_ASAP7_75t_* HB3xp67_ASAP7_75t_* HB4xp67_ASAP7_75t_*}
set repair_corners       {slow fast}

# The cluster repairs hold on the six handshake inputs (constraints/tlc_chan.ports.sdc), so the
# flow times them from this minimum delay, which needs no hold cells, where sign-off uses 0 ps.
set handshake_min_delay  100

# ROUTE
set layer_adjustment 0.25
set grt_repair       1
# Each threshold has its own fill cells, since a filler must match its neighbours' implant.
set fill_cells       {FILLER_ASAP7_75t_* FILLERxp5_ASAP7_75t_*}

# ECO
# One round of repair on the extracted wires after fill, for what routing cost.
set eco_setup_margin 0
set eco_hold_margin  5
