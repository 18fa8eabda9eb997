source flow/common.tcl
load_checkpoint 4_pdn

set_dont_use $::env(DONT_USE)
set_routing_layers -signal $signal_layers -clock $clock_layers

# PORT BUFFERS
# Scan ports are still open or tied, so buffer_ports leaves them out. They get their buffers
# when the chains are stitched.
buffer_ports -inputs -buffer_cell $port_buffer
buffer_ports -outputs -buffer_cell $output_buffer
# Inputs under case analysis are left out of buffer_ports, yet switch in test, so each gets
# its own buffer, named after the port.
foreach port $case_inputs {
  insert_buffer -net [get_nets -of_objects [get_ports $port]] -buffer_cell $port_buffer \
    -buffer_name ${port}_buffer -net_name ${port}_buffered
}

# GLOBAL PLACEMENT
global_placement -timing_driven -density $place_density

save_checkpoint 5_1_global
