source [file dirname [file dirname [file normalize [info script]]]]/lib/stage.tcl
source $flow_dir/lib/macro_rules.tcl
open_stage place
set ::env(MIN_ROUTING_LAYER) $min_routing_layer
set ::env(MAX_ROUTING_LAYER) $max_routing_layer
set ::env(MIN_CLK_ROUTING_LAYER) $clock_min_layer
source $platform_dir/fastroute.tcl

# SRAM CLOCK PINS
# The tree is built over the flops, whose regions and clusters an SRAM clock pin would stretch. The pins come off
# the net for the build and get a buffer of their own on the tree afterwards.
set block [ord::get_db_block]
set sram_clocks {}
foreach inst [macro_insts] {
  set pin [$inst findITerm clk]
  lappend sram_clocks [list $pin [$pin getNet]]
  $pin disconnect
}

# ROOT AT THE PIN
# The lines start at a buffer beside the pin. The port's driver, a BUFx4 in the constraints, took 34 ps with seven
# line drivers on it and takes 6.5 ps with this buffer alone.
set clock_pin [lindex [[$block findBTerm clk] getBPins] 0]
set pin_box [$clock_pin getBBox]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set root_x [expr {[$pin_box xMax] / double($dbu) + 3.0}]
set root_y [expr {([$pin_box yMin] + [$pin_box yMax]) / (2.0 * $dbu)}]
insert_buffer -net clk -buffer_cell $clock_port_buffer -location [list $root_x $root_y] \
  -buffer_name clk_port_buffer -net_name clk_root

# SCAN ENABLE TREES
# scan_en drives every scan flop. Case analysis holds it and scan_mode at 0 in the functional constraints, so
# repair_design passed over their loads (13,579 on scan_en) at placement. The loads are split into square bins,
# each bin gets a buffer, and the bin buffers are grouped again under a few drivers. A design-wide fanout limit was
# tried instead, and its repair put chains of BUFx2 on the critical nets.
proc bin_loads {pins bin_um} {
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  set bins {}
  foreach pin $pins {
    lassign [[$pin getInst] getLocation] x y
    dict lappend bins [expr {int($x / ($bin_um * $dbu))}],[expr {int($y / ($bin_um * $dbu))}] $pin
  }
  return $bins
}

proc buffer_bins {bins cell prefix} {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster $cell]
  set inputs {}
  set index 0
  dict for {key pins} $bins {
    set sum_x 0
    set sum_y 0
    foreach pin $pins {
      lassign [[$pin getInst] getLocation] x y
      incr sum_x $x
      incr sum_y $y
    }
    set source [[lindex $pins 0] getNet]
    set buffer [odb::dbInst_create $block $master ${prefix}_$index]
    set net [odb::dbNet_create $block ${prefix}_net_$index]
    foreach pin $pins {
      $pin disconnect
      $pin connect $net
    }
    [$buffer findITerm A] connect $source
    [$buffer findITerm Y] connect $net
    $buffer setLocation [expr {$sum_x / [llength $pins]}] [expr {$sum_y / [llength $pins]}]
    $buffer setPlacementStatus PLACED
    lappend inputs [$buffer findITerm A]
    incr index
  }
  return $inputs
}

foreach port {scan_en scan_mode} {
  set net [[$block findBTerm $port] getNet]
  if {$net eq "NULL"} continue
  set loads [$net getITerms]
  set leaf_inputs [buffer_bins [bin_loads $loads $scan_enable_bin] $scan_enable_leaf ${port}_leaf]
  set trunk_inputs [buffer_bins [bin_loads $leaf_inputs [expr {4 * $scan_enable_bin}]] $scan_enable_trunk ${port}_trunk]
  buffer_bins [bin_loads $trunk_inputs [expr {16 * $scan_enable_bin}]] $scan_enable_trunk ${port}_root
}

