source [file dirname [file dirname [file normalize [info script]]]]/lib/stage.tcl
open_stage route

# ROUTED PARASITICS
# The ECO repair reads these wires. Extraction drops the router's patches from the database in memory, so it runs
# in a session that saves none.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $build_dir/route.spef
read_spef $build_dir/route.spef
report_stage route
