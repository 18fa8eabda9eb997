# FLOORPLAN
# The partitions stand in one row above the corridor, partition k at x = x0 + k(W + gap).
# Start and gap are whole sites (0.054 um), 112 and 222, since a position off the site grid
# was rounded and left two channels 12.036 um wide, over the 12 um limit.
set partition_count   8
set partition_x0      6.048
set partition_gap     11.988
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
set arm_clearance     2.0
set edge_clearance    0.54

# PINS
# clk enters on the south edge under the channel between partitions 3 and 4 (south), or at
# the west end of the corridor (west), which was the first plan. The south entry needs the
# schedulers of channels 3 and 4 to leave the gap under that channel to the chip's clock route.
set clock_entry south
# Chains of each partition, whose scan ports stand beside partition 0 for partition 0 alone
set partition_chains  32
set pin_layer_vertical   M5
set pin_layer_horizontal M4
# Partition 0's fabric ports on the arm's east edge go on M6, because the pin placer leaves
# out the west edge's M4 slots at the heights of fixed M4 pins.
set arm_pin_layer        M6

# ROUTING
set signal_layers M2-M7
# Clock trunks keep to M6 and M7, the least resistive layers under the grid.
set clock_layers  M6-M7

# PLACEMENT
set place_density 0.55
set port_buffer   BUFx2_ASAP7_75t_R
set output_buffer BUFx2_ASAP7_75t_R
set case_inputs   {mbist_mode}
# The partitions' views carry the derates in their setup and hold arcs and read the paths
# across their edges within 2 ps of flat timing (make view-check), so setup keeps only a
# small margin.
set setup_margin  5
# scan_en and test_mode stay free in the flow, so that their buffer trees are built and the
# shift paths get hold repair. Their own paths are not timed, because in every sign-off mode
# they are held by case analysis, and their paths to the far partitions could not meet the
# core period. mbist_mode stays free as well, so that the functional constraints also time
# the BIST paths, which missed by 85 ps in the BIST mode's sign-off when the flow held
# mbist_mode at 0.
set free_inputs    {test_mode scan_en mbist_mode}
set untimed_inputs {test_mode scan_en mbist_mode}

# SCAN
# The partitions own scan_in and scan_out 0 to 255, and the top's chains follow. The top's
# flops spread along the corridor, so each chain takes a band across it.
set scan_chains      8
set scan_chain_max   300
set scan_chain_first 256
# First stages of the synchronizers, whose instances are all named u_sync_*
set sync_first_stage {u_sync_\w+\.stage_q\\?\[0\\?\]}
set scan_bands       vertical

# CLOCK TREE
# clk enters on the south edge under the channel between partitions 3 and 4. A short trunk
# at trunk_height leads to the root at the middle of the row, with a repeater every
# trunk_step at most. A balanced binary tree then feeds the eight taps, and each tap rises in
# the channel west of its partition to the partition's clock pin.
# The trunk's cells are SLVT, which took 56 ps off the partitions' port registers at the
# slow corner after routing. Its M6 and M7 wires are 0.16 um wide, the next width that the
# layers allow after 0.032 um, which took 9 ps more and 7 ps off the spread of the
# partitions' clock pins. At twice the width the router tapered every segment back.
set trunk_buffer     BUFx16f_ASAP7_75t_SL
set trunk_height     12.5
set trunk_step       105.0
set trunk_width      5
set trunk_spacing    2
# The own registers' trees take the partition's SLVT buffers, so that both sides of a path
# across a partition's edge slow down alike from the fast to the slow corner.
set cts_buffers      {BUFx12_ASAP7_75t_SL BUFx16f_ASAP7_75t_SL BUFx24_ASAP7_75t_SL}
set cts_root         BUFx24_ASAP7_75t_SL
set cts_max_skew     30
set cts_max_slew     30
set cts_cluster_size 20
set clock_wire_layer M5
# The top's own registers wait for the partitions' port registers behind a chain of two
# kinds of delay cell, with their first guesses of delay at the slow and the fast corner in
# ps. The partition's tree takes 1.63 times as long at the slow corner as at the fast one,
# BUFx2 (LVT) 1.8 times and BUFx12f (SLVT) 1.5 times, so a mix of the two meets the
# partition's registers at both corners.
set delay_buffers    {BUFx2_ASAP7_75t_L {19 11} BUFx12f_ASAP7_75t_SL {15 9.5}}
set delay_count_max  24
set delay_rounds     8

# REPAIR
# Hold at the partitions' inputs takes a buffer or two on most of their 5,000 input pins,
# more than the usual cap of a fifth of the cells.
# Routing costs the port paths up to 17 ps of hold, which the ECO stage repairs on the
# extracted wires. A wider margin here put five hold buffers on ready inputs that then
# missed setup.
# Hold repair pads only the ends under the margin, with the kit's hold cells.
set hold_margin         10
set hold_buffer_percent 60
set hold_missed_only    1
set hold_cells          {HB1xp67_ASAP7_75t_* HB2xp67_ASAP7_75t_* HB3xp67_ASAP7_75t_* HB4xp67_ASAP7_75t_*}
set repair_corners      {slow fast}

# ROUTE
# Repair on the global routes overfilled the margin west of partition 0, so the top is
# repaired behind the tree only.
set layer_adjustment 0.25
set grt_repair       0
# Each threshold has its own fill cells, since a filler must match its neighbours' implant.
set fill_cells       {FILLER_ASAP7_75t_* FILLERxp5_ASAP7_75t_*}

# ECO
# One round of repair on the extracted wires after fill, for what routing cost. Flat timing
# of the cluster takes a reference register about 7.5 ps earlier at the fast corner than the
# partitions' views do, and missed hold by 4.6 ps after an ECO at 5 ps, so hold keeps 15 ps.
set eco_setup_margin 5
set eco_hold_margin  15