# CLOCK SINKS
source $flow_dir/lib/clock_tree.tcl
set port_buffer [[lindex [[[$block findBTerm clk] getNet] getITerms] 0] getInst]
set root_net [[$port_buffer findITerm Y] getNet]
set registers {}
set gates {}
foreach sink [clock_loads $root_net] {
  if {[string match ICG* [[[[lindex $sink 0] getInst] getMaster] getName]]} {
    lappend gates $sink
  } else {
    lappend registers $sink
  }
}
set x_list [lsort -integer [lmap sink $registers {lindex $sink 1}]]
set y_list [lsort -integer [lmap sink $registers {lindex $sink 2}]]
set tree_box [list [lindex $x_list 0] [lindex $y_list 0] [lindex $x_list end] [lindex $y_list end]]

# TAP LINES
# The flops' box is halved down to the tap depth, and each region gets a line of its own from the pin buffer to its
# centre, where the line's last repeater drives a short H-tree. Every line is laid out as long as the longest, so
# that all have the same wire and repeaters at every corner. A single trunk into the middle of the core, under a
# full H-tree, put five branching levels on the path of the farthest flops and missed the insertion limit by 80 ps.
set ::clock_tree_nets {}
set ::clock_leaf_count 0
set buffer_box [$port_buffer getBBox]
set line_x [$buffer_box xMax]
set line_y [$buffer_box yMin]
set leaf [list $clock_leaf_buffer $clock_leaf_size $clock_leaf_depth]
set regions {}
set line_ends {}
set taps {}
foreach region [split_regions $registers $tree_box $clock_tap_depth] {
  lassign $region box sinks
  lassign $box x1 y1 x2 y2
  lappend taps [list [expr {($x1 + $x2) / 2}] [expr {($y1 + $y2) / 2}] $sinks $box]
}
foreach group [split_sinks $gates [leaf_depth [llength $gates] $clock_gates_per_tap]] {
  lassign [sink_center $group] x y
  lappend taps [list $x $y $group {}]  ;# a gate group has no box
}
set line_length 0
foreach tap $taps {
  lassign $tap x y
  set line_length [expr {max($line_length, abs($x - $line_x) + abs($y - $line_y))}]
}
foreach tap $taps {
  lassign $tap x y sinks box
  set index [llength $line_ends]
  set path [matched_path $line_x $line_y $x $y $line_length $tree_box]
  set line_end [add_line $clock_line_driver $clock_line_cell $clock_line_spacing $path $root_net clock_line_$index]
  lappend line_ends $line_end
  if {$box ne ""} {
    grow_h_tree $sinks $box $clock_tap_depth $clock_levels $leaf $line_end clock_region_$index
    lappend regions $sinks
    continue
  }

  # The last repeater of a clock gate group's line drives the gates, and each gate drives leaf buffers of its own,
  # so that its flops sit behind as many stages as the free ones. The gates are upsized, because the synthesized
  # ICGx1 gave a 360 ps slew into its leaf buffers.
  set gated_flops {}
  foreach gate $sinks {
    set gate_inst [[lindex $gate 0] getInst]
    $gate_inst swapMaster [[ord::get_db] findMaster $clock_gate_cell]
    set gated_net [[$gate_inst findITerm GCLK] getNet]
    set gated [clock_loads $gated_net]
    lappend gated_flops {*}$gated
    move_sinks [list $gate] $line_end
    add_leaf_buffers $gated $gated_net $clock_gated_leaf $clock_leaf_size $clock_leaf_depth clock_gated
  }
  lappend regions $gated_flops
}
set tree_nets $::clock_tree_nets

# LINE ROUTING
# The lines, with the H-tree at the end of each, and the nets out of the regions' BUFx24 get twice the spacing.
# Twice the width as well left about 900 rect-only markers on M4 and M5 that the detailed router never cleared,
# since every layer from M2 up takes rectangles only and the widened wires meet their vias in notches.
create_ndr -name clock_line -spacing *2
set line_rule [$block findNonDefaultRule clock_line]
foreach net [$block getNets] {
  if {[string match clock_line_* [$net getName]] || [regexp {^clock_region_\d+_\d+_\d+_net$} [$net getName]]} {
    $net setNonDefaultRule $line_rule
  }
}

