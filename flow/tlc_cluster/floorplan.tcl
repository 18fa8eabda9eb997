set db [ord::get_db]
set tech [ord::get_db_tech]
set partition_master [$db findMaster tlc_chan]
set dbu [$tech getDbUnitsPerMicron]
set partition_width [expr {double([$partition_master getWidth]) / $dbu}]
set partition_height [expr {double([$partition_master getHeight]) / $dbu}]

# OUTLINE
# The database is the L's bounding box. The arm rises above partition 0, and the
# notch over partitions 1 to 7 is blocked further down.
set pitch [expr {$partition_width + $partition_gap}]
set die_width [expr {$partition_x0 + $partition_count * $partition_width + ($partition_count - 1) * $partition_gap + $east_margin}]
set row_top [expr {$corridor_height + $partition_height}]
set die_height [expr {$row_top + $arm_height}]
set arm_east [expr {$partition_x0 + $partition_width + $partition_gap / 2}]
set notch_low [expr {$row_top + $strip_height}]
initialize_floorplan -site $site -die_area [list 0 0 $die_width $die_height] -core_area [list 0 0 $die_width $die_height]
source $platform/openRoad/make_tracks.tcl

set block [ord::get_db_block]
proc to_dbu {value} {
  expr {round($value * $::dbu)}
}

# Rows are cut out of a blocked area, since cells and taps may not stand there.
proc cut_rows_in {x0 y0 x1 y1} {
  set block [ord::get_db_block]
  foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box yMax] <= $y0 || [$box yMin] >= $y1 || [$box xMax] <= $x0 || [$box xMin] >= $x1} continue
    set site [$row getSite]
    set site_width [$site getWidth]
    set name [$row getName]
    set orient [$row getOrient]
    lassign [$row getOrigin] row_x row_y
    set row_end [$box xMax]
    odb::dbRow_destroy $row
    set left_sites [expr {($x0 - $row_x) / $site_width}]
    if {$left_sites > 0} {
      odb::dbRow_create $block $name $site $row_x $row_y $orient HORIZONTAL $left_sites $site_width
    }
    set right_x [expr {$row_x + (($x1 - $row_x + $site_width - 1) / $site_width) * $site_width}]
    set right_sites [expr {($row_end - $right_x) / $site_width}]
    if {$right_sites > 0} {
      odb::dbRow_create $block ${name}_east $site $right_x $row_y $orient HORIZONTAL $right_sites $site_width
    }
  }
}

# NOTCH
# The notch is blocked for placement and on every routing and cut layer. Rows stop short of
# it, because the supply vias of a row at its edge would reach into the blockage. In the arm
# they stop further short, clear of partition 0's fabric pins on the arm's east edge.
set notch [list [to_dbu $arm_east] [to_dbu $notch_low] [to_dbu $die_width] [to_dbu $die_height]]
cut_rows_in [to_dbu [expr {$arm_east - $arm_clearance}]] [to_dbu [expr {$notch_low - $notch_clearance}]] [to_dbu $die_width] [to_dbu $die_height]
odb::dbBlockage_create $block {*}$notch
foreach layer [$tech getLayers] {
  if {[$layer getType] in {ROUTING CUT}} {
    odb::dbObstruction_create $block $layer {*}$notch
  }
}

# SOUTH EDGE
# The lowest rows are cut too, because the router's patches on the supply vias of their rails
# came within spacing of the channel pins on the south edge.
cut_rows_in 0 0 [to_dbu $die_width] [to_dbu $edge_clearance]

# PARTITIONS
set partitions {}
foreach inst [$block getInsts] {
  if {[$inst getMaster] eq $partition_master} {
    lappend partitions [$inst getName]
  }
}
set partitions [lsort -dictionary $partitions]
if {[llength $partitions] != $partition_count} {
  error "expected $partition_count partitions, found $partitions"
}
for {set k 0} {$k < $partition_count} {incr k} {
  place_macro -macro_name [lindex $partitions $k] -orientation R0 \
    -location [list [expr {$partition_x0 + $k * $pitch}] $corridor_height]
}

# Wires from the arm's east edge down to partition 0's fabric pins run in a channel kept free of cells.
set channel [list [to_dbu 0] [to_dbu [expr {$row_top + $macro_halo}]] [to_dbu $arm_east] [to_dbu [expr {$row_top + $fabric_channel}]]]
cut_rows_in {*}$channel
odb::dbBlockage_create $block {*}$channel

# PINS
# Fabric and channel ports stand straight over and under their partition pins, so the
# wires and port buffers stay in the strip and the corridor.
proc partition_pins {prefix} {
  set found {}
  foreach pin [$::partition_master getMTerms] {
    if {[string match $prefix* [$pin getName]]} {
      set box [$pin getBBox]
      lappend found [list [$pin getName] [expr {([$box xMin] + [$box xMax]) / 2}]]
    }
  }
  lsort -integer -index 1 $found
}

# Pins at the notch edge stand 0.5 um clear of its blockage, which the pin placer needs.
proc pin_size {layer} {
  set width [expr {double([[$::tech findLayer $layer] getWidth]) / $::dbu}]
  list $width [expr {8 * $width}]
}

