set ::clock_tree_built 1
source flow/common.tcl
load_checkpoint 6_2_grt $repair_corners

set_routing_layers -signal $signal_layers -clock $clock_layers

# DETAILED ROUTE
detailed_route -output_drc $build/6_3_route.drc.rpt -verbose 1

set channel [open $build/6_3_route.drc.rpt]
set violations [regexp -all {violation type} [read $channel]]
close $channel
puts "route: $violations violations left"

# ANTENNAS
# The router cures antenna violations with bridges as it goes, so none may be left.
set antennas [check_antennas -report_file $build/6_3_route.antenna.rpt]
if {$antennas} {
  error "$antennas antenna violations after detailed routing"
}

save_checkpoint 6_3_route
