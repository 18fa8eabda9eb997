set ::clock_tree_built 1
source flow/common.tcl

# MODE CONSTRAINTS
# With VIEW_MODE given, the session writes that mode's constraints as the chip reads them,
# with the port budgets resolved against this layout and the clocks propagated.
if {[info exists ::env(VIEW_MODE)]} {
  set mode $::env(VIEW_MODE)
  read_libraries {slow fast}
  read_db $build/6_final.odb
  source $platform/setRC.tcl
  foreach corner {slow fast} {
    read_spef -corner $corner $build/6_final.spef
  }
  read_sdc constraints/$level.$mode.sdc
  set_propagated_clock [all_clocks]
  write_sdc $build/$level.$mode.sdc
  exit
}

# One session for each corner, so that a view carries only its own corner's delays. The
# constraints have no driving cell, which the model would count into every arc.
set corner $::env(CORNER)
read_libraries
read_db $build/6_final.odb
read_sdc constraints/$level.views.sdc
set_propagated_clock [all_clocks]
source $platform/setRC.tcl
read_spef $build/6_final.spef

# The level above derates the view's delay arcs as it derates its own cells, but not its setup
# and hold arcs. Those are taken from a second model written with the derates inside, so
# that the paths across the edge see them as flat timing does.
write_timing_model -library_name ${level}_$corner $build/${level}_$corner.delays.lib
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay
write_timing_model -library_name ${level}_$corner $build/${level}_$corner.checks.lib
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $build/$level.lef.raw
}
