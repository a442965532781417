source [file dirname [file dirname [file normalize [info script]]]]/lib/stage.tcl
open_stage route
unset_dont_use $hold_cells
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $clock_min_layer-$max_routing_layer

# EXTRACTED PARASITICS
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
set setup_before [sta::time_sta_ui [sta::worst_slack_cmd max]]
set hold_before [sta::time_sta_ui [sta::worst_slack_cmd min]]
utl::info FLW 41 "routed: setup [format %.1f $setup_before] ps, hold [format %.1f $hold_before] ps"

set block [ord::get_db_block]
set before {}
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [$inst getLocation] [[$inst getMaster] getName]]
}
remove_fillers
global_route -start_incremental

# FUNCTIONAL REPAIR
# Setup is mended by sizing and pin swaps only, so that no new net is made on the critical paths, and hold by
# delay cells.
if {$setup_before < 0} {
  repair_timing -setup -setup_margin 0 -sequence "sizeup,swap" -skip_last_gasp -skip_gate_cloning \
    -max_iterations $setup_repair_moves
}
if {[catch {repair_timing -hold -hold_margin $eco_hold_margin -max_buffer_percent $hold_buffer_percent} message]} {
  utl::warn FLW 42 "hold repair stopped: $message"
}

# SCAN PATHS
# Slew on the scan-enable trees, and hold on the scan inputs and the shift paths between flops.
open_scan_paths
repair_design
if {[catch {repair_timing -hold -hold_margin $eco_hold_margin -max_buffer_percent $hold_buffer_percent} message]} {
  utl::warn FLW 43 "scan hold repair stopped: $message"
}
read_constraints
detailed_placement

# REROUTE CHANGED NETS
# Every net of a new, moved or resized cell loses its wires, so that the router connects it again.
set changed {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name]
      && [dict get $before $name] eq [list [$inst getLocation] [[$inst getMaster] getName]]} continue
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      dict set changed [$net getName] $net
    }
  }
}
foreach net [dict values $changed] {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
utl::info FLW 40 "rerouting [dict size $changed] nets"
global_route -end_incremental
detailed_route -output_drc $build_dir/eco_drc.rpt -verbose 1

# FILL
filler_placement $filler_cells
global_connect
check_placement -verbose
save_stage eco
