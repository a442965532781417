source [file dirname [file dirname [file normalize [info script]]]]/lib/stage.tcl
open_stage global_place
set ::env(MIN_ROUTING_LAYER) $min_routing_layer
set ::env(MAX_ROUTING_LAYER) $max_routing_layer
set ::env(MIN_CLK_ROUTING_LAYER) $clock_min_layer
source $platform_dir/fastroute.tcl

# ELECTRICAL REPAIR
repair_tie_fanout -separation 1 [lindex $tie_low 0]/[lindex $tie_low 1]
repair_tie_fanout -separation 1 [lindex $tie_high 0]/[lindex $tie_high 1]
set_parasitics_model
repair_design

# LEGAL PLACEMENT
detailed_placement
optimize_mirroring

# SETUP REPAIR
estimate_parasitics -placement
repair_timing -setup -setup_margin $setup_margin -sequence "unbuffer,sizeup,swap,buffer,vt_swap"
detailed_placement
check_placement -verbose

estimate_parasitics -placement
save_stage place
report_stage place
