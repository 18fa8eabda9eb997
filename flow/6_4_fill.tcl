set ::clock_tree_built 1
source flow/common.tcl
load_checkpoint 6_3_route

# FILL
# Fill cells carry only the rails, so they go in behind the router. Decap cells would add
# metal that could break spacing to the wires.
filler_placement $fill_cells
global_connect
check_placement -verbose

save_checkpoint 6_4_fill
