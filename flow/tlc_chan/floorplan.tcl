# OUTLINE
set die_width  [expr {$core_width + 2 * $core_margin}]
set die_height [expr {$core_height + 2 * $core_margin}]
initialize_floorplan -site $site \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_margin $core_margin [expr {$die_width - $core_margin}] [expr {$die_height - $core_margin}]]
source $platform/openRoad/make_tracks.tcl

# CORE
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_x0 [expr {double([$core xMin]) / $dbu}]
set core_y0 [expr {double([$core yMin]) / $dbu}]
set core_x1 [expr {double([$core xMax]) / $dbu}]
set core_y1 [expr {double([$core yMax]) / $dbu}]

proc instances_of {master_name} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master_name} {
      lappend found [$inst getName]
    }
  }
  return [lsort -dictionary $found]
}

proc master_size {master_name} {
  set master [[ord::get_db] findMaster $master_name]
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  list [expr {double([$master getWidth]) / $dbu}] [expr {double([$master getHeight]) / $dbu}]
}

# MACROS
# Instance names sort by bank, so the first of each pair is bank 0.
set data_macros [instances_of fakeram7_64x256]
set tag_macros [instances_of fakeram_32x46]
if {[llength $data_macros] != 2 || [llength $tag_macros] != 2} {
  error "expected two data and two tag macros, found $data_macros and $tag_macros"
}
lassign [master_size fakeram7_64x256] data_width data_height
lassign [master_size fakeram_32x46] tag_width tag_height

# Data macros stand in the north corners and tag macros in the south corners, all
# flush with the core edge. Bank 0 is mirrored so that both pin edges face the centre.
# place_macro puts the pins on the M4 tracks, which can lift a macro past the core's
# top edge, so it is moved down by whole track pitches where that happens.
proc place_flush {name orientation x y} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set tracks [[$block findTrackGrid [[ord::get_db_tech] findLayer M4]] getGridY]
  set pitch [expr {[lindex $tracks 1] - [lindex $tracks 0]}]
  place_macro -macro_name $name -orientation $orientation -location [list $x $y]
  set inst [$block findInst $name]
  set overshoot [expr {[[$inst getBBox] yMax] - [[$block getCoreArea] yMax]}]
  if {$overshoot > 0} {
    $inst setPlacementStatus PLACED
    set lowered [expr {$y - ceil(double($overshoot) / $pitch) * $pitch / $dbu}]
    place_macro -macro_name $name -orientation $orientation -location [list $x $lowered]
  }
}

place_flush [lindex $data_macros 0] MY $core_x0 [expr {$core_y1 - $data_height}]
place_flush [lindex $data_macros 1] R0 [expr {$core_x1 - $data_width}] [expr {$core_y1 - $data_height}]
place_flush [lindex $tag_macros 0] MY $core_x0 $core_y0
place_flush [lindex $tag_macros 1] R0 [expr {$core_x1 - $tag_width}] $core_y0

# PINS
proc ports_matching {patterns} {
  set names {}
  foreach pattern $patterns {
    set bits {}
    foreach port [get_ports $pattern] {
      lappend bits [get_full_name $port]
    }
    lappend names {*}[lsort -dictionary $bits]
  }
  return $names
}

# Spreads the pins evenly over an edge interval, one to a track of the layer, in the order given.
proc spread_pins {side low high names layer} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set die_top [expr {double([[$block getDieArea] yMax]) / $dbu}]
  set routing_layer [[ord::get_db_tech] findLayer $layer]
  set width [expr {double([$routing_layer getWidth]) / $dbu}]
  set length [expr {8 * $width}]
  set grid [$block findTrackGrid $routing_layer]
  set tracks {}
  foreach track [expr {$side in {top bottom} ? [$grid getGridX] : [$grid getGridY]}] {
    if {$track >= round($low * $dbu) && $track <= round($high * $dbu)} {
      lappend tracks $track
    }
  }
  set count [llength $names]
  if {2 * $count > [llength $tracks]} {
    error "$count pins do not fit on $side between $low and $high um"
  }
  for {set i 0} {$i < $count} {incr i} {
    set place [expr {double([lindex $tracks [expr {int(($i + 0.5) * [llength $tracks] / $count)}]]) / $dbu}]
    switch $side {
      top    { set location [list $place [expr {$die_top - $length / 2}]]; set size [list $width $length] }
      bottom { set location [list $place [expr {$length / 2}]]; set size [list $width $length] }
      left   { set location [list [expr {$length / 2}] $place]; set size [list $length $width] }
    }
    place_pin -pin_name [lindex $names $i] -layer $layer -location $location -pin_size $size
  }
}

set fabric_groups {
  {fab_wr_valid fab_wr_ready fab_wr_last fab_wr_poison fab_wr_tag[*] fab_wr_addr[*] fab_wr_data[*]}
  {fab_tu_valid fab_tu_ready fab_tu_tag[*] fab_tu_addr[*]}
  {fab_rd_valid fab_rd_ready fab_rd_id[*] fab_rd_addr[*]}
  {fab_rsp_valid fab_rsp_last fab_rsp_poison fab_rsp_id[*] fab_rsp_tag[*] fab_rsp_data[*]}
}
spread_pins top $core_x0 $core_x1 [ports_matching [join $fabric_groups]] $pin_layer_vertical

set channel_groups {
  {ch_rx_valid ch_rx_last ch_rx_id[*] ch_rx_data[*]}
  {ch_rd_valid ch_rd_ready ch_rd_id[*] ch_rd_addr[*]}
  {ch_wr_valid ch_wr_ready ch_wr_chop ch_wr_last ch_wr_addr[*] ch_wr_data[*]}
}
spread_pins bottom $core_x0 $core_x1 [ports_matching [join $channel_groups]] $pin_layer_vertical

# The west edge is open only between the tag and data macros, because both block M4.
set window_low [expr {$core_y0 + $tag_height + $macro_halo}]
set window_high [expr {$core_y1 - $data_height - $macro_halo}]
set window_mid [expr {($window_low + $window_high) / 2}]
set bist_groups {
  {bist_mode bist_cmd_valid bist_cmd_write bist_cmd_read bist_cmd_inv bist_cmd_bg[*] bist_cmd_addr[*]}
  {bist_idle bist_fail bist_rec_macro[*] bist_rec_addr[*] bist_rec_bit[*]}
  {err_corr err_uncorr err_poison}
}
spread_pins left $window_low [expr {$window_mid - 0.5}] [ports_matching [join $bist_groups]] $pin_layer_horizontal
set test_groups {
  {rst_n cfg_compress_en test_mode scan_en}
  {scan_in[*]}
  {scan_out[*]}
}
spread_pins left [expr {$window_mid - 0.25}] [expr {$window_mid + 0.25}] clk $pin_layer_horizontal
spread_pins left [expr {$window_mid + 0.5}] $window_high [ports_matching [join $test_groups]] $pin_layer_horizontal
