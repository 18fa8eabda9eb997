source flow/common.tcl
load_checkpoint 5_1_global

set db [ord::get_db]
set block [ord::get_db_block]
set core [$block getCoreArea]

# CLOCK GATES
# Every clock gate must take its test enable from scan_en, through buffers and pairs of
# inverters at most, so that it is open in shift and follows its enable in capture.
proc driven_from_port {net port} {
  set inversions 0
  for {set depth 0} {$depth < 16 && $net ne "NULL"} {incr depth} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getName] eq $port} {
        return [expr {$inversions % 2 == 0}]
      }
    }
    set next "NULL"
    foreach pin [$net getITerms] {
      if {![$pin isOutputSignal]} continue
      set master [[[$pin getInst] getMaster] getName]
      if {[string match BUF* $master] || [string match HB* $master] || [string match INV* $master]} {
        set next [[[$pin getInst] findITerm A] getNet]
        incr inversions [string match INV* $master]
      }
    }
    set net $next
  }
  return 0
}

set gates 0
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]]} continue
  if {![driven_from_port [[$inst findITerm SE] getNet] scan_en]} {
    error "clock gate [$inst getName] does not take its test enable from scan_en"
  }
  incr gates
}
puts "scan: $gates clock gates enabled by scan_en"

# CLOCK DOMAINS
# A flop's domain is the clock port behind its clock pin, traced back through clock
# gates and buffers.
proc clock_port {flop} {
  set net [[$flop findITerm CLK] getNet]
  for {set depth 0} {$depth < 32 && $net ne "NULL"} {incr depth} {
    foreach port [$net getBTerms] {
      return [$port getName]
    }
    set next "NULL"
    foreach pin [$net getITerms] {
      if {![$pin isOutputSignal]} continue
      set driver [$pin getInst]
      foreach input {CLK A} {
        set driver_pin [$driver findITerm $input]
        if {$driver_pin ne "NULL"} {
          set next [$driver_pin getNet]
          break
        }
      }
    }
    set net $next
  }
  error "no clock port behind [$flop getName]"
}

set domains [dict create]
set flop_count 0
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    dict lappend domains [clock_port $inst] $inst
    incr flop_count
  }
}

# CHAIN COUNTS
# Each domain gets chains in proportion to its flops, at least one.
# Too many flops for the chains is reported and left to the floorplan check, so that the
# rest of the flow can still be judged.
if {$flop_count > $scan_chains * $scan_chain_max} {
  puts "scan: WARNING $flop_count flops need [expr {($flop_count + $scan_chain_max - 1) / $scan_chain_max}] chains of $scan_chain_max, but the design has $scan_chains"
}
set chain_counts [dict create]
set assigned 0
foreach domain [lsort [dict keys $domains]] {
  set share [expr {max(1, round(double($scan_chains) * [llength [dict get $domains $domain]] / $flop_count))}]
  dict set chain_counts $domain $share
  incr assigned $share
}
set largest [lindex [lsort -integer -decreasing -stride 2 -index 1 $chain_counts] 0]
dict incr chain_counts $largest [expr {$scan_chains - $assigned}]

# ORDER BY LOCATION
# A domain's flops are cut into bands of equal count, one band a chain. Each band is cut
# again into an even number of strips along its longer side, and its chain runs along them
# in turn, out and back, so that both ends lie at the same end of the band. The strip count
# weighs the length of each run against the zigzag across a strip. Bands are horizontal
# where the scan ports are on the west edge and vertical where the flops spread along a
# long row.
proc centre {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc extent {points index} {
  set values [lmap point $points {lindex $point $index}]
  expr {max(1, [tcl::mathfunc::max {*}$values] - [tcl::mathfunc::min {*}$values])}
}

proc band_order {band} {
  set width_x [extent $band 1]
  set width_y [extent $band 2]
  set along [expr {$width_x >= $width_y ? 1 : 2}]
  set across [expr {3 - $along}]
  set length [expr {max($width_x, $width_y)}]
  set width [expr {min($width_x, $width_y)}]
  set count [llength $band]
  set strips [expr {max(2, 2 * round(sqrt(double($count) * $width / (3.0 * $length)) / 2))}]
  set strips [expr {min($strips, max(2, $count / 4 * 2))}]
  set band [lsort -integer -index $across $band]
  set order {}
  set start 0
  for {set i 0} {$i < $strips} {incr i} {
    set end [expr {round(double($count) * ($i + 1) / $strips)}]
    set direction [expr {$i % 2 ? "-decreasing" : "-increasing"}]
    lappend order {*}[lsort -integer $direction -index $along [lrange $band $start [expr {$end - 1}]]]
    set start $end
  }
  lmap point $order {lindex $point 0}
}

proc band_chains {flops count horizontal} {
  set across [expr {$horizontal ? 2 : 1}]
  set points {}
  foreach flop $flops {
    lappend points [list $flop {*}[centre $flop]]
  }
  set points [lsort -integer -index $across $points]
  set chains {}
  set start 0
  for {set k 0} {$k < $count} {incr k} {
    set end [expr {round(double([llength $points]) * ($k + 1) / $count)}]
    lappend chains [band_order [lrange $points $start [expr {$end - 1}]]]
    set start $end
  }
  return $chains
}

# A chain must not end on a synchronizer's first stage, so the last flop that is not one
# moves to the end.
proc fix_chain_end {links} {
  for {set i [expr {[llength $links] - 1}]} {$i >= 0} {incr i -1} {
    if {![regexp $::sync_first_stage [[lindex $links $i] getName]]} {
      return [concat [lreplace $links $i $i] [list [lindex $links $i]]]
    }
  }
  error "chain of synchronizer first stages only: [[lindex $links 0] getName]"
}

# PORT BUFFERS
proc port_buffer {name x y} {
  set master [[ord::get_db] findMaster $::port_buffer]
  set buffer [odb::dbInst_create [ord::get_db_block] $master $name]
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  return $buffer
}

proc port_location {port} {
  set box [$port getBBox]
  set core [[ord::get_db_block] getCoreArea]
  set x [expr {min(max(([$box xMin] + [$box xMax]) / 2, [$core xMin]), [$core xMax] - 1000)}]
  set y [expr {min(max(([$box yMin] + [$box yMax]) / 2, [$core yMin]), [$core yMax] - 1000)}]
  list $x $y
}

# A new net under the given name, which an older net gives up if it has it.
proc fresh_net {name} {
  set block [ord::get_db_block]
  set old [$block findNet $name]
  if {$old ne "NULL"} {
    $old rename "${name}_old"
  }
  odb::dbNet_create $block $name
}

# The net behind an output pin, made if the pin is open.
proc output_net {flop} {
  set pin [$flop findITerm QN]
  set net [$pin getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] "[$flop getName]_scan"]
    $pin connect $net
  }
  return $net
}