lassign [pin_size $pin_layer_vertical] pin_width pin_length
for {set k 0} {$k < $partition_count} {incr k} {
  set origin [lindex [[$block findInst [lindex $partitions $k]] getOrigin] 0]
  foreach pin [partition_pins ch_] {
    lassign $pin name x
    place_pin -pin_name ch${k}_[string range $name 3 end] -layer $pin_layer_vertical \
      -pin_size [list $pin_width $pin_length] \
      -location [list [expr {double($origin + $x) / $dbu}] [expr {$pin_length / 2}]]
  }
  if {$k == 0} continue
  foreach pin [partition_pins fab_] {
    lassign $pin name x
    place_pin -pin_name fab${k}_[string range $name 4 end] -layer $pin_layer_vertical \
      -pin_size [list $pin_width $pin_length] \
      -location [list [expr {double($origin + $x) / $dbu}] [expr {$notch_low - 0.5 - $pin_length / 2}]]
  }
}

# Partition 0's fabric ports lie on the arm's east edge, west to east becoming top to bottom.
lassign [pin_size $arm_pin_layer] pin_width pin_length
set tracks {}
foreach y [[$block findTrackGrid [$tech findLayer $arm_pin_layer]] getGridY] {
  if {$y > [to_dbu [expr {$notch_low + 1}]] && $y < [to_dbu [expr {$die_height - 1}]]} {
    lappend tracks $y
  }
}
set arm_pins [partition_pins fab_]
set count [llength $arm_pins]
for {set i 0} {$i < $count} {incr i} {
  set name [lindex $arm_pins $i 0]
  set y [lindex $tracks [expr {[llength $tracks] - 1 - $i * [llength $tracks] / $count}]]
  place_pin -pin_name fab0_[string range $name 4 end] -layer $arm_pin_layer \
    -pin_size [list $pin_length $pin_width] \
    -location [list [expr {$arm_east - 0.5 - $pin_length / 2}] [expr {double($y) / $dbu}]]
}

# The clock enters on the south edge under the channel between partitions 3 and 4, next to
# the root of its tree, where no channel port stands, or with the west entry at the corridor.
# The pin sits on the M5 track nearest the channel's middle, since one off the track left the
# router a violation there.
set corridor_names {rst_n test_mode mbist_mode scan_en}
if {$clock_entry eq "south"} {
  set clock_x [expr {$partition_x0 + ($partition_count / 2) * $pitch - $partition_gap / 2}]
  set best ""
  foreach x [[$block findTrackGrid [$tech findLayer $pin_layer_vertical]] getGridX] {
    if {$best eq "" || abs($x - [to_dbu $clock_x]) < abs($best - [to_dbu $clock_x])} {
      set best $x
    }
  }
  set clock_x [expr {double($best) / $dbu}]
  lassign [pin_size $pin_layer_vertical] pin_width pin_length
  place_pin -pin_name clk -layer $pin_layer_vertical -pin_size [list $pin_width $pin_length] \
    -location [list $clock_x [expr {$pin_length / 2}]]
} elseif {$clock_entry eq "west"} {
  set corridor_names [linsert $corridor_names 0 clk]
} else {
  error "clock_entry is $clock_entry, not south or west"
}

# Reset, test modes and the scan ports of partitions 1 to 7 and of the top's own chains
# enter at the corridor, which carries their wires east. The 6 um margin west of partition
# 0 has too few tracks for them. They are spread over the M4 and M6 tracks together, so
# that each wire can run straight into the corridor. Partition 0's own scan ports stand
# beside it, and APB on the arm.
set near_names {}
foreach direction {in out} {
  set bits {}
  foreach port [get_ports scan_${direction}\[*\]] {
    lappend bits [get_full_name $port]
  }
  foreach name [lsort -dictionary $bits] {
    regexp {\[(\d+)\]} $name -> chain
    if {$chain < $partition_chains} {
      lappend near_names $name
    } else {
      lappend corridor_names $name
    }
  }
}
set slots {}
foreach layer {M4 M6} {
  foreach y [[$block findTrackGrid [$tech findLayer $layer]] getGridY] {
    if {$y >= [to_dbu 1] && $y <= [to_dbu [expr {$corridor_height - 1}]]} {
      lappend slots [list $y $layer]
    }
  }
}
set slots [lsort -integer -index 0 $slots]
set count [llength $corridor_names]
if {$count > [llength $slots]} {
  error "$count ports do not fit on the corridor's west edge"
}
for {set i 0} {$i < $count} {incr i} {
  lassign [lindex $slots [expr {int(($i + 0.5) * [llength $slots] / $count)}]] y layer
  lassign [pin_size $layer] pin_width pin_length
  place_pin -pin_name [lindex $corridor_names $i] -layer $layer -pin_size [list $pin_length $pin_width] \
    -location [list [expr {$pin_length / 2}] [expr {double($y) / $dbu}]]
}
set_io_pin_constraint -pin_names $near_names -region left:[expr {$corridor_height + 1}]-[expr {$row_top - 1}] -group -order
set apb_names {pclk presetn}
foreach pattern {apb_psel apb_penable apb_pwrite apb_paddr[*] apb_pwdata[*] apb_prdata[*] apb_pready apb_pslverr apb_irq} {
  set bits {}
  foreach port [get_ports $pattern] {
    lappend bits [get_full_name $port]
  }
  lappend apb_names {*}[lsort -dictionary $bits]
}
set_io_pin_constraint -pin_names $apb_names -region left:[expr {$row_top + 1}]-[expr {$die_height - 1}] -group -order
place_pins -hor_layers $pin_layer_horizontal -ver_layers $pin_layer_vertical
