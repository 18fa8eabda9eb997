set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set partition_master [$db findMaster tlc_chan]
set trunk_master [$db findMaster $trunk_buffer]
set trunk_y [expr {round($trunk_height * $dbu)}]
set step [expr {round($trunk_step * $dbu)}]

# Trunk cells and nets are kept from repair once the tree is done.
set trunk_objects {}
proc clock_net {name} {
  set net [odb::dbNet_create [ord::get_db_block] $name]
  $net setSigType CLOCK
  lappend ::trunk_objects $net
  return $net
}

# A trunk cell stands centred on x at the trunk's height; detailed placement legalizes it.
proc trunk_cell {name x input} {
  set cell [odb::dbInst_create [ord::get_db_block] $::trunk_master $name]
  $cell setLocation [expr {$x - [$::trunk_master getWidth] / 2}] $::trunk_y
  $cell setPlacementStatus PLACED
  lappend ::trunk_objects $cell
  [$cell findITerm A] connect $input
  set output [clock_net ${name}_out]
  [$cell findITerm Y] connect $output
  return $output
}

# Repeaters at equal spaces between two points of the trunk, none of them over a step
# apart. Returns the net that reaches the far point.
proc run_wire {net from to name} {
  set distance [expr {abs($to - $from)}]
  set count [expr {max(0, int(ceil(double($distance) / $::step)) - 1)}]
  for {set i 1} {$i <= $count} {incr i} {
    set net [trunk_cell ${name}_$i [expr {$from + ($to - $from) * $i / ($count + 1)}] $net]
  }
  return $net
}

# SINKS
# The partitions' clock pins go to the taps, every other sink to the register tree of its
# nearest tap.
set clock_port [$block findBTerm clk]
set port_net [$clock_port getNet]
set partitions {}
set own_sinks {}
foreach pin [$port_net getITerms] {
  if {[[$pin getInst] getMaster] eq $partition_master} {
    lappend partitions [list [lindex [[$pin getInst] getLocation] 0] $pin]
  } else {
    lappend own_sinks $pin
  }
}
set partitions [lsort -integer -index 0 $partitions]
if {[llength $partitions] != $partition_count} {
  error "clk reaches [llength $partitions] partitions, not $partition_count"
}

# The tap of partition k rises in the channel west of it, or in the margin for partition 0.
set taps {}
foreach partition $partitions {
  lassign $partition x pin
  set offset [expr {round(min($partition_gap, $partition_x0) / 2 * $dbu)}]
  lappend taps [list [expr {$x - $offset}] $pin]
}

# TRUNK
# The port feeds the trunk on the south edge, half a pitch from the middle of the row.
proc node_x {taps} {
  set count [llength $taps]
  if {$count == 1} {
    return [lindex $taps 0 0]
  }
  expr {([lindex $taps [expr {$count / 2 - 1}] 0] + [lindex $taps [expr {$count / 2}] 0]) / 2}
}

foreach pin [$port_net getITerms] {
  $pin disconnect
}
set port_box [$clock_port getBBox]
set port_x [expr {([$port_box xMin] + [$port_box xMax]) / 2}]
set trunk [trunk_cell clk_trunk_0 $port_x $port_net]
set root_x [node_x $taps]
set trunk [run_wire $trunk $port_x $root_x clk_trunk]

# BINARY TREE
# Each node drives two equal branches, so every tap sits behind the same cells and wire.
# A leaf drives its tap up the channel and, beside it, the root of its own registers' tree.
set tap_inputs {}
proc branch {net taps name} {
  set x [node_x $taps]
  if {[llength $taps] == 1} {
    lassign [lindex $taps 0] tap_x pin
    set tap [trunk_cell ${name}_tap $tap_x $net]
    $pin connect $tap
    set own [trunk_cell ${name}_own [expr {$tap_x + [$::trunk_master getWidth]}] $net]
    lappend ::tap_inputs [list $tap_x $net $own ${name}_own "[[$pin getInst] getName]/[[$pin getMTerm] getName]"]
    return
  }
  set node [trunk_cell $name $x $net]
  set half [expr {[llength $taps] / 2}]
  set west [lrange $taps 0 [expr {$half - 1}]]
  set east [lrange $taps $half end]
  branch [run_wire $node $x [node_x $west] ${name}_w] $west ${name}0
  branch [run_wire $node $x [node_x $east] ${name}_e] $east ${name}1
}
branch $trunk $taps clk_tree

