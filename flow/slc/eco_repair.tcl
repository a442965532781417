source [file dirname [file dirname [file normalize [info script]]]]/lib/stage.tcl
source $flow_dir/lib/clock_tree.tcl
source $flow_dir/lib/eco.tcl
# ROUNDS
# The first round repairs the detailed route, and the ECO stage then routes every signal net again. The trim round
# (ECO_FROM=eco) repairs that ECO route with its Vt swaps applied, and its route keeps the wires of unchanged nets.
# On run L the full ECO route moved the clock: the leaves that the first round had brought under 345 ps on its
# estimate came out up to 368.0 ps at SS on the ECO route's extraction, and hold at FF read -8.0 ps on 12 endpoints.
# The slew round (ECO_STAGE=eco_slew_repair, ECO_STEPS=slew) repairs only slew on the detailed route with its Vt
# swaps, for a route whose clock and timing need no other step, and its route keeps the wires of unchanged nets too.
set eco_from [expr {[info exists ::env(ECO_FROM)] ? $::env(ECO_FROM) : "route"}]
if {[info exists ::env(ECO_STAGE)]} {
  set eco_stage $::env(ECO_STAGE)
} elseif {$eco_from eq "route"} {
  set eco_stage eco_repair
} else {
  set eco_stage eco_trim_repair
}
set eco_prefix [string map {_repair ""} $eco_stage]
set eco_steps [expr {[info exists ::env(ECO_STEPS)] ? $::env(ECO_STEPS) : "clock delay setup slew hold"}]
proc eco_step {name} {
  return [expr {$name in $::eco_steps}]
}
open_stage $eco_from
unset_dont_use $hold_cells
if {[info exists ::env(ECO_SWAPS)]} {
  apply_vt_swaps $::env(ECO_SWAPS)
} elseif {$eco_from eq "eco"} {
  apply_vt_swaps $build_dir/eco_swaps.txt
}

# EXTRACTED PARASITICS
# The routed wires are read for both corners from the extraction's SPEF (a Vt swap keeps every wire).
source $setrc_tcl
set_wire_rc -clock -layer $clock_estimate_layer
read_spef $build_dir/$eco_from.spef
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
# to Vt swaps, sizing and pin swaps for setup, and delay cells for hold. Congestion is allowed: run L's route, with
# 216 leaf pads taken out, stopped the hold step's parasitic update and the incremental route's end with GRT-0232.
# The flag is read at each call, so both calls carry it; the detailed router of the ECO clears what overflow is left.
global_route -start_incremental -allow_congestion

