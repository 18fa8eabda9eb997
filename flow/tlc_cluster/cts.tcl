set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set partition_master [$db findMaster tlc_chan]
set trunk_master [$db findMaster $trunk_buffer]
set trunk_y [expr {round($trunk_height * $dbu)}]
set step [expr {round($trunk_step * $dbu)}]

# Trunk nets take a rule of their own on M6 and M7, if the settings widen or space them.
set trunk_rule ""
if {$trunk_width > 1 || $trunk_spacing > 1} {
  set trunk_rule clock_trunk
  create_ndr -name $trunk_rule -width [list M6:M7 *$trunk_width] -spacing [list M6:M7 *$trunk_spacing]
}

# Trunk cells and nets are kept from repair once the tree is done.
set trunk_objects {}
set trunk_nets {}
proc clock_net {name} {
  set net [odb::dbNet_create [ord::get_db_block] $name]
  $net setSigType CLOCK
  lappend ::trunk_objects $net
  lappend ::trunk_nets $name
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
# Each tap's own registers wait for the partition's port registers, which the port budgets
# are timed against, at the slow and the fast corner alike. The targets are the arrival at
# the partition's clock pin plus the port registers' mean latency that the partition's layout
# wrote for each corner.
set ::clock_tree_built 1
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# PARTITION_LATENCY may name another file, such as one worked out from an older partition.
set latency_file $::env(PARTITION_DIR)/6_final.port_latency
if {[info exists ::env(PARTITION_LATENCY)]} {
  set latency_file $::env(PARTITION_LATENCY)
}
set partition_latency [dict create]
set channel [open $latency_file]
foreach {corner latency} [read $channel] {
  dict set partition_latency $corner $latency
}
close $channel
foreach corner $repair_corners {
  if {![dict exists $partition_latency $corner]} {
    error "$latency_file gives no latency for the $corner corner"
  }
}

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

# Delay cells of a root stand between its tap's net and the root, in the order of
# delay_buffers. The chain is built anew for each count.
proc build_chain {tap counts} {
  set block [ord::get_db_block]
  set root [lindex $tap 3]
  set input [[$block findInst $root] findITerm A]
  foreach cell [$block getInsts] {
    if {[string match ${root}_delay_* [$cell getName]]} {
      set output [[$cell findITerm Y] getNet]
      odb::dbInst_destroy $cell
      odb::dbNet_destroy $output
    }
  }
  $input connect [lindex $tap 1]
  set index 0
  foreach master [dict keys $::delay_buffers] count $counts {
    for {set i 0} {$i < $count} {incr i} {
      incr index
      set net [$input getNet]
      set delay [odb::dbInst_create $block [[ord::get_db] findMaster $master] ${root}_delay_$index]
      $delay setLocation {*}[[$block findInst $root] getLocation]
      $delay setPlacementStatus PLACED
      $input disconnect
      [$delay findITerm A] connect $net
      set between [odb::dbNet_create $block ${root}_delay_${index}_out]
      $between setSigType CLOCK
      [$delay findITerm Y] connect $between
      $input connect $between
    }
  }
}

# Counts of each kind of delay cell that bring a root's registers nearest their target at
# both corners at once.
proc best_counts {missing first second} {
  set best ""
  for {set a 0} {$a <= $::delay_count_max} {incr a} {
    for {set b 0} {$b <= $::delay_count_max} {incr b} {
      set error 0
      foreach need $missing one $first other $second {
        set error [expr {max($error, abs($need - $a * $one - $b * $other))}]
      }
      set cost [expr {$error + 0.01 * ($a + $b)}]
      if {$best eq "" || $cost < [lindex $best 0]} {
        set best [list $cost $a $b]
      }
    }
  }
  lrange $best 1 2
}

# Delay of the chain in front of a root, and of each of its cells with the wire after it.
# The wire from the tap's net to the first cell counts with that cell.
proc chain_delays {tap corner} {
  set block [ord::get_db_block]
  set root [lindex $tap 3]
  set cells {}
  for {set index 1} {[$block findInst ${root}_delay_$index] ne "NULL"} {incr index} {
    lappend cells ${root}_delay_$index
  }
  set times [list [pin_arrival [get_pins [string map {_own _tap} $root]/A] $corner]]
  foreach cell [lrange $cells 1 end] {
    lappend times [pin_arrival [get_pins $cell/A] $corner]
  }
  lappend times [pin_arrival [get_pins $root/A] $corner]
  set steps {}
  for {set i 0} {$i < [llength $cells]} {incr i} {
    set master [[[$block findInst [lindex $cells $i]] getMaster] getName]
    lappend steps $master [expr {[lindex $times [expr {$i + 1}]] - [lindex $times $i]}]
  }
  list [expr {[lindex $times end] - [lindex $times 0]}] $steps
}

# Each round takes the registers' arrival less their chain as the root's own, and the delay
# of each kind of cell as it stands in that root's chain, since a cell's delay depends on its
# neighbours and on the wire to the tap. Kinds not yet in a chain take their mean over the
# other roots, or at first the delays in the settings. A root whose counts come round again
# keeps the counts that came nearest its target, since the delays shift with the counts.
set masters [dict keys $delay_buffers]
if {[llength $masters] != 2} {
  error "delay_buffers names [llength $masters] cells, not 2"
}
set counts [dict create]
set tried [dict create]
foreach tap $tap_inputs {
  dict set counts [lindex $tap 3] {0 0}
}
for {set round 1} {$round <= $delay_rounds} {incr round} {
  set base [dict create]
  set measured [dict create]
  set misses [dict create]
  foreach corner $repair_corners {
    set arrivals [own_arrivals $corner]
    foreach tap $tap_inputs {
      set root [lindex $tap 3]
      lassign [chain_delays $tap $corner] chain steps
      dict set base $root $corner [expr {[dict get $arrivals $root] - $chain}]
      dict lappend misses $root [expr {abs([target_arrival $tap $corner] - [dict get $arrivals $root])}]
      foreach {master delay} $steps {
        dict lappend measured $corner,$master $root $delay
      }
    }
  }
  set changed 0
  foreach tap $tap_inputs {
    set root [lindex $tap 3]
    dict set tried $root [dict get $counts $root] [tcl::mathfunc::max {*}[dict get $misses $root]]
    set missing [lmap corner $repair_corners {expr {[target_arrival $tap $corner] - [dict get $base $root $corner]}}]
    set delays {}
    foreach master $masters {
      lappend delays [lmap corner $repair_corners {
        set own {}
        set all {}
        if {[dict exists $measured $corner,$master]} {
          foreach {name delay} [dict get $measured $corner,$master] {
            lappend all $delay
            if {$name eq $root} { lappend own $delay }
          }
        }
        if {[llength $own]} {
          expr {[tcl::mathop::+ {*}$own] / [llength $own]}
        } elseif {[llength $all]} {
          expr {[tcl::mathop::+ {*}$all] / [llength $all]}
        } else {
          lindex [dict get $delay_buffers $master] [lsearch $repair_corners $corner]
        }
      }]
    }
    set wanted [best_counts $missing {*}$delays]
    if {[dict exists $tried $root $wanted] || $round == $delay_rounds} {
      set wanted [lindex [lsort -real -stride 2 -index 1 [dict get $tried $root]] 0]
    }
    if {$wanted ne [dict get $counts $root]} {
      build_chain $tap $wanted
      dict set counts $root $wanted
      set changed 1
    }
  }
  if {!$changed} break
  detailed_placement
  estimate_parasitics -placement
}
puts "cts: delay cells set in [expr {min($round, $delay_rounds)}] rounds"

# REPORT
foreach corner $repair_corners {
  set arrivals [own_arrivals $corner]
  set targets {}
  foreach tap $tap_inputs {
    set root [lindex $tap 3]
    lappend targets [target_arrival $tap $corner]
    puts [format "cts: %s at %s: partition port registers %.1f ps, own registers %.1f ps, delay cells %s" \
      $root $corner [lindex $targets end] [dict get $arrivals $root] [dict get $counts $root]]
  }
  set own_times [dict values [dict get [::clock_arrival::sinks clk] $corner]]
  set mean [expr {[tcl::mathop::+ {*}$targets] / [llength $targets]}]
  puts [format "cts: %s: port registers mean %.1f ps (%.1f to %.1f), own registers mean %.1f ps" $corner $mean \
    [tcl::mathfunc::min {*}$targets] [tcl::mathfunc::max {*}$targets] [expr {[tcl::mathop::+ {*}$own_times] / [llength $own_times]}]]
}

# The rule goes on once the tree is balanced, so that the balance works on the trunk as a
# plain wire. Estimates read the wide wire 60 ps faster at the slow corner than it came out
# after routing, where the router steps it between tracks and it gained only 11 ps on a plain
# wire. The stage's repair still reads it so and pads hold less, and the ECO stage repairs
# the rest on the extracted wires.
if {$trunk_rule ne ""} {
  foreach net $trunk_nets {
    assign_ndr -ndr $trunk_rule -net $net
  }
}

foreach object $trunk_objects {
  $object setDoNotTouch 1
}
foreach tap $tap_inputs {
  set root [lindex $tap 3]
  for {set index 1} {[set cell [$block findInst ${root}_delay_$index]] ne "NULL"} {incr index} {
    $cell setDoNotTouch 1
    [[$cell findITerm Y] getNet] setDoNotTouch 1
  }
}
