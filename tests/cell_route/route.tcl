set out $::env(CELL_ROUTE_DIR)
set_thread_count $::env(THREADS)
foreach lef $::env(LEF_FILES) {
  read_lef $lef
}
foreach lib $::env(LIB_FILES) {
  read_liberty $lib
}
read_verilog $out/cell_route.v
link_design cell_route

# FLOORPLAN AND GRID
# Rows, taps and grid as the partition has them
initialize_floorplan -site asap7sc7p5t -utilization $::env(CELL_ROUTE_UTILIZATION) -aspect_ratio 1 -core_space 1.08
source $::env(PLATFORM_DIR)/openRoad/make_tracks.tcl
tapcell -distance 25 -tapcell_master TAPCELL_ASAP7_75t_R -endcap_master TAPCELL_ASAP7_75t_R
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS
define_pdn_grid -name core -voltage_domains CORE -pins M6
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 2.7 -offset 0.513
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
pdngen

# PLACE AND ROUTE
place_pins -hor_layers M4 -ver_layers M5
set_routing_layers -signal M2-M6
global_placement -density [expr {$::env(CELL_ROUTE_UTILIZATION) / 100.0 + 0.08}]
detailed_placement
check_placement
global_route -allow_congestion
detailed_route -output_drc $out/route.drc.rpt -verbose 1
write_def $out/cell_route.def
