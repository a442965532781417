source [file dirname [file dirname [file normalize [info script]]]]/lib/stage.tcl
source $flow_dir/slc/scan.tcl
open_stage clock
unset_dont_use $hold_cells
set ::env(MIN_ROUTING_LAYER) $min_routing_layer
set ::env(MAX_ROUTING_LAYER) $max_routing_layer
set ::env(MIN_CLK_ROUTING_LAYER) $clock_min_layer
source $platform_dir/fastroute.tcl
source $setrc_tcl
set_wire_rc -clock -layer M5

# LAYER ADJUSTMENTS
# Over the staging columns M6 is the only horizontal layer left, so east-west traffic from the AXI pins overflowed
# it by one or two tracks a cell at the platform's 25% derating. It is derated less than the other layers.
set_global_routing_layer_adjustment M6 $m6_adjustment

# SCAN INPUT BUFFERS
buffer_scan_inputs $scan_input_buffer
detailed_placement

# GLOBAL ROUTE
# M8 and M9 carry the supply mesh only, so signals and clocks end at M7.
global_route -congestion_iterations 100 -congestion_report_file $build_dir/congestion.rpt -verbose
estimate_parasitics -global_routing
report_stage global_route_first

# REPAIR ON ROUTED PARASITICS
global_route -start_incremental
repair_design
# Sizing and pin swaps only, in a bounded number of moves. The full move set spent over 25 minutes in its first pass
# on the built tree, held by clock-gate enable paths that only the RTL can shorten.
repair_timing -setup -setup_margin $setup_margin -sequence "sizeup,swap" -skip_last_gasp -skip_gate_cloning \
  -repair_tns $repair_tns_percent -max_iterations $setup_repair_moves
if {[catch {repair_timing -hold -hold_margin $hold_margin -max_buffer_percent $hold_buffer_percent} message]} {
  utl::warn FLW 32 "hold repair stopped: $message"
}

# SCAN PATHS
# Slew on the scan-enable trees, and hold on the scan inputs and the shift paths between flops.
open_scan_paths
repair_design
if {[catch {repair_timing -hold -hold_margin $hold_margin -max_buffer_percent $hold_buffer_percent} message]} {
  utl::warn FLW 33 "scan hold repair stopped: $message"
}
read_constraints
detailed_placement
check_placement -verbose
global_route -end_incremental -congestion_report_file $build_dir/congestion_repair.rpt

# ANTENNAS
check_antennas -report_file $build_dir/antenna_global.rpt

estimate_parasitics -global_routing
write_guides $build_dir/route.guide
save_stage global_route
report_stage global_route
