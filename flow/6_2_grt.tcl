set ::clock_tree_built 1
source flow/common.tcl
load_checkpoint 6_1_cts $repair_corners

set_dont_use $::env(DONT_USE)
set_routing_layers -signal $signal_layers -clock $clock_layers
set_global_routing_layer_adjustment $signal_layers $layer_adjustment

# GLOBAL ROUTE
global_route -congestion_report_file $build/6_2_grt.congestion.rpt
estimate_parasitics -global_routing
report_stage 6_2_grt_before_repair

# REPAIR
if {$grt_repair} {
  global_route -start_incremental
  repair_design
  repair_timing -setup -setup_margin $setup_margin
  repair_hold $hold_margin
  detailed_placement
  global_route -end_incremental -congestion_report_file $build/6_2_grt.congestion.rpt
  check_placement -verbose
}

# ANTENNAS
# The kit's LEF has no antenna rules and no diode, so this is a count that must stay at 0.
set antennas [check_antennas -report_file $build/6_2_grt.antenna.rpt]
if {$antennas} {
  error "$antennas antenna violations after global routing"
}

estimate_parasitics -global_routing
report_stage 6_2_grt
save_checkpoint 6_2_grt
