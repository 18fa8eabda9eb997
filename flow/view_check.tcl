source flow/timing_session.tcl

# The paths across the partitions' edges, timed at the cluster either through the partitions'
# Liberty views, as the cluster's sign-off times them, or flat with each partition's netlist
# and parasitics. The same constraints serve both.
set source    $::env(VIEW_SOURCE)
set mode      $::env(MODE)
set top_dir   $::env(CLUSTER_DIR)
set block_dir $::env(PARTITION_DIR)
set out       $::env(VIEW_DIR)
set sdc       constraints/tlc_cluster.$mode.sdc
set corners   {slow fast}

# PORT GROUPS
set groups {
  fabric_in   input  {fab_*}
  fabric_out  output {fab_*}
  channel_in  input  {ch_rx_*}
  ready_in    input  {ch_wr_ready ch_rd_ready}
  channel_out output {ch_*}
  test_bist   both   {rst_n test_mode scan_en scan_in* scan_out* bist_* err_* cfg_*}
}

# DESIGN
if {$source eq "flat"} {
  require_files [list $top_dir/6_final.v $top_dir/6_final.spef $block_dir/6_final.v $block_dir/6_final.spef $sdc \
    $out/views.$mode.results]
  read_corner_libraries $corners
  read_verilog $top_dir/6_final.v
  read_verilog $block_dir/6_final.v
  link_design -hier tlc_cluster
} elseif {$source eq "views"} {
  require_files [list $top_dir/6_final.v $top_dir/6_final.spef $sdc \
    {*}[lmap corner $corners {string cat $block_dir/tlc_chan_$corner.lib}]]
  read_corner_libraries $corners
  read_verilog $top_dir/6_final.v
  link_design tlc_cluster
} else {
  error "VIEW_SOURCE is $source, not flat or views"
}

set instances {}
foreach cell [get_cells *] {
  if {[string match tlc_chan* [get_property $cell ref_name]]} {
    lappend instances [get_full_name $cell]
  }
}
set instances [lsort -dictionary $instances]
if {[llength $instances] != 8} {
  error "[llength $instances] partitions found, not 8"
}

read_spef $top_dir/6_final.spef
if {$source eq "flat"} {
  foreach instance $instances {
    read_spef -path $instance $block_dir/6_final.spef
  }
}
check_annotation
read_checked_sdc $sdc

# VIEW_DERATES=0 takes the derates off, to show what they cost a path.
if {[info exists ::env(VIEW_DERATES)] && !$::env(VIEW_DERATES)} {
  foreach side {early late} {
    set_timing_derate -$side -cell_delay 1.0
    set_timing_derate -$side -net_delay 1.0
  }
}
puts "$source session of mode $mode ready ([elapsed])"

# WORST SLACK BY GROUP
# A path into a partition ends at its pin in the views and inside it when flat, so the
# inputs are taken with -through, which covers both.
proc group_pins {instance direction patterns} {
  set pins {}
  foreach pattern $patterns {
    foreach pin [get_pins -quiet $instance/$pattern] {
      set pin_direction [get_property $pin direction]
      if {$direction eq "both" || $pin_direction eq $direction} {
        lappend pins $pin
      }
    }
  }
  return $pins
}