# STITCH
set chain_file [open $build/5_2_stitch.chains w]
puts $chain_file "# chain domain flop, in shift order from scan_in; every flop inverts (SI to QN)"
set chain $scan_chain_first
foreach domain [lsort [dict keys $domains]] {
  foreach links [band_chains [dict get $domains $domain] [dict get $chain_counts $domain] [expr {$scan_bands eq "horizontal"}]] {
    set links [fix_chain_end $links]

    # Input port, its buffer and the first flop
    set in_port [$block findBTerm "scan_in\[$chain\]"]
    set in_net [$in_port getNet]
    if {$in_net eq "NULL"} {
      set in_net [fresh_net "scan_in\[$chain\]"]
      $in_port connect $in_net
    }
    set buffer [port_buffer scan_in_buffer_$chain {*}[port_location $in_port]]
    [$buffer findITerm A] connect $in_net
    set previous [fresh_net scan_in_buffered_$chain]
    [$buffer findITerm Y] connect $previous

    set wire 0
    set last_point [centre $buffer]
    foreach flop $links {
      [$flop findITerm SI] connect $previous
      set previous [output_net $flop]
      set point [centre $flop]
      incr wire [expr {abs([lindex $point 0] - [lindex $last_point 0]) + abs([lindex $point 1] - [lindex $last_point 1])}]
      set last_point $point
      puts $chain_file "$chain $domain [$flop getName]"
    }

    # The scan output moves from its tie cell to a buffer behind the last flop.
    set out_port [$block findBTerm "scan_out\[$chain\]"]
    set tie_net [$out_port getNet]
    if {$tie_net ne "NULL"} {
      $out_port disconnect
      set loads 0
      foreach pin [$tie_net getITerms] {
        if {![$pin isOutputSignal]} {
          incr loads
        }
      }
      if {!$loads && ![llength [$tie_net getBTerms]]} {
        foreach pin [$tie_net getITerms] {
          odb::dbInst_destroy [$pin getInst]
        }
        odb::dbNet_destroy $tie_net
      }
    }
    set buffer [port_buffer scan_out_buffer_$chain {*}[port_location $out_port]]
    [$buffer findITerm A] connect $previous
    set out_net [fresh_net "scan_out\[$chain\]"]
    [$buffer findITerm Y] connect $out_net
    $out_port connect $out_net
    puts [format "scan: chain %d on %s with %d flops, %.0f um between flops" $chain $domain [llength $links] \
      [expr {double($wire) / [$block getDbUnitsPerMicron]}]]
    incr chain
  }
}

# PARTITION CHAINS
# A partition's chains reach the top's scan ports through buffers alone, a long row of
# repeaters for the far partitions, so their flops join the list under the partition's instance name and the top's chain number.
proc port_behind {net} {
  for {set depth 0} {$depth < 256 && $net ne "NULL"} {incr depth} {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set next "NULL"
    foreach pin [$net getITerms] {
      if {[$pin isOutputSignal] && [[$pin getInst] findITerm A] ne "NULL"} {
        set next [[[$pin getInst] findITerm A] getNet]
      }
    }
    set net $next
  }
  return ""
}

foreach inst [$block getInsts] {
  if {![$inst isBlock]} continue
  set list_file $::env(PARTITION_DIR)/5_2_stitch.chains
  if {[[$inst getMaster] getName] ne $::env(PARTITION_TOP) || ![file exists $list_file]} continue
  set channel [open $list_file]
  foreach line [split [read $channel] "\n"] {
    if {[string match "#*" $line] || ![llength $line]} continue
    lassign $line partition_chain domain flop
    set port [port_behind [[$inst findITerm "scan_in\[$partition_chain\]"] getNet]]
    if {![regexp {scan_in\[(\d+)\]} $port -> top_chain]} {
      error "scan_in\[$partition_chain\] of [$inst getName] reaches no scan input of the top"
    }
    puts $chain_file "$top_chain $domain [$inst getName].$flop"
  }
  close $channel
}
close $chain_file

save_checkpoint 5_2_stitch
