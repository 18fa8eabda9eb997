source flow/common.tcl
load_checkpoint 5_2_stitch

set_dont_use $::env(DONT_USE)
set_routing_layers -signal $signal_layers -clock $clock_layers

# REPAIR
# repair_design also builds the buffer trees of scan_en and test_mode, which are timed here.
estimate_parasitics -placement
repair_design
repair_timing -setup -setup_margin $setup_margin

# DETAILED PLACEMENT
detailed_placement
optimize_mirroring
check_placement -verbose

estimate_parasitics -placement
report_stage 5_place
save_checkpoint 5_place
write_verilog $build/5_place.v
