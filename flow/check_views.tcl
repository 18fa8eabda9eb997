source flow/timing_session.tcl

# The cluster's port paths, timed either through its own Liberty views in a wrapper whose
# ports mirror the cluster's, or flat with the partitions' netlists and parasitics. Both
# sessions read the functional constraints.
set source    $::env(VIEW_SOURCE)
set top_dir   $::env(CLUSTER_DIR)
set block_dir $::env(PARTITION_DIR)
set view_dir  $::env(CHECK_VIEW_DIR)
set out       $::env(CHECK_DIR)
set sdc       constraints/tlc_cluster.func.sdc
set corners   {slow fast}

# PORT GROUPS
set groups {
  fabric_in   input  {fab*}
  fabric_out  output {fab*}
  channel_in  input  {ch*}
  channel_out output {ch*}
  apb_in      input  {apb_*}
  apb_out     output {apb_*}
  mode_in     input  {test_mode scan_en mbist_mode}
  reset_in    input  {rst_n presetn}
  scan_in     input  {scan_in*}
  scan_out    output {scan_out*}
}

# DESIGN
if {$source eq "views"} {
  require_files [list $top_dir/6_final.v $sdc $view_dir/tlc_cluster.lef \
    {*}[lmap corner $corners {string cat $view_dir/tlc_cluster_$corner.lib}]]
  read_corner_libraries $corners
  read_lef $view_dir/tlc_cluster.lef
  foreach corner $corners {
    read_liberty -corner $corner $view_dir/tlc_cluster_$corner.lib
  }

  # The wrapper takes its port list from the routed netlist.
  set channel [open $top_dir/6_final.v]
  set text [read $channel]
  close $channel
  set header [string range $text 0 [string first "wire " $text]]
  set declarations [regexp -all -inline -line {^\s*(input|output|inout)\s+(\[\d+:\d+\]\s+)?(\w+);} $header]
  set names {}
  set lines {}
  foreach {line direction range name} $declarations {
    lappend names $name
    lappend lines "  $direction $range$name;"
  }
  if {[llength $names] < 100} {
    error "only [llength $names] ports read from $top_dir/6_final.v"
  }
  set wrapper $out/tlc_cluster_wrapper.v
  set channel [open $wrapper w]
  puts $channel "module tlc_cluster_wrapper ([join $names {, }]);"
  puts $channel [join $lines \n]
  puts $channel "  tlc_cluster u_cluster ([join [lmap name $names {string cat .$name ( $name )}] {, }]);"
  puts $channel "endmodule"
  close $channel
  read_verilog $wrapper
  link_design tlc_cluster_wrapper
} elseif {$source eq "flat"} {
  require_files [list $top_dir/6_final.v $top_dir/6_final.spef $block_dir/6_final.v $block_dir/6_final.spef $sdc]
  read_corner_libraries $corners
  read_verilog $top_dir/6_final.v
  read_verilog $block_dir/6_final.v
  link_design -hier tlc_cluster
  read_spef $top_dir/6_final.spef
  foreach cell [get_cells -filter "is_hierarchical == 1" u_chan*] {
    read_spef -path [get_full_name $cell] $block_dir/6_final.spef
  }
  check_annotation
} else {
  error "VIEW_SOURCE is $source, not views or flat"
}

# The views hold every arc, so the mode pins lose their case analysis in both sessions.
read_checked_sdc $sdc
foreach port {test_mode scan_en mbist_mode} {
  unset_case_analysis [get_ports $port]
}
puts "$source session ready ([elapsed])"

# WORST PATH OF EACH PORT
# The worst path is read from its report, because path objects taken from thousands of
# searches in one session turn unreadable after a few hundred ports (their arrival property
# goes missing).
proc port_path {side corner through port name} {
  with_output_to_variable text {
    report_checks -path_delay $side -corner $corner $through $port -format full -digits 2
  }
  if {[string match "*No paths found*" $text]} {
    return {none none none none}
  }
  set number {(-?\d+\.\d+)}
  if {![regexp "\\s$number\\s+$number\\s+\[v^\]\\s+[regsub -all {[][]} $name {\\&}] \\((in|out)\\)" $text -> step at]} {
    error "no line of port $name in its path report:\n$text"
  }
  if {![regexp "$number\\s+data arrival time" $text -> arrival] || ![regexp "$number\\s+slack \\(" $text -> slack] ||
      ![regexp {Endpoint: (\S+)} $text -> endpoint]} {
    error "the path report of $name could not be read:\n$text"
  }
  list $slack $at $arrival $endpoint
}

set results [open $out/$source.results w]
puts $results [join {# group port corner check slack_ps port_arrival_ps end_arrival_ps endpoint} \t]
foreach {group direction patterns} $groups {
  set ports [get_ports -quiet $patterns -filter "direction == $direction"]
  if {![llength $ports]} {
    error "no ports in group $group"
  }
  set through [expr {$direction eq "input" ? "-from" : "-to"}]
  foreach port $ports {
    set name [get_full_name $port]
    foreach corner $corners {
      foreach {check side} {setup max hold min} {
        puts $results [join [list $group $name $corner $check {*}[port_path $side $corner $through $port $name]] \t]
      }
    }
  }
  puts "$group: [llength $ports] ports ([elapsed])"
}

require_unchanged
puts $results [join [list done [elapsed]] \t]
close $results