# CLOCK LEAVES
# A leaf buffer whose sinks exceed the split size is halved at the median sink, and the far half gets a buffer of
# its own beside it on the same input net. Run F's 51-flop leaves in the W FIFO reached 67 ps of clock slew at TT.
if {[eco_step clock]} {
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

  # LEAF PAD OVERSHOOT
  # The clock stage pads early leaves up to its target on estimated wires, and a pad added by its second pass can
  # take more than the pass reckoned (run L: leaves up to 394.5 ps against a target of 378.8 ps). A padded leaf that
  # comes out later than the latest unpadded leaf before this step by more than the tolerance, or later than the
  # insertion trim level below, loses the pad nearest to it, for up to three passes. A pad that also drives a split
  # leaf stays. With the tolerance alone, run L kept padded leaves of line 12, which has no line pad, at 356.1 ps.
  set leaf_tolerance 5.0                 ;# ps
  set insertion_trim 345.0               ;# ps at SS, 5 ps inside the limit
  set leaves {}
  foreach inst [$block getInsts] {
    if {[regexp {^clock_(region_\d+_leaf|gated)_\d+$} [$inst getName]]} {
      lappend leaves $inst
    }
  }
  proc padded_leaves {leaves} {
    set padded {}
    set natural 0.0
    foreach leaf $leaves {
      set latest [lindex [late_arrival_range [clock_cone_sinks $leaf]] 0]
      set input_net [[$leaf findITerm A] getNet]
      if {[string match clock_skew_pad_* [[net_driver $input_net] getName]] && [$input_net getITermCount] == 2} {
        lappend padded [list $leaf $latest]
      } else {
        set natural [expr {max($natural, $latest)}]
      }
    }
    return [list $natural $padded]
  }
  set natural [lindex [padded_leaves $leaves] 0]
  set leaf_limit [expr {min($natural + $leaf_tolerance, $insertion_trim)}]
  set leaf_pads_removed 0
  for {set pass 1} {$pass <= 3} {incr pass} {
    set removed 0
    foreach entry [lindex [padded_leaves $leaves] 1] {
      lassign $entry leaf latest
      if {$latest > $leaf_limit} {
        remove_padding [$leaf findITerm A]
        incr removed
      }
    }
    sta::delays_invalid
    incr leaf_pads_removed $removed
    utl::info FLW 58 "leaf pad pass $pass: $removed pads taken out of leaves later than [format %.1f $leaf_limit] ps"
    if {$removed == 0} break
  }

  # CLOCK INSERTION
  # The clock stage pads the tap lines on estimated wires, before the SRAM clock pins are hung on the tree, so padded
  # lines can come out latest on the extracted wires (run J: three lines at 353 to 369 ps at SS). A BUFx2 pad in front
  # of a line's last repeater takes about 30 ps there, most of it in driving the repeater, and a BUFx6f about 17 ps.
  # A BUFx4 saved nothing, since its larger input slows the stage before. While the latest sink is above the trim
  # level, the pad in front of the last repeater of the latest padded line is sized up to BUFx6f, or taken out if it
  # is one. A change stands if the spread of late arrivals over all sinks stays within the skew bound or does not
  # grow. Every pad taken out moves the line's registers earlier against the port budgets, which are tied to the mean
  # clock arrival, so the smaller change comes first.
  set skew_bound 70.0                    ;# ps, 10 ps inside the limit
  set pad_sizes {BUFx2_ASAP7_75t_SL BUFx6f_ASAP7_75t_SL}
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
  proc line_ranges {line_sinks} {
    set ranges {}
    dict for {line sinks} $line_sinks {
      dict set ranges $line [late_arrival_range $sinks]
    }
    return $ranges
  }
  proc range_spread {ranges} {
    set latest [tcl::mathfunc::max {*}[lmap {line range} $ranges {lindex $range 0}]]
    set earliest [tcl::mathfunc::min {*}[lmap {line range} $ranges {lindex $range 1}]]
    return [expr {$latest - $earliest}]
  }

  set pads_resized 0
  set pads_removed 0
  set fixed_lines {}
  while {1} {
    set ranges [line_ranges $line_sinks]
    set order [lsort -real -decreasing -stride 2 -index {1 0} $ranges]
    set spread [range_spread $ranges]
    if {[lindex $order 1 0] <= $insertion_trim} break
    set changed 0
    foreach {late_line range} $order {
      set line_latest [lindex $range 0]
      if {$line_latest <= $insertion_trim} break
      if {[dict exists $fixed_lines $late_line]} continue
      set repeater_input [[lindex [dict get $line_last $late_line] 1] findITerm A]
      set pad [net_driver [$repeater_input getNet]]
      if {![string match clock_pad_* [$pad getName]]} {
        utl::info FLW 51 "line $late_line reaches [format %.1f $line_latest] ps and has no pad"
        dict set fixed_lines $late_line 1
        continue
      }
      set pad_name [$pad getName]
      set master [[$pad getMaster] getName]
      set size [lsearch $pad_sizes $master]
      if {$size >= 0 && $size < [llength $pad_sizes] - 1} {
        replace_cell $pad_name [lindex $pad_sizes [expr {$size + 1}]]
        set after [line_ranges $line_sinks]
        set new_spread [range_spread $after]
        if {$new_spread > max($skew_bound, $spread)} {
          replace_cell $pad_name $master
          utl::info FLW 51 "line $late_line keeps pad $pad_name at $master: sized up, the spread would be\
            [format %.1f $new_spread] ps"
          dict set fixed_lines $late_line 1
          continue
        }
        utl::info FLW 51 "line $late_line reaches [format %.1f $line_latest] ps: pad $pad_name sized up to\
          [lindex $pad_sizes [expr {$size + 1}]], line now [format %.1f [lindex [dict get $after $late_line] 0]] ps,\
          spread [format %.1f $new_spread] ps"
        incr pads_resized
        set changed 1
        break
      }

      # No larger size: the pad's delay is read from its pins, and the spread without it is reckoned from that.
      set pad_delay [expr {[get_property [get_pins $pad_name/Y] arrival_max_rise]
                           - [get_property [get_pins $pad_name/A] arrival_max_rise]}]
      lassign $range line_latest line_earliest
      set new_ranges [dict replace $ranges $late_line \
        [list [expr {$line_latest - $pad_delay}] [expr {$line_earliest - $pad_delay}]]]
      set new_spread [range_spread $new_ranges]
      if {$new_spread > max($skew_bound, $spread)} {
        utl::info FLW 51 "line $late_line keeps pad $pad_name: without it the spread would be [format %.1f $new_spread] ps"
        dict set fixed_lines $late_line 1
        continue
      }
      utl::info FLW 51 "line $late_line reaches [format %.1f $line_latest] ps: pad $pad_name of\
        [format %.1f $pad_delay] ps taken out, spread [format %.1f $new_spread] ps"
      remove_padding $repeater_input
      incr pads_removed
      set changed 1
      break
    }
    if {!$changed} break
  }
  utl::info FLW 52 "$pads_resized clock pads sized up, $pads_removed taken out"
}

# Delays and arrivals are computed afresh after the tree's changes and after each delay cell change. Incremental
# timing after replace_cell read -1198 ps of setup on run J, and repair_timing then found no violation.
sta::delays_invalid
utl::info FLW 55 "after the clock changes: setup [format %.1f [sta::time_sta_ui [sta::worst_slack_cmd max]]] ps,\
  hold [format %.1f [sta::time_sta_ui [sta::worst_slack_cmd min]]] ps"
