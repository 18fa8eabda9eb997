source flow/timing_session.tcl

set block_dir $::env(PARTITION_DIR)
set out       $::env(TARGETS_DIR)
set corners   {slow fast}
set margin    47
set path_count 5

require_files [list $block_dir/6_final.odb $block_dir/6_final.spef $::env(TARGET_SDC)]

read_corner_libraries $corners
read_db $block_dir/6_final.odb
source $::env(PLATFORM_DIR)/setRC.tcl
read_spef $block_dir/6_final.spef
set unannotated [check_annotation]
puts "parasitics read, $unannotated drivers without them, all on nets that nothing reads ([elapsed])"

# The layout flow's own constraints add the SRAM margin to the uncertainty, so only the
# mode's constraints are read here and the margin is measured as slack. They come after the
# parasitics, so that the port budgets count from the routed tree.
read_checked_sdc $::env(TARGET_SDC)

# SRAM PINS
set srams [get_cells -filter "ref_name =~ fakeram*" *]
if {[llength $srams] != 4} {
  error "[llength $srams] SRAMs in the partition, not 4"
}
set inputs {}
set outputs {}
foreach pin [get_pins -of_objects $srams] {
  if {[get_property $pin is_register_clock] || [get_property $pin is_clock]} continue
  if {[get_property $pin direction] eq "input"} {
    lappend inputs $pin
  } elseif {[get_property $pin direction] eq "output"} {
    lappend outputs $pin
  }
}

# Pins that no timed path reaches are counted, so that none passes unseen.
proc untimed {pins} {
  set names {}
  foreach pin $pins {
    set slack [get_property $pin slack_max]
    if {$slack eq "" || ![string is double $slack] || abs($slack) > 1e20} {
      lappend names [get_full_name $pin]
    }
  }
  return $names
}

# RESULTS
set results [open $out/sram_slack.results w]
puts $results [join {# kind corner direction pins untimed worst_ps below_margin worst_start worst_end} \t]
foreach {direction pins option} [list to $inputs -to from $outputs -through] {
  set missing [untimed $pins]
  foreach name $missing {
    puts $results [join [list untimed $direction $name] \t]
  }
  foreach corner $corners {
    set worst [worst_paths max $corner 1 $option $pins]
    if {![llength $worst]} {
      error "no timed path $direction the SRAM pins at corner $corner"
    }
    lassign [path_fields [lindex $worst 0]] slack start end
    set below [endpoints_below max $corner $margin $option $pins]
    puts $results [join [list summary $corner $direction [llength $pins] [llength $missing] $slack $below $start $end] \t]
    puts [format "paths %s the SRAMs at %s: %d pins, %d untimed, worst %s ps, %d endpoints under %d ps" \
      $direction $corner [llength $pins] [llength $missing] $slack $below $margin]
    report_checks -path_delay max -corner $corner $option $pins -group_path_count $path_count \
      -endpoint_path_count 1 -fields {slew cap fanout} -digits 1 > $out/sram_$direction.$corner.rpt
  }
}
require_unchanged
puts $results [join [list done [elapsed]] \t]
close $results
puts "SRAM slack measured ([elapsed])"
