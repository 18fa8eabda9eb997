source flow/common.tcl
load_checkpoint 4_pdn

set_dont_use $::env(DONT_USE)
set_routing_layers -signal $signal_layers -clock $clock_layers

# PORT BUFFERS
buffer_ports -inputs -outputs -buffer_cell $port_buffer
# Inputs under case analysis are left out of buffer_ports, yet scan_en and test_mode switch in
# test, so each gets its own buffer, named after the port.
foreach port $case_inputs {
  insert_buffer -net [get_nets -of_objects [get_ports $port]] -buffer_cell $port_buffer \
    -buffer_name ${port}_buffer -net_name ${port}_buffered
}

# GLOBAL PLACEMENT
global_placement -timing_driven -density $place_density

# REPAIR
estimate_parasitics -placement
repair_design
repair_timing -setup -setup_margin $setup_margin

# DETAILED PLACEMENT
detailed_placement
optimize_mirroring
check_placement -verbose

estimate_parasitics -placement
report_stage 5_place
save_checkpoint 5_place
write_verilog $build/5_place.v
