source [file dirname [file dirname [file normalize [info script]]]]/lib/stage.tcl
source $flow_dir/lib/clock_tree.tcl
open_stage route
unset_dont_use $hold_cells
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $clock_min_layer-$max_routing_layer

# EXTRACTED PARASITICS
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
# Extraction alone annotates one corner: written out and read back, the wires serve the slow and the fast corner
# alike, as in the final views. Without it the routed database of run F read +38.2 ps of setup for -100.7 ps.
write_spef $build_dir/eco_routed.spef
read_spef $build_dir/eco_routed.spef
# Repair estimates the wires of the nets that it changes from the layer RC.
source $setrc_tcl
set_wire_rc -clock -layer M5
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

# CLOCK LEAVES
# A leaf buffer whose sinks exceed the split size is halved at the median sink, and the far half gets a buffer of
# its own beside it on the same input net. Run F's 51-flop leaves in the W FIFO reached 67 ps of clock slew at TT.
set clock_leaf_count 0
foreach net [$block getNets] {
  if {![string match clock_*leaf*_net [$net getName]]} continue
  set sinks [clock_loads $net]
  if {[llength $sinks] <= $clock_leaf_split} continue
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    }
  }
  set source_net [[$driver findITerm A] getNet]
  lassign [bisect_sinks $sinks] near far
  lassign [sink_center $far] x y
  set name [string range [$net getName] 0 end-4]_split
  move_sinks $far [add_clock_buffer [[$driver getMaster] getName] $name $x $y $source_net]
  incr clock_leaf_count
}
utl::info FLW 44 "split $clock_leaf_count clock leaves of over $clock_leaf_split sinks"

# FUNCTIONAL REPAIR
# Setup is mended by Vt swaps, sizing, pin swaps and buffering (every new or changed net is routed again below),
# and hold by delay cells.
if {$setup_before < 0} {
  repair_timing -setup -setup_margin 0 -sequence "unbuffer,vt_swap,sizeup,swap,buffer" -skip_gate_cloning \
    -max_iterations $eco_setup_moves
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

# Routed from its old wires, run F's ECO lost connectivity on 10,598 nets in the router's first pass
# (checkConnectivity break), most of them untouched. Every signal wire is taken out, and the router works from the
# updated guides.
foreach net [$block getNets] {
  if {![$net isSpecial] && [$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
detailed_route -output_drc $build_dir/eco_drc.rpt -verbose 1

# FILL
filler_placement $filler_cells
global_connect
check_placement -verbose
save_stage eco
