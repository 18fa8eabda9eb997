source flow/common.tcl

read_libraries
read_verilog $build/1_synth.v
link_design $level
read_sdc $::env(SDC)

# OUTLINE, MACROS, PINS AND KEEP-OUTS
source flow/$level/floorplan.tcl

# TAPS
tapcell -distance $tap_distance -tapcell_master $tap_cell -endcap_master $tap_cell \
  -halo_width_x $macro_halo -halo_width_y $macro_halo

report_design_area
save_checkpoint 2_floorplan
