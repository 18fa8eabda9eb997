# Usage: gatesyn unit_sizes.tcl (settings come from the environment that make exports)

set top      $::env(TOP)
set out_dir  $::env(OUT_DIR)

# LIBRARIES
foreach lib $::env(LIB_FILES) {
  read_liberty $lib
}

# SETTINGS
# As in synth.tcl, but every module is kept, so that each cell stays in its unit. The
# borders cost about 1% more cells than the flat netlist.
set_dont_use $::env(DONT_USE)
set_thread_count $::env(THREADS)
set_design_rules -same_polarity
set_register_policy keep
set_keep_registers
set_keep_hierarchy -all

# SOURCES
set params {}
foreach assignment $::env(PARAMETERS) {
  lappend params -parameter $assignment
}
foreach module $::env(BLACKBOXES) {
  lappend params -blackbox $module
}
read_rtl -top $top {*}$params {*}$::env(RTL_FILES)

# UNITS
# Every instance of the elaborated design is a unit. One that synthesis flattens or removes
# is left without cells, and the run stops.
set units [dict create {} $top]
foreach cell [get_cells -hierarchical -filter "is_hierarchical==true" *] {
  dict set units [get_full_name $cell] [get_property $cell ref_name]
}
if {[dict size $units] < 2} {
  error "unit_sizes: no units below $top"
}

# CONSTRAINTS
read_sdc -read_dir /opt/signoff $::env(SDC)

# SYNTHESIS
synthesize

# CELLS BY UNIT
# After synthesis the cells are listed flat, under their unit's path and a slash.
foreach unit [dict keys $units] {
  dict set totals $unit [list 0 0 0.0 0 0.0]
}
foreach cell [get_cells -hierarchical -filter "is_hierarchical==false" *] {
  set name [get_full_name $cell]
  set cut [string last / $name]
  set unit [expr {$cut < 0 ? {} : [string range $name 0 [expr {$cut - 1}]]}]
  if {![dict exists $totals $unit]} {
    error "unit_sizes: cell $name lies in no known unit"
  }
  lassign [dict get $totals $unit] cells flops area macros macro_area
  set cell_area [get_property $cell area]
  if {[get_property $cell is_macro]} {
    incr macros
    set macro_area [expr {$macro_area + $cell_area}]
  } else {
    incr cells
    set area [expr {$area + $cell_area}]
    # Flip-flops only; clock gates and latches are counted as cells.
    if {[regexp {^(DFF|SDF)} [get_property $cell ref_name]]} {
      incr flops
    }
  }
  dict set totals $unit [list $cells $flops $area $macros $macro_area]
}
set missing {}
dict for {unit counts} $totals {
  if {[lindex $counts 0] + [lindex $counts 3] == 0} {
    lappend missing "$unit ([dict get $units $unit])"
  }
}
if {[llength $missing]} {
  error "unit_sizes: missing after synthesis: [join $missing {, }]"
}

# REPORT
set channel [open $out_dir/unit_sizes.rpt w]
puts $channel [format "%-40s %-24s %8s %8s %10s %7s %10s" unit module cells flops area macros macro_area]
set sums [list 0 0 0.0 0 0.0]
foreach unit [lsort -dictionary [dict keys $totals]] {
  lassign [dict get $totals $unit] cells flops area macros macro_area
  set label [expr {$unit eq {} ? "($top)" : $unit}]
  puts $channel [format "%-40s %-24s %8d %8d %10.3f %7d %10.3f" $label [dict get $units $unit] $cells $flops $area $macros $macro_area]
  set sums [lmap sum $sums value [list $cells $flops $area $macros $macro_area] {expr {$sum + $value}}]
}
puts $channel [format "%-40s %-24s %8d %8d %10.3f %7d %10.3f" total {} {*}$sums]
close $channel

report_results > $out_dir/synth_results.rpt
report_cell_usage > $out_dir/synth_cells.rpt
