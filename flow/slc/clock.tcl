source [file dirname [file dirname [file normalize [info script]]]]/lib/stage.tcl
source $flow_dir/lib/macro_rules.tcl
open_stage place
set ::env(MIN_ROUTING_LAYER) $min_routing_layer
set ::env(MAX_ROUTING_LAYER) $max_routing_layer
set ::env(MIN_CLK_ROUTING_LAYER) $clock_min_layer
source $platform_dir/fastroute.tcl

# SRAM CLOCK PINS
# The tree builder would put the SRAMs on a macro tree of their own, clocked well before the flops. Their clock pins
# come off the net for the build and go onto the register tree afterwards.
set block [ord::get_db_block]
set sram_clocks {}
foreach inst [macro_insts] {
  set pin [$inst findITerm clk]
  lappend sram_clocks [list $pin [$pin getNet]]
  $pin disconnect
}

# ROOT AT THE PIN
# The port's own driver would otherwise carry the clock across the core to the tree's root.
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

# TREE
set_parasitics_model
clock_tree_synthesis -root_buf $clock_root_buffer -buf_list $clock_buffers -sink_clustering_enable \
  -sink_clustering_size $clock_cluster_size -sink_clustering_max_diameter $clock_cluster_diameter \
  -sink_clustering_levels $clock_cluster_levels

# SRAM HOOK-UP
# Each SRAM clock pin gets a buffer of its own beside the pin, driven by the nearest net one level above the leaves
# of its clock's tree. Hung on a leaf net directly, the record banks and staging macros sat 50 to 75 um from the
# nearest leaf buffer and were clocked up to 85 ps after the flops. The walk follows buffers only, so no SRAM hangs
# behind a clock gate.
proc tree_nets {root_net} {
  set found {}
  set frontier [list [list $root_net ""]]
  while {[llength $frontier]} {
    set next {}
    foreach entry $frontier {
      lassign $entry net parent
      set drives_flops 0
      foreach load [$net getITerms] {
        if {![$load isInputSignal]} continue
        set master [[$load getInst] getMaster]
        if {[string match *DFF* [$master getName]] || [string match SDF* [$master getName]]} {
          set drives_flops 1
          continue
        }
        if {![string match BUF* [$master getName]]} continue
        foreach output [[$load getInst] getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend next [list [$output getNet] $net]
          }
        }
      }
      if {$drives_flops} {
        lappend found [list $net $parent]
      }
    }
    set frontier $next
  }
  return $found
}

proc net_driver_location {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [[$iterm getInst] getLocation]
    }
  }
  return ""
}

proc pin_center {iterm} {
  set box [$iterm getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

set hook_log [open $build_dir/sram_clocks.txt w]
foreach entry $sram_clocks {
  lassign $entry pin net
  set candidates {}
  foreach leaf [tree_nets $net] {
    lassign $leaf leaf_net parent_net
    lappend candidates [expr {$parent_net ne "" ? $parent_net : $leaf_net}]
  }
  lassign [pin_center $pin] x y
  set best ""
  foreach candidate [lsort -unique $candidates] {
    set location [net_driver_location $candidate]
    if {$location eq ""} continue
    lassign $location bx by
    set distance [expr {abs($bx - $x) + abs($by - $y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $candidate
      set best_distance $distance
    }
  }
  if {$best eq ""} {
    utl::error FLW 30 "no net of the [$net getName] tree for [[$pin getInst] getName]"
  }
  set index [llength [$block getInsts]]
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $sram_clock_buffer] clkbuf_sram_$index]
  set buffered [odb::dbNet_create $block clknet_sram_$index]
  $buffered setSigType CLOCK
  [$buffer findITerm A] connect $best
  [$buffer findITerm Y] connect $buffered
  $pin connect $buffered
  set side [expr {[[$pin getInst] getOrient] eq "MY" ? 1 : -1}]
  $buffer setLocation [expr {$x + round(3.0 * $side * $dbu)}] $y
  $buffer setPlacementStatus PLACED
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
