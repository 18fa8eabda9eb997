set started [clock milliseconds]

proc elapsed {} {
  format "%.1f s" [expr {([clock milliseconds] - $::started) / 1000.0}]
}

# The layouts may be rewritten while a session reads them, so their times are taken at the
# start and compared at the end.
proc require_files {files} {
  set ::input_times {}
  foreach file $files {
    if {![file readable $file]} {
      error "$file is missing"
    }
    dict set ::input_times $file [file mtime $file]
  }
}

proc require_unchanged {} {
  dict for {file time} $::input_times {
    if {![file exists $file] || [file mtime $file] != $time} {
      error "$file changed while it was read"
    }
  }
}

# LIBRARIES
proc read_corner_libraries {corners} {
  foreach lef $::env(LEF_FILES) {
    read_lef $lef
  }
  define_corners {*}$corners
  foreach corner $corners {
    foreach lib $::env([string toupper $corner]_LIB_FILES) {
      read_liberty -corner $corner $lib
    }
  }
}

# CONSTRAINTS
# Queries are wrapped while the SDC is read, so that a name that matches nothing fails the
# run. Port budgets count from the mean arrival of the built tree.
proc read_checked_sdc {file} {
  set ::clock_tree_built 1
  set ::unmatched {}
  set queries {get_ports get_pins get_cells get_nets get_clocks get_lib_cells}
  foreach command $queries {
    rename $command ::unwrapped_$command
    proc $command {args} [string map [list COMMAND $command] {
      set found [::unwrapped_COMMAND {*}$args]
      if {![llength $found]} {
        lappend ::unmatched "COMMAND $args"
      }
      return $found
    }]
  }
  set status [catch {read_sdc $file} message]
  foreach command $queries {
    rename $command {}
    rename ::unwrapped_$command $command
  }
  if {$status} {
    error "$file failed: $message"
  }
  if {[llength $::unmatched]} {
    error "$file has [llength $::unmatched] queries that match nothing, such as [lrange $::unmatched 0 2]"
  }
  set_propagated_clock [all_clocks]
}

# PARASITICS
# Drivers without parasitics are allowed only on nets that nothing reads, such as an adder's
# unused carry.
proc check_annotation {} {
  with_output_to_variable text {report_parasitic_annotation -report_unannotated}
  set counted {}
  set listed 0
  set loaded {}
  foreach line [split $text \n] {
    set line [string trim $line]
    if {$line eq ""} continue
    if {[regexp {^Found (\d+) (partially )?unannotated drivers\.$} $line -> count partial]} {
      dict set counted [expr {$partial eq "" ? "none" : "partial"}] $count
      continue
    }
    incr listed
    set pin [get_pins -quiet $line]
    if {![llength $pin]} {
      set pin [get_ports -quiet $line]
    }
    if {![llength $pin]} {
      lappend loaded "$line (no such pin or port)"
      continue
    }
    set net [get_nets -quiet -of_objects $pin]
    if {$net in {{} NULL}} continue
    if {[llength [get_pins -quiet -of_objects $net -filter "direction == input"]]} {
      lappend loaded $line
    }
  }
  if {![dict exists $counted none] || ![dict exists $counted partial]} {
    error "the parasitic annotation report could not be read"
  }
  if {[dict get $counted partial]} {
    error "[dict get $counted partial] drivers have parasitics only in part"
  }
  if {$listed != [dict get $counted none]} {
    error "the parasitic annotation report lists $listed drivers and counts [dict get $counted none]"
  }
  if {[llength $loaded]} {
    error "[llength $loaded] drivers of read nets have no parasitics, such as [lrange $loaded 0 2]"
  }
  return [dict get $counted none]
}

# PATHS
proc path_fields {end} {
  list [format %.2f [get_property $end slack]] [get_full_name [get_property $end startpoint]] \
    [get_full_name [get_property $end endpoint]]
}

proc by_slack {a b} {
  expr {[get_property $a slack] < [get_property $b slack] ? -1 : 1}
}

# The worst paths over all path groups, one for each endpoint
proc worst_paths {side corner count args} {
  set ends [find_timing_paths -path_delay $side -corner $corner -group_path_count $count \
    -endpoint_path_count 1 {*}$args]
  lrange [lsort -command by_slack $ends] 0 [expr {$count - 1}]
}

# Endpoints whose worst path has less slack than the limit
proc endpoints_below {side corner limit args} {
  set ends [find_timing_paths -path_delay $side -corner $corner -slack_max $limit \
    -group_path_count 1000000 -endpoint_path_count 1 {*}$args]
  set pins {}
  foreach end $ends {
    if {[get_property $end slack] < $limit} {
      dict set pins [get_full_name [get_property $end endpoint]] 1
    }
  }
  dict size $pins
}
