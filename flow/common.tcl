set platform $::env(PLATFORM_DIR)
set level    $::env(LEVEL)
set build    $::env(BUILD_DIR)

set_thread_count $::env(THREADS)
source flow/$level/settings.tcl

# LIBRARIES
proc read_libraries {} {
  foreach lef $::env(LEF_FILES) {
    read_lef $lef
  }
  foreach lib $::env(LIB_FILES) {
    read_liberty $lib
  }
}

# CHECKPOINTS
proc load_checkpoint {stage} {
  read_libraries
  read_db $::build/$stage.odb
  read_sdc $::env(SDC)
  source $::platform/setRC.tcl
}

proc save_checkpoint {stage} {
  write_db $::build/$stage.odb
  write_def $::build/$stage.def
}

# REPORTS
proc report_stage {stage} {
  set report $::build/$stage.rpt
  set cells 0
  set taps 0
  foreach inst [[ord::get_db_block] getInsts] {
    if {[$inst isBlock]} continue
    if {[string match TAPCELL* [[$inst getMaster] getName]]} {
      incr taps
    } else {
      incr cells
    }
  }
  set channel [open $report w]
  puts $channel "cells $cells taps $taps"
  close $channel
  report_design_area >> $report
  report_wns >> $report
  report_tns >> $report
  report_worst_slack -max >> $report
  report_worst_slack -min >> $report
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
}
