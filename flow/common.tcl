set platform $::env(PLATFORM_DIR)
set level    $::env(LEVEL)
set build    $::env(BUILD_DIR)

set_thread_count $::env(THREADS)
source flow/$level/settings.tcl

# Options that only some layout tools take are added by the tool's hook, as the settings ask.
foreach {name default} {hold_missed_only 0 cts_clone_gates 0 hold_cells {} write_port_latency 0} {
  if {![info exists $name]} {
    set $name $default
  }
}
set hold_repair_options {}
set cts_options {}
if {[info exists ::env(LAYOUT_HOOKS)]} {
  source $::env(LAYOUT_HOOKS)
}

# Stages behind the clock tree set this before they load their checkpoint.
if {![info exists ::clock_tree_built]} {
  set ::clock_tree_built 0
}

# LIBRARIES
# With corners given, each corner gets its own libraries from SLOW_LIB_FILES, FAST_LIB_FILES
# and so on, and the first corner is the slow one.
proc read_libraries {{corners {}}} {
  set ::loaded_corners $corners
  foreach lef $::env(LEF_FILES) {
    read_lef $lef
  }
  if {![llength $corners]} {
    foreach lib $::env(LIB_FILES) {
      read_liberty $lib
    }
    return
  }
  define_corners {*}$corners
  foreach corner $corners {
    foreach lib $::env([string toupper $corner]_LIB_FILES) {
      read_liberty -corner $corner $lib
    }
  }
}

# CONSTRAINTS
# Inputs in free_inputs lose their case analysis, so that the flow buffers them and repairs
# hold behind them. Paths from those in untimed_inputs are then left out of timing.
proc read_constraints {} {
  read_sdc $::env(SDC)
  foreach port $::free_inputs {
    unset_case_analysis [get_ports $port]
  }
  foreach port $::untimed_inputs {
    set_false_path -from [get_ports $port]
  }
  if {[file exists constraints/$::level.flow.sdc]} {
    read_sdc constraints/$::level.flow.sdc
  }
}

# HOLD REPAIR
# The kit's hold cells are freed for hold repair alone, so that no other repair takes them as
# buffers on a late path.
proc repair_hold {margin} {
  set cells [get_lib_cells -quiet $::hold_cells]
  if {[llength $cells]} {
    unset_dont_use $cells
  }
  repair_timing -hold -hold_margin $margin -max_buffer_percent $::hold_buffer_percent {*}$::hold_repair_options
  if {[llength $cells]} {
    set_dont_use $cells
  }
}

# CHECKPOINTS
proc load_checkpoint {stage {corners {}}} {
  read_libraries $corners
  read_db $::build/$stage.odb
  read_constraints
  if {$::clock_tree_built} {
    set_propagated_clock [all_clocks]
  }
  source $::platform/setRC.tcl
}

proc save_checkpoint {stage} {
  # Buffers from repair and the tree builder join the supply nets here, once the grid's
  # connection rules exist.
  if {[llength [[ord::get_db_block] getGlobalConnects]]} {
    global_connect
  }
  write_db $::build/$stage.odb
  write_def $::build/$stage.def
}

# PARASITICS
# The routed wires are extracted from the stage's DEF by OpenROAD's extraction, as sign-off
# extracts them. The place-and-route tool's own extraction read the cluster's clock trunk
# about a fifth faster (14.5 against 15.7 fF on one 105 um stage), which hid hold misses.
proc read_extracted {stage corners} {
  set ::env(EXTRACT_DEF) $::build/$stage.def
  set ::env(EXTRACT_SPEF) $::build/$stage.spef
  exec openroad -no_init -no_splash -threads $::env(THREADS) -exit flow/extract.tcl > $::build/$stage.rcx.log 2>@1
  foreach corner $corners {
    read_spef -corner $corner $::build/$stage.spef
  }
}

# REPORTS
proc report_stage {stage} {
  set report $::build/$stage.rpt
  set cells 0
  set taps 0
  set fill 0
  foreach inst [[ord::get_db_block] getInsts] {
    if {[$inst isBlock]} continue
    set master [[$inst getMaster] getName]
    if {[string match TAPCELL* $master]} {
      incr taps
    } elseif {[string match FILLER* $master]} {
      incr fill
    } else {
      incr cells
    }
  }
  set channel [open $report w]
  puts $channel "cells $cells taps $taps fill $fill"
  close $channel
  report_design_area >> $report
  report_wns >> $report
  report_tns >> $report
  report_worst_slack -max >> $report
  report_worst_slack -min >> $report
  set channel [open $report a]
  foreach corner $::loaded_corners {
    puts $channel [format "corner %s setup %.2f hold %.2f" $corner [worst_slack -max -corner $corner] [worst_slack -min -corner $corner]]
  }
  if {$::clock_tree_built} {
    set worst 0
    set worst_pin ""
    foreach pin [all_registers -clock_pins] {
      set slew [get_property $pin slew_max]
      if {$slew > $worst} {
        set worst $slew
        set worst_pin [get_full_name $pin]
      }
    }
    puts $channel [format "clock pin slew %.1f at %s" $worst $worst_pin]
  }
  close $channel
  report_checks -path_delay max -group_path_count 5 -fields {fanout cap slew} -digits 1 >> $report
  report_checks -path_delay min -digits 1 >> $report

  # SRAM pins keep their own margin in the functional mode.
  set macro_pins {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[$inst isBlock] && [string match fakeram* [[$inst getMaster] getName]]} {
      lappend macro_pins {*}[get_pins -of_objects [get_cells [$inst getName]]]
    }
  }
  if {[llength $macro_pins]} {
    set channel [open $report a]
    puts $channel "SRAM paths"
    close $channel
    report_checks -path_delay max -through $macro_pins -format end -group_path_count 10 >> $report
  }

  # A clock gate's enable is checked against the gate's own clock, which arrives ahead of
  # its registers' clocks.
  set gate_enables [get_pins -quiet -hierarchical -filter "lib_pin_name == ENA"]
  if {[llength $gate_enables]} {
    set channel [open $report a]
    puts $channel "Clock gate enables"
    close $channel
    report_checks -path_delay max -to $gate_enables -format end -group_path_count 200 >> $report
  }
}
