source flow/common.tcl

read_libraries
read_db $build/5_place.odb
set findings {}

# CONSTRAINTS
# Object queries are wrapped while the mode's SDC is read, so that a name that
# matches nothing is caught.
set unmatched {}
foreach command {get_ports get_pins get_cells get_nets get_clocks get_lib_cells} {
  rename $command ::unwrapped_$command
  proc $command {args} [string map [list COMMAND $command] {
    set found [::unwrapped_COMMAND {*}$args]
    if {![llength $found]} {
      lappend ::unmatched "COMMAND $args"
    }
    return $found
  }]
}
read_sdc $::env(SDC)
foreach command {get_ports get_pins get_cells get_nets get_clocks get_lib_cells} {
  rename $command {}
  rename ::unwrapped_$command $command
}
foreach query $unmatched {
  lappend findings "matches nothing: $query"
}

source $platform/setRC.tcl
estimate_parasitics -placement
set setup_report $build/check_setup.$::env(MODE).rpt
check_setup -verbose > $setup_report
if {[file size $setup_report] > 0} {
  lappend findings "check_setup: see $setup_report"
}

# MACROS
set block [ord::get_db_block]
set core [$block getCoreArea]
set macros {}
foreach inst [$block getInsts] {
  if {![$inst isBlock]} continue
  set box [$inst getBBox]
  if {[$inst getPlacementStatus] ni {FIRM LOCKED}} {
    lappend findings "macro [$inst getName] is not fixed"
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    lappend findings "macro [$inst getName] lies outside the core"
  }
  foreach other $macros {
    set other_box [$other getBBox]
    if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] &&
        [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
      lappend findings "macros [$inst getName] and [$other getName] overlap"
    }
  }
  lappend macros $inst
}

# SUPPLIES
set open_supplies 0
foreach inst [$block getInsts] {
  foreach pin [$inst getITerms] {
    if {[$pin getSigType] in {POWER GROUND} && [$pin getNet] eq "NULL"} {
      incr open_supplies
    }
  }
}
if {$open_supplies} {
  lappend findings "$open_supplies supply pins are unconnected"
}

foreach finding $findings {
  puts "FINDING $finding"
}
if {[llength $findings]} {
  error "[llength $findings] constraint or layout findings in mode $::env(MODE)"
}
puts "constraints and layout are clean in mode $::env(MODE)"