# OWN REGISTERS
set own_root_of [dict create]
set own_nets {}
foreach tap $tap_inputs {
  lappend own_nets [lindex $tap 2]
}
foreach pin $own_sinks {
  set x [lindex [[$pin getInst] getLocation] 0]
  set best ""
  foreach tap $tap_inputs {
    set distance [expr {abs([lindex $tap 0] - $x)}]
    if {$best eq "" || $distance < [lindex $best 1]} {
      set best [list [lindex $tap 2] $distance [lindex $tap 3]]
    }
  }
  $pin connect [lindex $best 0]
  dict set own_root_of [string map {\\ {}} [[$pin getInst] getName]] [lindex $best 2]
}
foreach net $own_nets {
  puts "cts: [$net getName] drives [expr {[llength [$net getITerms]] - 1}] registers"
}
detailed_placement

# The tree builder builds below the own roots and on pclk alone.
set pclk_net [[$block findBTerm pclk] getNet]
clock_tree_synthesis -clk_nets [concat [lmap net $own_nets {$net getName}] [$pclk_net getName]] \
  -buf_list $cts_buffers -root_buf $cts_root -max_skew $cts_max_skew -max_slew $cts_max_slew \
  -sink_clustering_size $cts_cluster_size

# BALANCE
# Each tap's own registers wait for the partition's registers. Delay cells go in front of
# the own root until the registers' mean arrival at the slow corner reaches the arrival at
# the partition's clock pin plus the partition's own mean latency, which its layout wrote.
set ::clock_tree_built 1
set_propagated_clock [all_clocks]
estimate_parasitics -placement

set partition_latency [dict create]
set channel [open $::env(PARTITION_DIR)/6_final.latency]
foreach {corner latency} [read $channel] {
  dict set partition_latency $corner $latency
}
close $channel

proc pin_arrival {pin corner} {
  with_output_to_variable text [list report_arrival -scene $corner -digits 3 $pin]
  if {![regexp {\(clk \^\) r ([-\d.]+):([-\d.]+)} $text -> early late]} {
    error "no arrival of clk at [get_full_name $pin]"
  }
  expr {($early + $late) / 2}
}

# Mean arrival of each tap's own registers at one corner, by own root.
proc own_arrivals {corner} {
  set sums [dict create]
  dict for {pin time} [dict get [::clock_arrival::sinks clk] $corner] {
    set name [string map {\\ {}} [get_full_name [$pin instance]]]
    if {[dict exists $::own_root_of $name]} {
      dict lappend sums [dict get $::own_root_of $name] $time
    }
  }
  dict map {root times} $sums {expr {[tcl::mathop::+ {*}$times] / [llength $times]}}
}

proc target_arrival {tap corner} {
  expr {[pin_arrival [get_pins [lindex $tap 4]] $corner] + [dict get $::partition_latency $corner]}
}

# A delay cell goes in just before the own root, in the same place.
proc add_delay {root index} {
  set block [ord::get_db_block]
  set cell [$block findInst $root]
  set input [$cell findITerm A]
  set net [$input getNet]
  set delay [odb::dbInst_create $block [[ord::get_db] findMaster $::delay_buffer] ${root}_delay_$index]
  $delay setLocation {*}[$cell getLocation]
  $delay setPlacementStatus PLACED
  lappend ::trunk_objects $delay
  $input disconnect
  [$delay findITerm A] connect $net
  set between [clock_net ${root}_delay_${index}_out]
  [$delay findITerm Y] connect $between
  $input connect $between
}

set added [dict create]
foreach round {1 2 3} {
  set arrivals [own_arrivals slow]
  set changed 0
  foreach tap $tap_inputs {
    set root [lindex $tap 3]
    set missing [expr {[target_arrival $tap slow] - [dict get $arrivals $root]}]
    set count [expr {int(floor($missing / $delay_step))}]
    for {set i 0} {$i < $count} {incr i} {
      dict incr added $root
      add_delay $root [dict get $added $root]
      set changed 1
    }
  }
  if {!$changed} break
  detailed_placement
  estimate_parasitics -placement
}

foreach corner $repair_corners {
  set arrivals [own_arrivals $corner]
  foreach tap $tap_inputs {
    set root [lindex $tap 3]
    puts [format "cts: %s at %s: partition registers %.1f ps, own registers %.1f ps, %d delay cells" \
      $root $corner [target_arrival $tap $corner] [dict get $arrivals $root] \
      [expr {[dict exists $added $root] ? [dict get $added $root] : 0}]]
  }
}

foreach object $trunk_objects {
  $object setDoNotTouch 1
}
