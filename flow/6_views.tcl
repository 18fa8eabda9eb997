set ::clock_tree_built 1
source flow/common.tcl

# One session for each corner, so that a view carries only its own corner's delays. The
# constraints have no driving cell, which the model would count into every arc.
set corner $::env(CORNER)
read_libraries
read_db $build/6_final.odb
read_sdc constraints/$level.views.sdc
set_propagated_clock [all_clocks]
source $platform/setRC.tcl
read_spef $build/6_final.spef

write_timing_model -library_name ${level}_$corner $build/${level}_$corner.lib
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $build/$level.lef
}
