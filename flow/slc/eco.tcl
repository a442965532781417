source [file dirname [file dirname [file normalize [info script]]]]/lib/stage.tcl
open_stage route
unset_dont_use $hold_cells
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $clock_min_layer-$max_routing_layer

# EXTRACTED PARASITICS
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
set block [ord::get_db_block]
set before {}
foreach inst [$block getInsts] {
  dict set before [$inst getName] [$inst getLocation]
}

# HOLD REPAIR
remove_fillers
global_route -start_incremental
repair_timing -hold -hold_margin $eco_hold_margin -max_buffer_percent $hold_buffer_percent
detailed_placement

# REROUTE CHANGED NETS
# Every net of a new or moved cell loses its wires, so that the router connects it again.
set changed {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name] && [dict get $before $name] eq [$inst getLocation]} continue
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
