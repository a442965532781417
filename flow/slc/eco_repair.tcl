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

# CLOCK INSERTION
# The clock stage pads the tap lines on estimated wires. On run G's extracted wires the padded lines came out up to
# 7 ps later than the latest line without a pad, and the latest sink reached 351.0 ps at SS against 350 ps. While the
# latest line is above the trim level and has a pad in front of its last repeater, that pad is taken out, as long as
# the spread of late arrivals over all sinks, reckoned with the pad's own delay, stays within the skew bound.
set insertion_trim 345.0               ;# ps at SS, 5 ps inside the limit
set skew_bound 70.0                    ;# ps, 10 ps inside the limit
set line_last {}
foreach inst [$block getInsts] {
  if {![regexp {^clock_line_(\d+)_(\d+)$} [$inst getName] -> line stage]} continue
  if {![dict exists $line_last $line] || $stage > [lindex [dict get $line_last $line] 0]} {
    dict set line_last $line [list $stage $inst]
  }
}
set line_sinks {}
dict for {line entry} $line_last {
  dict set line_sinks $line [clock_cone_sinks [lindex $entry 1]]
}
set pads_removed 0
while {1} {
  set ranges {}
  dict for {line sinks} $line_sinks {
    dict set ranges $line [late_arrival_range $sinks]
  }
  set late_line ""
  dict for {line range} $ranges {
    if {$late_line eq "" || [lindex $range 0] > [lindex [dict get $ranges $late_line] 0]} {
      set late_line $line
    }
  }
  lassign [dict get $ranges $late_line] line_latest line_earliest
  if {$line_latest <= $insertion_trim} break
  set repeater_input [[lindex [dict get $line_last $late_line] 1] findITerm A]
  set pad [net_driver [$repeater_input getNet]]
  if {![string match clock_pad_* [$pad getName]]} {
    utl::info FLW 51 "line $late_line reaches [format %.1f $line_latest] ps and has no pad"
    break
  }
  set pad_delay [expr {[get_property [get_pins [$pad getName]/Y] arrival_max_rise]
                       - [get_property [get_pins [$pad getName]/A] arrival_max_rise]}]
  set others_latest [expr {$line_latest - $pad_delay}]
  set others_earliest [expr {$line_earliest - $pad_delay}]
  dict for {line range} $ranges {
    if {$line == $late_line} continue
    set others_latest [expr {max($others_latest, [lindex $range 0])}]
    set others_earliest [expr {min($others_earliest, [lindex $range 1])}]
  }
  if {$others_latest - $others_earliest > $skew_bound} {
    utl::info FLW 51 "line $late_line keeps its pad: without it the spread would be\
      [format %.1f [expr {$others_latest - $others_earliest}]] ps"
    break
  }
  utl::info FLW 51 "line $late_line reaches [format %.1f $line_latest] ps: pad [$pad getName] of\
    [format %.1f $pad_delay] ps taken out"
  remove_padding $repeater_input
  incr pads_removed
}
utl::info FLW 52 "$pads_removed clock pads taken out"

# SETUP
# Vt swaps first, which keep every wire.
if {[sta::time_sta_ui [sta::worst_slack_cmd max]] < 0} {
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
