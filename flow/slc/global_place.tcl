source [file dirname [file dirname [file normalize [info script]]]]/lib/stage.tcl
source $flow_dir/slc/scan.tcl
open_stage pdn
set_parasitics_model
set ::env(MIN_ROUTING_LAYER) $min_routing_layer
set ::env(MAX_ROUTING_LAYER) $max_routing_layer
set ::env(MIN_CLK_ROUTING_LAYER) $clock_min_layer
source $platform_dir/fastroute.tcl

# PORT BUFFERS
buffer_ports

# PINS AFTER A FIRST PLACEMENT
global_placement -skip_io -density $place_density
source $flow_dir/slc/pins.tcl

# TIMING-DRIVEN PLACEMENT
global_placement -timing_driven -routability_driven -density $place_density

# SCAN CHAINS
stitch_scan_chains
check_constraints

save_stage global_place
estimate_parasitics -placement
report_stage global_place
