source flow/common.tcl
load_checkpoint 5_place $repair_corners

set block [ord::get_db_block]
set_dont_use $::env(DONT_USE)
set_routing_layers -signal $signal_layers -clock $clock_layers

# The platform prices clock wires at 51 ohm/um, but the tree is routed on upper layers.
set_wire_rc -clock -layer $clock_wire_layer
estimate_parasitics -placement

# TREE
source flow/$level/cts.tcl

# CONSTRAINTS ON THE TREE
# Port budgets count from the registers' mean clock arrival, so the constraints are read
# again once the tree stands.
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]
estimate_parasitics -placement
report_clock_skew > $build/6_1_cts.skew.rpt
report_stage 6_1_cts_before_repair

# REPAIR
repair_design
repair_timing -setup -setup_margin $setup_margin
repair_hold $hold_margin
detailed_placement
optimize_mirroring
check_placement -verbose

estimate_parasitics -placement
report_clock_skew >> $build/6_1_cts.skew.rpt
report_stage 6_1_cts
save_checkpoint 6_1_cts
