source [file dirname [file dirname [file normalize [info script]]]]/lib/stage.tcl
# EXTRACT_FROM names the routed stage (route, or eco_slew for the slew round's route).
set extract_from [expr {[info exists ::env(EXTRACT_FROM)] ? $::env(EXTRACT_FROM) : "route"}]
open_stage $extract_from

# ROUTED PARASITICS
# The ECO repair reads these wires. Extraction drops the router's patches from the database in memory, so it runs
# in a session that saves none.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $build_dir/$extract_from.spef
read_spef $build_dir/$extract_from.spef
report_stage $extract_from
