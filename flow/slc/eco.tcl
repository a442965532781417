source [file dirname [file dirname [file normalize [info script]]]]/lib/stage.tcl
open_stage eco_repair

# DETAILED ROUTE
# Only the nets that the repair stage left without wires are routed, within their new guides.
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $clock_min_layer-$max_routing_layer
read_guides $build_dir/eco.guide
detailed_route -output_drc $build_dir/eco_drc.rpt -save_guide_updates -verbose 1
save_stage eco_unfilled

# ANTENNAS
check_antennas -report_file $build_dir/eco_antenna.rpt

# FILL
filler_placement $filler_cells
global_connect
check_placement -verbose
save_stage eco