# TAP TIMING
# The regions are timed on the tree as it stands, so the clocks are propagated here. The constraints are read
# again once the tree is done.
set_parasitics_model
set_propagated_clock [all_clocks]

# TAP PADDING
# The regions' latest flops are brought within one pad buffer's delay of the latest before padding, or of the pad
# ceiling where that is earlier, by buffers in front of the last repeater of each line. Each pass measures the delay
# that the buffers of the pass before added, and takes a buffer out where a region has come out later than the
# target by more than half of it. Run L padded to its latest region, 378.8 ps on the estimate, and its padded leaves
# came out at up to 374.7 ps on the route's extraction, over the 350 ps limit.
set latest [latest_arrivals $regions]
set target [expr {min([tcl::mathfunc::max {*}$latest], $clock_pad_ceiling)}]
utl::info FLW 34 "tap padding: regions' latest flops [format %.1f [tcl::mathfunc::min {*}$latest]] to\
  [format %.1f [tcl::mathfunc::max {*}$latest]] ps before padding, target [format %.1f $target] ps"
set pad_delay $clock_pad_delay
for {set pass 0} {$pass < $clock_pad_passes} {incr pass} {
  set changed 0
  set counts {}
  foreach line_end $line_ends region_latest $latest {
    set index [lsearch $line_ends $line_end]
    set last_input [[net_driver $line_end] findITerm A]
    set count [expr {int(($target - $region_latest) / $pad_delay)}]
    if {$count > 0} {
      add_padding $last_input $clock_pad_cell $count clock_pad_${index}_$pass
      incr changed
    } elseif {$region_latest > $target + $pad_delay / 2.0
              && [[[net_driver [$last_input getNet]] getMaster] getName] eq $clock_pad_cell} {
      remove_padding $last_input
      set count -1
      incr changed
    }
    lappend counts $count
  }
  if {$changed == 0} break
  set before $latest
  set latest [latest_arrivals $regions]
  set added 0.0
  set pads 0
  foreach count $counts old $before new $latest {
    if {$count > 0} {
      set added [expr {$added + $new - $old}]
      incr pads $count
    }
  }
  if {$pads > 0} {
    set pad_delay [expr {max(5.0, $added / $pads)}]
  }
  utl::info FLW 33 "tap padding pass $pass: regions' latest flops [format %.1f [tcl::mathfunc::min {*}$latest]]\
    to [format %.1f [tcl::mathfunc::max {*}$latest]] ps, target [format %.1f $target] ps, pad delay\
    [format %.1f $pad_delay] ps"
}

