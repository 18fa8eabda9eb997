source flow/common.tcl

# One session for each corner, so that a view carries only its own corner's delays.
set corner $::env(CORNER)
read_libraries
read_db $build/5_place.odb
read_sdc constraints/$level.views.sdc
source $platform/setRC.tcl
estimate_parasitics -placement

write_timing_model -library_name ${level}_$corner $build/${level}_$corner.lib
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $build/$level.lef
}
