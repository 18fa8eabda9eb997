set ::clock_tree_built 1
source flow/common.tcl
load_checkpoint 6_5_eco $repair_corners

# RESULTS
# Extraction drops the router's patches, so the layout is written first. The constraints are
# read again as they stand, with the test inputs held, for the written SDC and the reports.
save_checkpoint 6_final
write_verilog $build/6_final.v
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
write_sdc $build/6_final.sdc

# PARASITICS
read_extracted 6_final $repair_corners

report_clock_skew > $build/6_final.skew.rpt
report_stage 6_final

# CLOCK LATENCY
# The cluster balances its own registers to the partition's, so the mean register latency
# of each corner is written out.
set channel [open $build/6_final.latency w]
foreach corner $repair_corners {
  puts $channel [format "%s %.1f" $corner [mean_clock_arrival clk $corner]]
}
close $channel

# PORT REGISTER LATENCY
# The cluster balances its own registers to the partition's port registers at each corner.
# These are the registers whose data input an input reaches, or whose output reaches an
# output, through logic alone, leaving out the clock, test and scan ports. A level that sets
# clock_driver has its clock port driven by that cell here, as the level above drives it,
# because the SDC's BUFx2 read the partition's port registers 5 ps later at the slow corner
# than the cluster clocks them.
if {$write_port_latency} {
  set skipped_ports {clk test_mode scan_en scan_in* scan_out*}
  proc skipped {port} {
    foreach pattern $::skipped_ports {
      if {[string match $pattern [get_full_name $port]]} {
        return 1
      }
    }
    return 0
  }
  set inputs [lmap port [get_ports -filter "direction == input"] {expr {[skipped $port] ? [continue] : $port}}]
  set outputs [lmap port [get_ports -filter "direction == output"] {expr {[skipped $port] ? [continue] : $port}}]

  set data_cells [dict create]
  foreach pin [all_registers -edge_triggered -data_pins] {
    dict set data_cells [get_full_name $pin] [get_property $pin instance]
  }
  set clock_pins [dict create]
  foreach pin [all_registers -edge_triggered -clock_pins] {
    dict set clock_pins [get_full_name $pin] $pin
  }
  set port_clock_pins [dict create]
  foreach pin [get_fanout -from $inputs -endpoints_only] {
    set name [get_full_name $pin]
    if {[dict exists $data_cells $name]} {
      foreach clock [get_pins -of_objects [dict get $data_cells $name] -filter "is_register_clock == 1"] {
        dict set port_clock_pins [get_full_name $clock] $clock
      }
    }
  }
  foreach pin [get_fanin -to $outputs -startpoints_only] {
    set name [get_full_name $pin]
    if {[dict exists $clock_pins $name]} {
      dict set port_clock_pins $name [dict get $clock_pins $name]
    }
  }
  if {![dict size $port_clock_pins]} {
    error "no port registers found"
  }

  if {[info exists clock_driver]} {
    set_driving_cell -lib_cell $clock_driver -pin Y [get_ports clk]
  }
  set sinks [::clock_arrival::sinks clk]
  set channel [open $build/6_final.port_latency w]
  foreach corner $repair_corners {
    set times [lmap pin [dict values $port_clock_pins] {dict get $sinks $corner $pin}]
    puts $channel [format "%s %.1f" $corner [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]]
  }
  close $channel
}