report_checks -path_delay max -format full_clock_expanded -digits 1

# DELAY CELLS ON SETUP PATHS
# The earlier stages put hold delay cells in on estimated wires and on the tree as it was before the changes above,
# and some now sit on paths that miss setup (run J's route: an HB4xp67 of 106 ps at the D pin of the AXI write data
# registers, on the path from m_axi_wready). Each delay cell on a path with less setup slack than the margin is
# sized down one step, or taken out below the smallest size, as long as every hold path through it keeps the ECO's
# hold margin. The setup margin covers the nets that the ECO reroutes, whose estimates read up to 17 ps worse than
# the extraction before them on run J.
# The trim round leaves delay cells and setup as they are: with both corners loaded, the port budgets' reference
# register takes a latency that mixes them, and run L's ECO route read -24.2 ps there on AXI and demand-link inputs
# where a session with SS alone read +10.5 ps as the worst setup slack of the block.
if {[eco_step delay]} {
  set delay_setup_margin 20.0            ;# ps
  set delay_sizes {HB1xp67_ASAP7_75t_R HB2xp67_ASAP7_75t_R HB3xp67_ASAP7_75t_R HB4xp67_ASAP7_75t_R}
  if {$eco_from eq "route"} {
    lassign [size_down_delay_cells $delay_sizes $delay_setup_margin $eco_hold_margin 1] delay_cells_resized delay_cells_removed
    utl::info FLW 54 "$delay_cells_resized delay cells sized down, $delay_cells_removed taken out"
  }
}

# SETUP
# Vt swaps first, which keep every wire. The margin covers the step from this estimate to the ECO route's
# extraction, which read 14.7 ps worse on run J, and the moves are three times the setting for a start below the
# -13.7 ps of run J's route.
if {[eco_step setup]} {
  set eco_setup_margin 10.0              ;# ps
  if {$eco_from eq "route" && [sta::time_sta_ui [sta::worst_slack_cmd max]] < $eco_setup_margin} {
    repair_timing -setup -setup_margin $eco_setup_margin -sequence $eco_setup_sequence -skip_gate_cloning \
      -max_iterations [expr {3 * $eco_setup_moves}]
  }
}

# SLEW
# The routed wires of run G put 41 pins over the slew limit, behind weak drivers of long nets and on scan-enable
# leaves. Each such driver is sized up, or buffered where it is the largest of its kind, before the hold repair.
# Run J's flow extraction read 319.6 ps on the loads of one BUFx10 net where sign-off's own read 339 ps at FF, so
# the passes work to a design limit 10% inside the cells' 320 ps, which the limit is set back to after them.
# A net of more loads than the split size has its loads split by place under buffers of their own: on run M's
# route two placement buffers drove 101 and 127 loads over the limit, whose far loads read a slew that a larger
# driver does not mend (BUFx10 from LVT to SLVT took the worst from 370.9 to 360.9 ps at SS).
if {[eco_step slew]} {
  set slew_buffer BUFx4_ASAP7_75t_R
  set slew_split_buffer BUFx6f_ASAP7_75t_SL
  set slew_split_loads 32
  set ::slew_buffer_index 0
  set ::slew_buffered {}
  set_max_transition [expr {$slew_limit * 0.9}] [current_design]
  for {set pass 1} {$pass <= 3} {incr pass} {
    set changed_drivers [upsize_slew_drivers $slew_buffer ${eco_prefix}_slew $slew_split_buffer $slew_split_loads]
    utl::info FLW 50 "slew pass $pass: $changed_drivers drivers sized up or buffered, [sta::max_slew_violation_count] pins over"
    if {$changed_drivers == 0} break
  }
  set_max_transition $slew_limit [current_design]
}

# HOLD
# On run G's route, repair_timing -hold resized 53 cells and took the worst endpoint from -22.4 to -31.0 ps
# (RSZ-0064). Delay cells therefore go straight in front of the failing pins that have setup slack to spare, in the
# functional mode and then on the scan inputs and shift paths.
if {[eco_step hold]} {
  set hold_cell_index 0
  foreach mode {func shift} {
    if {$mode eq "shift"} {
      open_scan_paths
    }
    for {set pass 1} {$pass <= $eco_hold_passes} {incr pass} {
      set added [add_hold_cells $eco_hold_cell $eco_hold_margin $eco_hold_setup_reserve ${eco_prefix}_hold]
      utl::info FLW 47 "$mode hold pass $pass: $added delay cells, hold [format %.1f [sta::time_sta_ui [sta::worst_slack_cmd min]]] ps"
      if {$added == 0} break
    }
  }
  read_constraints
}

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
global_route -end_incremental -allow_congestion -congestion_report_file $build_dir/congestion_$eco_stage.rpt
set guides_after [net_guides $block]
set kept 0
set handle [open $build_dir/$eco_stage.guide w]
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

save_stage $eco_stage
report_stage $eco_stage