# LEAF PADDING
# Padding the lines balances the latest flops of each region, but the leaves inside a region still came out up to
# 40 ps apart on run K (329.7 to 386.9 ps at SS over 850 leaves), and a path from a late leaf into an early one
# loses that much setup. Leaves earlier than the target get BUFx2 pads in front of their input. A pad there takes
# more than in front of a line repeater (one pad each rounded to the line pads' 20.2 ps brought run K's leaves to
# 354.8 to 414.9 ps), so the first pass rounds down, and the second pass, with the delay that the first measured,
# adds or takes out one pad where a leaf still misses the target by more than half a pad.
proc leaf_latest {leaf} {
  set latest 0.0
  foreach sink [clock_loads [[$leaf findITerm Y] getNet]] {
    set iterm [lindex $sink 0]
    set pin [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
    set latest [expr {max($latest, [get_property $pin arrival_max_rise])}]
  }
  return $latest
}
set leaves {}
foreach inst [$block getInsts] {
  if {[regexp {^clock_(region_\d+_leaf|gated)_\d+$} [$inst getName]]} {
    lappend leaves $inst
  }
}
set leaf_pad_index 0
estimate_parasitics -placement
set before [lmap leaf $leaves {leaf_latest $leaf}]
set counts {}
foreach leaf $leaves latest $before {
  set count [expr {int(($target - $latest) / $pad_delay)}]
  if {$count > 0} {
    add_padding [$leaf findITerm A] $clock_pad_cell $count clock_skew_pad_[incr leaf_pad_index]
  }
  lappend counts [expr {max(0, $count)}]
}
estimate_parasitics -placement
set after [lmap leaf $leaves {leaf_latest $leaf}]
set added 0.0
set pads 0
foreach count $counts old $before new $after {
  if {$count > 0} {
    set added [expr {$added + $new - $old}]
    incr pads $count
  }
}
set leaf_pad_delay [expr {$pads ? max(5.0, $added / $pads) : $pad_delay}]
utl::info FLW 57 "leaf padding: $pads pads, [format %.1f $leaf_pad_delay] ps each, leaves' latest flops\
  [format %.1f [tcl::mathfunc::min {*}$after]] to [format %.1f [tcl::mathfunc::max {*}$after]] ps"
set corrected 0
foreach leaf $leaves latest $after {
  set input [$leaf findITerm A]
  if {$latest < $target - $leaf_pad_delay / 2.0} {
    add_padding $input $clock_pad_cell 1 clock_skew_pad_[incr leaf_pad_index]
    incr corrected
  } elseif {$latest > $target + $leaf_pad_delay / 2.0
            && [string match clock_skew_pad_* [[net_driver [$input getNet]] getName]]} {
    remove_padding $input
    incr corrected
  }
}
estimate_parasitics -placement
set after [lmap leaf $leaves {leaf_latest $leaf}]
utl::info FLW 57 "leaf padding corrected on $corrected leaves: leaves' latest flops\
  [format %.1f [tcl::mathfunc::min {*}$after]] to [format %.1f [tcl::mathfunc::max {*}$after]] ps"

# REGISTER CLOCK
set_parasitics_model
clock_tree_synthesis -clk_nets reg_clk -root_buf $clock_root_buffer -buf_list $clock_buffers

# SRAM HOOK-UP
# Each SRAM clock pin gets a buffer of its own beside the pin, driven by the nearest tree net one level above the
# leaves, so that the pin sits behind as many stages as the flops. The record banks and staging macros lie far from
# the nearest leaf buffer, and hung on a leaf net directly they were clocked up to 85 ps after the flops.
proc pin_center {iterm} {
  set box [$iterm getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

set hook_log [open $build_dir/sram_clocks.txt w]
foreach entry $sram_clocks {
  lassign $entry pin net
  lassign [pin_center $pin] x y
  lassign [nearest_tree_net $tree_nets $clock_sram_depth $x $y] best best_distance
  set side [expr {[[$pin getInst] getOrient] eq "MY" ? 1 : -1}]
  set name clock_sram_[lsearch $sram_clocks $entry]
  set buffered [add_clock_buffer $sram_clock_buffer $name [expr {$x + round(3.0 * $side * $dbu)}] $y $best]
  $pin connect $buffered
  puts $hook_log "[[$pin getInst] getName] [$best getName] distance_um [format %.1f [expr {$best_distance / double($dbu)}]]"
}
close $hook_log

# CONSTRAINTS ON THE BUILT TREE
set ::clock_tree_built 1
read_constraints
estimate_parasitics -placement
repair_clock_nets
detailed_placement

# HOLD REPAIR
# Setup is left to the global-route stage. On the built tree, repair_timing -setup spent over 25 minutes in its
# first pass without a result, held by clock-gate enable paths that sizing cannot mend.
# Hold delay cells (HB*) are barred by the *xp* pattern at synthesis and freed here, where they are the cheapest
# way to add 50 ps in front of an SRAM input.
unset_dont_use $hold_cells
estimate_parasitics -placement
# Hold repair stops with RSZ-0060 at the buffer cap. The stage goes on, and the cell-share check reports the cap.
if {[catch {repair_timing -hold -hold_margin $hold_margin -max_buffer_percent $hold_buffer_percent} message]} {
  utl::warn FLW 31 "hold repair stopped: $message"
}
detailed_placement
check_placement -verbose

estimate_parasitics -placement
save_stage clock
report_stage clock
report_clock_skew -setup >> $build_dir/clock.rpt
report_clock_skew -hold >> $build_dir/clock.rpt
report_clock_latency -include_internal_latency >> $build_dir/clock.rpt
