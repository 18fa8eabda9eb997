# SRAM CLOCK PINS
# The tree builder puts macro clock pins on a tree of their own, which clocked them well
# before the registers. They come off the net while the tree is built, and each then gets a
# buffer of its own beside the macro, driven from cts_sram_levels levels above the nearest
# leaf of the register tree, so that it is clocked with the registers.
set sram_pins {}
foreach inst [$block getInsts] {
  if {![$inst isBlock]} continue
  set pin [$inst findITerm clk]
  lappend sram_pins $pin
  $pin disconnect
}

# With cts_clone_gates, each clock gate is copied into the clusters of its registers, so that
# a gated register's branch below the gate is short. Shift paths between the registers of two
# gates then keep more of their hold slack, since less of their clock paths is apart.
clock_tree_synthesis -buf_list $cts_buffers -root_buf $cts_root \
  -max_skew $cts_max_skew -max_slew $cts_max_slew \
  -sink_clustering_size $cts_cluster_size {*}$cts_options

# A leaf net drives register clock pins, and is driven by a tree buffer that the clock port
# reaches through buffers alone, clear of the clock gates.
proc ungated {net} {
  for {set depth 0} {$depth < 32 && $net ne "NULL"} {incr depth} {
    if {[llength [$net getBTerms]]} {
      return 1
    }
    set next "NULL"
    foreach pin [$net getITerms] {
      if {[$pin isOutputSignal]} {
        set driver [$pin getInst]
        if {![string match BUF* [[$driver getMaster] getName]]} {
          return 0
        }
        set next [[$driver findITerm A] getNet]
      }
    }
    set net $next
  }
  return 0
}

set leaves {}
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} continue
  set driver "NULL"
  set registers {}
  foreach pin [$net getITerms] {
    if {[$pin isOutputSignal]} {
      set driver [$pin getInst]
    } elseif {[string match SDFH* [[[$pin getInst] getMaster] getName]]} {
      lappend registers [[$pin getInst] getLocation]
    }
  }
  if {$driver eq "NULL" || ![llength $registers] || ![string match BUF* [[$driver getMaster] getName]]} continue
  if {[ungated $net]} {
    lappend leaves [list $driver $registers]
  }
}
if {![llength $leaves]} {
  error "no leaf of the register tree found for the SRAM clock pins"
}

set buffer_master [[ord::get_db] findMaster $cts_sram_buffer]
foreach pin $sram_pins {
  set macro [$pin getInst]
  set box [$pin getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  set best ""
  foreach leaf $leaves {
    lassign $leaf driver registers
    foreach location $registers {
      set distance [expr {abs([lindex $location 0] - $x) + abs([lindex $location 1] - $y)}]
      if {$best eq "" || $distance < [lindex $best 1]} {
        set best [list $driver $distance]
      }
    }
  }
  set parent [[[lindex $best 0] findITerm A] getNet]
  for {set level 1} {$level < $cts_sram_levels} {incr level} {
    set upper [$parent getFirstOutput]
    if {$upper eq "NULL" || ![string match BUF* [[[$upper getInst] getMaster] getName]]} break
    set parent [[[$upper getInst] findITerm A] getNet]
  }

  # The buffer stands just outside the halo on the pin's side of the macro.
  set name [string map {. _} [$macro getName]]_clk
  # Instance and net take different names, since a netlist can't give both one name.
  set macro_box [$macro getBBox]
  set halo [expr {round(($macro_halo + 0.5) * [$block getDbUnitsPerMicron])}]
  if {$x - [$macro_box xMin] < [$macro_box xMax] - $x} {
    set buffer_x [expr {[$macro_box xMin] - $halo - [$buffer_master getWidth]}]
  } else {
    set buffer_x [expr {[$macro_box xMax] + $halo}]
  }
  set buffer [odb::dbInst_create $block $buffer_master ${name}_buffer]
  $buffer setLocation $buffer_x $y
  $buffer setPlacementStatus PLACED
  [$buffer findITerm A] connect $parent
  set net [odb::dbNet_create $block $name]
  $net setSigType CLOCK
  [$buffer findITerm Y] connect $net
  $pin connect $net
  puts [format "cts: %s/clk behind %s from %s, %.1f um from the nearest register" [$macro getName] $name \
    [$parent getName] [expr {double([lindex $best 1]) / [$block getDbUnitsPerMicron]}]]
}
detailed_placement
