set ::clock_tree_built 1
source flow/common.tcl
load_checkpoint 6_4_fill $repair_corners

set_dont_use $::env(DONT_USE)
set_routing_layers -signal $signal_layers -clock $clock_layers
set block [ord::get_db_block]

# PARASITICS
# The last misses are judged on the extracted wires, as sign-off reads them.
read_extracted 6_4_fill $repair_corners
report_stage 6_5_eco_before

# CELLS BEFORE
proc placed_cells {block} {
  set cells [dict create]
  foreach inst [$block getInsts] {
    dict set cells [$inst getName] [list [$inst getLocation] [[$inst getMaster] getName]]
  }
  return $cells
}

remove_fillers
set before [placed_cells $block]

# REPAIR
# Only slack under its margin is repaired. Run on met paths, the repair also pads every
# endpoint that meets hold narrowly, which took 7,000 buffers at the cluster at +7.7 ps.
set setup_slack [sta::worst_slack -max]
set hold_slack [sta::worst_slack -min]
puts [format "eco: worst setup %.1f ps, worst hold %.1f ps on the extracted wires" $setup_slack $hold_slack]
global_route -start_incremental
if {$setup_slack < $eco_setup_margin} {
  repair_timing -setup -setup_margin $eco_setup_margin
}
if {$hold_slack < $eco_hold_margin} {
  repair_hold $eco_hold_margin
}
detailed_placement

# CHANGED NETS
# Nets of new, moved or resized cells lose their wires and are routed again from new guides.
# The rest keep their wiring.
set changed_nets [dict create]
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name] && [dict get $before $name] eq [list [$inst getLocation] [[$inst getMaster] getName]]} {
    continue
  }
  foreach pin [$inst getITerms] {
    set net [$pin getNet]
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
      dict set changed_nets [$net getName] $net
    }
  }
}
foreach name [dict keys $before] {
  if {[$block findInst $name] eq "NULL"} {
    puts "eco: $name was removed"
  }
}
puts "eco: [dict size $changed_nets] nets to route again"
dict for {name net} $changed_nets {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
global_route -end_incremental

# ROUTE
if {[dict size $changed_nets]} {
  detailed_route -output_drc $build/6_5_eco.drc.rpt -verbose 1
  set channel [open $build/6_5_eco.drc.rpt]
  set violations [regexp -all {violation type} [read $channel]]
  close $channel
  puts "eco: $violations violations left"
  set antennas [check_antennas -report_file $build/6_5_eco.antenna.rpt]
  if {$antennas} {
    error "$antennas antenna violations after the ECO route"
  }
}

# FILL
filler_placement $fill_cells
global_connect
check_placement -verbose

save_checkpoint 6_5_eco
