source flow/timing_session.tcl

set mode      $::env(MODE)
set top_dir   $::env(CLUSTER_DIR)
set block_dir $::env(PARTITION_DIR)
set out       $::env(FLAT_DIR)
set top       tlc_cluster
set partition tlc_chan
set timed_corners {slow fast}
set measure_arrival [expr {[info exists ::env(ARRIVAL)] && $::env(ARRIVAL)}]
set path_count 5

require_files [list $top_dir/6_final.v $top_dir/6_final.spef $block_dir/6_final.v \
  $block_dir/6_final.spef $::env(FLAT_SDC)]

# LIBRARIES
# The partition's lists are read, so that tlc_chan can link only to its netlist. The typical
# corner serves the clock arrival alone.
set corners $timed_corners
if {$measure_arrival} {
  lappend corners typical
}
read_corner_libraries $corners

# NETLISTS
read_verilog $top_dir/6_final.v
read_verilog $block_dir/6_final.v
link_design -hier $top

# Linking makes each copy a module of its own (tlc_chan_u_chan1 and so on).
set instances {}
foreach cell [get_cells -filter "is_hierarchical == 1" *] {
  if {[string match "${partition}*" [get_property $cell ref_name]]} {
    lappend instances [get_full_name $cell]
  }
}
set instances [lsort -dictionary $instances]
if {[llength $instances] != 8} {
  error "[llength $instances] instances of $partition are linked to its netlist, not 8"
}
foreach instance $instances {
  set inside [llength [get_cells $instance/*]]
  if {$inside == 0} {
    error "$instance holds no cells"
  }
  puts "linked $instance to the netlist of $partition, $inside cells"
}
puts "netlists linked ([elapsed])"

# PARASITICS
read_spef $top_dir/6_final.spef
foreach instance $instances {
  read_spef -path $instance $block_dir/6_final.spef
}
set unannotated [check_annotation]
puts "parasitics read, $unannotated drivers without them, all on nets that nothing reads ([elapsed])"

# CONSTRAINTS
# They come after the parasitics, so that the port budgets count from the routed tree.
read_checked_sdc $::env(FLAT_SDC)
puts "constraints read ([elapsed])"

# RESULTS
set boundary [get_pins -of_objects [get_cells $instances]]
set results [open $out/$mode.results w]
puts $results [join {# kind corner check worst_ps total_ps violators crossing_worst_ps} \t]
foreach corner $timed_corners {
  foreach {check side} {setup max hold min} {
    set worst [worst_slack -$side -corner $corner]
    set total [total_negative_slack -$side -corner $corner]
    set count [endpoints_below $side $corner 0]
    set crossing [worst_paths $side $corner 1 -through $boundary]
    set crossing_worst [expr {[llength $crossing] ? [format %.2f [get_property [lindex $crossing 0] slack]] : "none"}]
    puts $results [join [list summary $corner $check [format %.2f $worst] [format %.2f $total] $count $crossing_worst] \t]
    puts [format "%s %s %s: worst %.2f ps, total %.2f ps, %d violating endpoints" $mode $corner $check $worst $total $count]

    report_checks -path_delay $side -corner $corner -group_path_count $path_count -endpoint_path_count 1 \
      -fields {slew cap fanout} -digits 1 > $out/$mode.$corner.$check.rpt
    foreach end [worst_paths $side $corner $path_count] {
      puts $results [join [concat path $corner $check [path_fields $end]] \t]
      puts "  [join [path_fields $end] {  }]"
    }

    # Paths through the partitions' pins
    report_checks -path_delay $side -corner $corner -through $boundary -group_path_count $path_count \
      -endpoint_path_count 1 -fields {slew cap fanout} -digits 1 > $out/$mode.$corner.$check.crossing.rpt
    puts "  across a partition's edge:"
    foreach end [worst_paths $side $corner $path_count -through $boundary] {
      puts $results [join [concat crossing $corner $check [path_fields $end]] \t]
      puts "  [join [path_fields $end] {  }]"
    }
  }
}
puts "timing reported ([elapsed])"

# CLOCK ARRIVAL
# Port registers are those behind a partition's inputs and in front of its outputs. The clock,
# the static test pins and the scan ports are left out, since no functional path uses them.
# A register's arrival lies midway between its early and late arrival, as the sign-off's
# port budgets take it.
proc static_port {port} {
  foreach pattern {clk test_mode scan_en scan_in* scan_out*} {
    if {[string match $pattern $port]} {
      return 1
    }
  }
  return 0
}

proc pin_clock_arrival {pin corner} {
  with_output_to_variable text {report_arrival -scene $corner -digits 3 $pin}
  if {![regexp {\(clk \^\) r (-?[\d.]+):(-?[\d.]+)} $text -> early late]} {
    error "no rising clk arrival at [get_full_name $pin] in corner $corner"
  }
  expr {($early + $late) / 2.0}
}

if {$measure_arrival} {
  set register_clocks {}
  foreach pin [all_registers -edge_triggered -clock_pins] {
    dict set register_clocks [get_full_name $pin] 1
  }
  set register_data {}
  foreach pin [all_registers -edge_triggered -data_pins] {
    dict set register_data [get_full_name $pin] [get_full_name [get_property $pin instance]]
  }

  set arrival [open $out/$mode.arrival w]
  puts $arrival [join {# instance corner registers mean_ps min_ps max_ps earliest latest} \t]
  foreach instance $instances {
    set inputs {}
    set outputs {}
    foreach pin [get_pins -of_objects [get_cells $instance]] {
      if {[static_port [get_property $pin name]]} continue
      if {[get_property $pin direction] eq "input"} {
        lappend inputs $pin
      } else {
        lappend outputs $pin
      }
    }
    set clocks {}
    foreach pin [get_fanout -from $inputs -endpoints_only] {
      set name [get_full_name $pin]
      if {[dict exists $register_data $name]} {
        foreach clock [get_pins -of_objects [get_cells [dict get $register_data $name]] -filter "is_register_clock == 1"] {
          dict set clocks [get_full_name $clock] 1
        }
      }
    }
    foreach pin [get_fanin -to $outputs -startpoints_only] {
      set name [get_full_name $pin]
      if {[dict exists $register_clocks $name]} {
        dict set clocks $name 1
      }
    }
    if {![dict size $clocks]} {
      error "no port registers found in $instance"
    }

    foreach corner $corners {
      set times {}
      foreach name [dict keys $clocks] {
        dict set times $name [pin_clock_arrival [get_pins $name] $corner]
      }
      set sorted [lsort -real -stride 2 -index 1 $times]
      set values [dict values $times]
      set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
      puts $arrival [join [list $instance $corner [llength $values] [format %.2f $mean] \
        [format %.2f [lindex $sorted 1]] [format %.2f [lindex $sorted end]] [lindex $sorted 0] [lindex $sorted end-1]] \t]
    }
    puts "clock arrival taken at [dict size $clocks] port registers of $instance ([elapsed])"
  }
  close $arrival

  # INSERTION DELAY
  # From the clock port to each partition's clock pin and to the top's own registers on clk
  proc spread {times} {
    set sorted [lsort -real $times]
    list [format %.2f [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]] \
      [format %.2f [lindex $sorted 0]] [format %.2f [lindex $sorted end]]
  }
  set own {}
  foreach pin [all_registers -clock clk -edge_triggered -clock_pins] {
    if {![string match u_chan* [get_full_name $pin]]} {
      lappend own $pin
    }
  }
  if {![llength $own]} {
    error "no registers of the top found on clk"
  }
  # A partition's clock pin is hierarchical here, so the first cell inside stands for it.
  set clock_pins [dict create]
  foreach instance $instances {
    set loads [get_pins -quiet -of_objects [get_nets $instance/clk] -filter "direction == input"]
    set leaf [lsearch -inline -not -glob [lmap pin $loads {get_full_name $pin}] $instance/clk]
    if {$leaf eq ""} {
      error "no cell inside $instance on its clock net"
    }
    dict set clock_pins $instance [get_pins $leaf]
  }
  set insertion [open $out/$mode.insertion w]
  puts $insertion [join {# point corner count mean_ps min_ps max_ps} \t]
  foreach corner $corners {
    foreach instance $instances {
      set time [pin_clock_arrival [dict get $clock_pins $instance] $corner]
      puts $insertion [join [list $instance/clk $corner 1 {*}[spread [list $time]]] \t]
    }
    set times [lmap pin $own {pin_clock_arrival $pin $corner}]
    puts $insertion [join [list own_registers $corner [llength $times] {*}[spread $times]] \t]
  }
  close $insertion
}

require_unchanged
puts $results [join [list done [elapsed]] \t]
close $results
puts "flat timing of mode $mode done ([elapsed])"