# The arrival where a path crosses the partition's edge. Flat paths hold only leaf pins, and a
# view's arc takes the wire as a lumped load, so a path that leaves is taken at the output of
# the first cell outside, and one that enters at the first pin inside. A path from rst_n
# through a port gate enters and leaves, and is taken where it leaves.
proc edge_arrival {end instance} {
  set inside {}
  foreach point [get_property $end points] {
    lappend inside [string match $instance/* [get_full_name [get_property $point pin]]]
  }
  set points [get_property $end points]
  set entry {}
  for {set i 1} {$i < [llength $points]} {incr i} {
    set before [lindex $inside [expr {$i - 1}]]
    set now [lindex $inside $i]
    if {$before && !$now} {
      set after [lindex $points [expr {min($i + 1, [llength $points] - 1)}]]
      return [format %.2f [get_property $after arrival]]
    }
    if {!$before && $now && $entry eq {}} {
      set entry [format %.2f [get_property [lindex $points $i] arrival]]
    }
  }
  if {$entry ne {}} {
    return $entry
  }
  error "the path to [get_full_name [get_property $end endpoint]] does not cross the edge of $instance"
}

# Paths to one cluster port can start inside the partition or pass through a port gate from
# the relay register, and which of them has the least slack depends on how much of its clock
# path it shares with the port's reference register, which differs between the sessions. Both
# sessions therefore take the latest arrival at the edge among the port's paths for setup,
# and the earliest for hold.
proc extreme_arrival {side corner instance pins port} {
  set ends [find_timing_paths -path_delay $side -corner $corner -through $pins -to [get_ports $port] \
    -group_path_count 20 -endpoint_path_count 20]
  set arrivals [lmap end $ends {edge_arrival $end $instance}]
  if {$side eq "max"} {
    return [tcl::mathfunc::max {*}$arrivals]
  }
  return [tcl::mathfunc::min {*}$arrivals]
}

# The outputs end at the cluster's ports, and so do the test group's paths through the port
# gates. The flat session times the port that the views found worst, so that both sessions
# compare the same path.
set view_ends [dict create]
if {$source eq "flat"} {
  set channel [open $out/views.$mode.results]
  foreach line [split [read $channel] \n] {
    set fields [split $line \t]
    if {[llength $fields] != 8} {
      continue
    }
    set group [lindex $fields 1]
    set endpoint [lindex $fields 7]
    if {$group in {fabric_out channel_out} || ($group eq "test_bist" && [string first / $endpoint] < 0 &&
                                                  $endpoint ne "none")} {
      dict set view_ends [join [lrange $fields 0 3] /] $endpoint
    }
  }
  close $channel
}

proc same_port {instance group corner check} {
  set key $instance/$group/$corner/$check
  if {$::source ne "flat" || ($group ni {fabric_out channel_out} && ![dict exists $::view_ends $key])} {
    return {}
  }
  if {![dict exists $::view_ends $key]} {
    error "the views session has no path for $key"
  }
  return [list -to [get_ports [dict get $::view_ends $key]]]
}

set results [open $out/$source.$mode.results w]
puts $results [join {# instance group corner check worst_ps edge_arrival_ps start_arrival_ps endpoint} \t]
foreach instance $instances {
  foreach {group direction patterns} $groups {
    set pins [group_pins $instance $direction $patterns]
    if {![llength $pins]} {
      error "no pins of group $group on $instance"
    }
    foreach corner $corners {
      foreach {check side} {setup max hold min} {
        set ends [worst_paths $side $corner 1 -through $pins {*}[same_port $instance $group $corner $check]]
        if {[llength $ends]} {
          set end [lindex $ends 0]
          set worst [format %.2f [get_property $end slack]]
          set arrival [edge_arrival $end $instance]
          set endpoint [get_full_name [get_property $end endpoint]]
          if {[string first / $endpoint] < 0} {
            set arrival [extreme_arrival $side $corner $instance $pins $endpoint]
          }
          set start [format %.2f [get_property [lindex [get_property $end points] 0] arrival]]
        } else {
          set worst none
          set arrival none
          set start none
          set endpoint none
        }
        puts $results [join [list $instance $group $corner $check $worst $arrival $start $endpoint] \t]
      }
    }
  }
  puts "$instance done ([elapsed])"
}

# PATH REPORTS
# VIEW_REPORT may name ports or pins whose worst paths are reported in full.
if {[info exists ::env(VIEW_REPORT)]} {
  foreach name $::env(VIEW_REPORT) {
    foreach corner $corners {
      foreach side {max min} {
        set file $out/$source.$mode.[string map {/ _ [ _ ] _} $name].$corner.$side.rpt
        report_checks -path_delay $side -corner $corner -through [get_pins -quiet $name] \
          -format full_clock_expanded -fields {slew cap} -digits 2 > $file
      }
    }
  }
}

require_unchanged
puts $results [join [list done [elapsed]] \t]
close $results
