source [file dirname [file dirname [file normalize [info script]]]]/lib/stage.tcl
source $flow_dir/lib/clock_tree.tcl
source $flow_dir/lib/eco.tcl
open_stage route
unset_dont_use $hold_cells

# EXTRACTED PARASITICS
# The routed wires are read for both corners from the extraction stage's SPEF.
source $setrc_tcl
set_wire_rc -clock -layer M5
read_spef $build_dir/route.spef
set setup_before [sta::time_sta_ui [sta::worst_slack_cmd max]]
set hold_before [sta::time_sta_ui [sta::worst_slack_cmd min]]
utl::info FLW 41 "routed: setup [format %.1f $setup_before] ps, hold [format %.1f $hold_before] ps"

# SNAPSHOT
set block [ord::get_db_block]
remove_fillers
set pins_before [net_pins $block]
set places_before [cell_places $block $vt_tags]
set guides_before [net_guides $block]
set ::env(MIN_ROUTING_LAYER) $min_routing_layer
set ::env(MAX_ROUTING_LAYER) $max_routing_layer
set ::env(MIN_CLK_ROUTING_LAYER) $clock_min_layer
source $platform_dir/fastroute.tcl
set_global_routing_layer_adjustment M6 $m6_adjustment

# REPAIR MOVES
# In an incremental global route, repair estimates a changed net from its global route, and any move that needs
# the routes of a net changed earlier in the session stops (RSZ-0074): buffering, and repair_design on new delay
# cells. Without the incremental route a pin swap crashes in the router's net bookkeeping. The ECO therefore keeps
# to Vt swaps, sizing and pin swaps for setup, and delay cells for hold.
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

# SETUP
# Vt swaps first, which keep every wire.
if {$setup_before < 0} {
  repair_timing -setup -setup_margin 0 -sequence $eco_setup_sequence -skip_gate_cloning \
    -max_iterations $eco_setup_moves
}

# SLEW
# The routed wires of run G put 41 pins over the slew limit, behind weak drivers of long nets and on scan-enable
# leaves. Each such driver is sized up, or buffered where it is the largest of its kind, before the hold repair.
set slew_buffer BUFx4_ASAP7_75t_R
set ::slew_buffer_index 0
set ::slew_buffered {}
for {set pass 1} {$pass <= 3} {incr pass} {
  set changed_drivers [upsize_slew_drivers $slew_buffer eco_slew]
  utl::info FLW 50 "slew pass $pass: $changed_drivers drivers sized up or buffered, [sta::max_slew_violation_count] pins over"
  if {$changed_drivers == 0} break
}

# HOLD
# On run G's route, repair_timing -hold resized 53 cells and took the worst endpoint from -22.4 to -31.0 ps
# (RSZ-0064). Delay cells therefore go straight in front of the failing pins that have setup slack to spare, in the
# functional mode and then on the scan inputs and shift paths.
set hold_cell_index 0
foreach mode {func shift} {
  if {$mode eq "shift"} {
    open_scan_paths
  }
  for {set pass 1} {$pass <= $eco_hold_passes} {incr pass} {
    set added [add_hold_cells $eco_hold_cell $eco_hold_margin $eco_hold_setup_reserve eco_hold]
    utl::info FLW 47 "$mode hold pass $pass: $added delay cells, hold [format %.1f [sta::time_sta_ui [sta::worst_slack_cmd min]]] ps"
    if {$added == 0} break
  }
}
read_constraints

# LEGALIZATION
# Cells that the repair left in place with their footprint are locked, so that only new and resized cells move.
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[$inst getPlacementStatus] ne "PLACED" || ![dict exists $places_before $name]} continue
  if {[dict get $places_before $name] eq [cell_place $inst $vt_tags]} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
if {[catch {detailed_placement} message]} {
  utl::warn FLW 46 "legalization with the unchanged cells locked failed, so every cell may move: $message"
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  set locked {}
  detailed_placement
}
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

# CHANGED NETS
# A net loses its wires when its pins changed (new buffers, pin swaps, moved clock sinks) or when one of its cells is
# new, moved or resized, and so do the nets of cells beside such a cell in its row, whose pin access may change.
set places_after [cell_places $block $vt_tags]
set moved {}
dict for {name place} $places_after {
  if {![dict exists $places_before $name] || [dict get $places_before $name] ne $place} {
    lappend moved $name
  }
}
set neighbours [row_neighbours $block $moved [expr {round($eco_neighbour_gap * [$block getDbUnitsPerMicron])}]]
set changed {}
foreach name [concat $moved $neighbours] {
  foreach iterm [[$block findInst $name] getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      dict set changed [$net getName] 1
    }
  }
}
dict for {name pins} [net_pins $block] {
  if {![dict exists $pins_before $name] || [dict get $pins_before $name] ne $pins} {
    dict set changed $name 1
  }
}
foreach name [dict keys $changed] {
  set net [$block findNet $name]
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
utl::info FLW 40 "rerouting [dict size $changed] nets: [llength $moved] cells new, moved or resized, [llength $neighbours] beside them"

# GUIDES
# The incremental global route gives the changed nets their guides. Every net that keeps its wires keeps the guides
# that the detailed router left with it, because the router drops wires that lie outside their guides.
global_route -end_incremental -congestion_report_file $build_dir/congestion_eco.rpt
set guides_after [net_guides $block]
set kept 0
set handle [open $build_dir/eco.guide w]
dict for {name lines} $guides_after {
  if {![dict exists $changed $name] && [dict exists $guides_before $name]} {
    if {[dict get $guides_before $name] ne $lines} {
      incr kept
    }
    set lines [dict get $guides_before $name]
  }
  if {![llength $lines]} continue
  puts $handle $name
  puts $handle "("
  puts $handle [join $lines \n]
  puts $handle ")"
}
close $handle
utl::info FLW 45 "guides of $kept unchanged nets restored after the incremental global route"

save_stage eco_repair
report_stage eco_repair
