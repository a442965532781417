source [file dirname [file dirname [file normalize [info script]]]]/lib/stage.tcl
source $flow_dir/lib/eco.tcl
open_stage $::env(FINAL_FROM)

# VT SWAPS
# The swap stage chose them on the extraction of the routed stage that the views come from (the detailed route or
# the ECO route). A swap keeps the cell's footprint and every wire. The trim round applied them before its repair.
if {$::env(FINAL_FROM) in {route eco eco_slew}} {
  apply_vt_swaps $build_dir/$::env(FINAL_FROM)_swaps.txt
}

# VIEWS
# The DEF and netlist are written before extraction, because extraction drops the router's patches.
save_stage final
write_def $build_dir/final.def
write_verilog $build_dir/final.v
write_verilog -include_pwr_gnd $build_dir/final_power.v

# TIMING ON EXTRACTED WIRES
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $build_dir/final.spef
read_spef $build_dir/final.spef
report_stage final
report_clock_skew -setup >> $build_dir/final.rpt
report_clock_skew -hold >> $build_dir/final.rpt
