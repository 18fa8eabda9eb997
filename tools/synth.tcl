# Usage: gatesyn synth.tcl (settings come from the environment that make exports)

set top      $::env(TOP)
set out_dir  $::env(OUT_DIR)

# LIBRARIES
# Standard cells come first, because the first file sets the units (ps).
foreach lib $::env(LIB_FILES) {
  read_liberty $lib
}

# DONT USE
# DFFHQx4 has no scan twin, and scan cells come in later by the swap.
set_dont_use $::env(DONT_USE)

# SETTINGS
set_thread_count $::env(THREADS)
set_design_rules -same_polarity
set_register_policy keep
set_keep_registers

# SOURCES
set params {}
foreach assignment $::env(PARAMETERS) {
  lappend params -parameter $assignment
}
foreach module $::env(BLACKBOXES) {
  lappend params -blackbox $module
}
read_rtl -top $top {*}$params {*}$::env(RTL_FILES)

# CONSTRAINTS
read_sdc -read_dir /opt/signoff $::env(SDC)

# SYNTHESIS
file mkdir $out_dir/stages
synthesize -stages $out_dir/stages

# REPORTS
report_results > $out_dir/synth_results.rpt
report_cell_usage > $out_dir/synth_cells.rpt
report_checks -path_count 20 > $out_dir/synth_checks.rpt

write_netlist $out_dir/1_synth.v
