source [file dirname [file dirname [file normalize [info script]]]]/lib/stage.tcl
open_stage global_route

# GUIDES
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $clock_min_layer-$max_routing_layer
read_guides $build_dir/route.guide

# DETAILED ROUTE
# The routed database is written at once, so that a failure in the steps below does not cost the route.
detailed_route -output_drc $build_dir/route_drc.rpt -save_guide_updates -verbose 1
save_stage route_unfilled

# ANTENNAS
check_antennas -report_file $build_dir/antenna.rpt

# FILL
filler_placement $filler_cells
global_connect
check_placement -verbose

save_stage route
