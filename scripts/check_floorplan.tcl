source [file dirname [file dirname [file normalize [info script]]]]/flow/lib/stage.tcl
source $flow_dir/lib/macro_rules.tcl
read_views
read_db $::env(CHECK_DB)
read_constraints

set failures {}
proc expect {condition message} {
  global failures
  if {[uplevel 1 [list expr $condition]]} {
    puts "pass: $message"
  } else {
    puts "FAIL: $message"
    lappend failures $message
  }
}

set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
lassign [core_box] core_x1 core_y1 core_x2 core_y2
set die [$block getDieArea]
set die_box [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]]
set die_box [lmap value $die_box {expr {double($value) / $dbu}}]

# OUTLINE AND UTILIZATION
# The outline is frozen in the block's setup, so the database must hold exactly those numbers.
set frozen_core [list $core_margin $core_margin [expr {$core_margin + $core_width}] [expr {$core_margin + $core_height}]]
set frozen_die [list 0 0 [expr {$core_width + 2 * $core_margin}] [expr {$core_height + 2 * $core_margin}]]
set core_error [tcl::mathfunc::max {*}[lmap a [list $core_x1 $core_y1 $core_x2 $core_y2] b $frozen_core {expr {abs($a - $b)}}]]
set die_error [tcl::mathfunc::max {*}[lmap a $die_box b $frozen_die {expr {abs($a - $b)}}]]
expect {$core_error < 0.0005} "core ([format %.3f $core_x1] [format %.3f $core_y1]) to ([format %.3f $core_x2] [format %.3f $core_y2]) is the frozen\
 [format %.2f $core_width] x [format %.2f $core_height] um"
expect {$die_error < 0.0005} "die [join [lmap value $die_box {format %.3f $value}]] is the frozen\
 [format %.2f [lindex $frozen_die 2]] x [format %.2f [lindex $frozen_die 3]] um"
set core_width [expr {$core_x2 - $core_x1}]
set core_height [expr {$core_y2 - $core_y1}]
expect {$core_utilization == 0.53} "outline set at 53% utilization (setting $core_utilization)"
expect {$aspect_ratio == 1.5} "outline aspect 1.5:1 (setting $aspect_ratio)"
set ratio [expr {$core_width / $core_height}]
expect {abs($ratio - 1.5) < 0.01} "core is [format %.1f $core_width] x [format %.1f $core_height] um, long east-west ([format %.3f $ratio]:1)"
set handle [open [file dirname $::env(CHECK_DB)]/outline.txt]
set outline [read $handle]
close $handle
regexp {cell_area_um2 (\S+)} $outline -> setup_cell_area
regexp {macro_area_um2 (\S+)} $outline -> setup_macro_area
set frozen_cell_area 10827.0  ;# um2 of cells at set-up in the frozen RTL's synthesis (run H)
set frozen_utilization [expr {($frozen_cell_area + $setup_macro_area) / ($core_width * $core_height)}]
expect {abs($frozen_utilization - 0.53) < 0.0005} "outline at [format %.2f [expr {100 * $frozen_utilization}]]% utilization\
 of the frozen RTL ($frozen_cell_area um2 of cells, [format %.1f $setup_macro_area] um2 of macros)"
puts "note: utilization at set-up [format %.2f [expr {100 * ($setup_cell_area + $setup_macro_area) / ($core_width * $core_height)}]]%\
 with [format %.1f $setup_cell_area] um2 of cells"

# A later RTL must fit inside the frozen outline: its cells, with taps, buffers and scan, within the placement
# density of the rows.
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set inst_area [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $inst_area}]
  } else {
    set cell_area [expr {$cell_area + $inst_area}]
  }
}
set row_area 0.0
foreach row [$block getRows] {
  set site [$row getSite]
  set row_area [expr {$row_area + [$row getSiteCount] * [$site getWidth] * [$site getHeight] / double($dbu * $dbu)}]
}
set row_fill [expr {$cell_area / $row_area}]
expect {$row_fill <= $place_density} "cells fill [format %.1f [expr {100 * $row_fill}]]% of the rows\
 ([format %.0f $cell_area] of [format %.0f $row_area] um2), within the placement density of [expr {round(100 * $place_density)}]%"
puts "note: utilization now [format %.2f [expr {100 * ($cell_area + $macro_area) / ($core_width * $core_height)}]]% with taps, buffers and scan"

# MACROS, CHANNELS AND KEEP-OUTS
expect {[llength [macro_insts]] == 17} "17 macros ([llength [macro_insts]])"
expect {$channel_width >= 14} "pin channels of at least 14 um (setting $channel_width)"
foreach fault [macro_faults 14.0] {
  expect 0 $fault
}
expect {![llength [macro_faults 14.0]]} "macros inside the core, R0 or MY, fixed, no overlap, channels and gaps legal"
set intruders 0
foreach macro [macro_insts] {
  lassign [inst_box $macro] lx ly ux uy
  set keep_out [expr {$macro_halo - 0.01}]
  foreach row [$block getRows] {
    lassign [inst_box $row] rlx rly rux ruy
    if {$rux > $lx - $keep_out && $rlx < $ux + $keep_out && $ruy > $ly - $keep_out && $rly < $uy + $keep_out} {
      incr intruders
    }
  }
}
expect {$intruders == 0} "no placement row within the $macro_halo um halo of a macro ($intruders found)"

# PIN SIDES
lassign [list [[$block getDieArea] xMin] [[$block getDieArea] yMin] [[$block getDieArea] xMax] [[$block getDieArea] yMax]] die_x1 die_y1 die_x2 die_y2
proc pin_edge {bterm} {
  global die_x1 die_y1 die_x2 die_y2
  set box [$bterm getBBox]
  if {[$box yMin] <= $die_y1} { return south }
  if {[$box yMax] >= $die_y2} { return north }
  if {[$box xMin] <= $die_x1} { return west }
  if {[$box xMax] >= $die_x2} { return east }
  return inside
}
set misplaced {}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[$bterm getSigType] in {POWER GROUND}} continue
  switch -glob $name {
    m_axi_* { set side south }
    free_* - commit_* { set side north }
    default { set side west }
  }
  if {[pin_edge $bterm] ne $side} {
    lappend misplaced "$name on [pin_edge $bterm], not $side"
  }
}
expect {![llength $misplaced]} "signal pins on their edges [lrange $misplaced 0 4]"
set clock_box [[$block findBTerm clk] getBBox]
expect {[pin_edge [$block findBTerm clk]] eq "west" && [$clock_box yMax] - $die_y1 < 0.1 * ($die_y2 - $die_y1)} \
  "clk at the south end of the west edge"

# ROUTING LAYERS
expect {$max_routing_layer eq "M7"} "signals routed on M1 to M7 (setting $max_routing_layer)"
set high_pins {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  foreach pin [$bterm getBPins] {
    foreach box [$pin getBoxes] {
      if {[[$box getTechLayer] getRoutingLevel] > 7} {
        lappend high_pins [$bterm getName]
      }
    }
  }
}
expect {![llength $high_pins]} "no signal pin above M7 [lrange $high_pins 0 4]"
set supply_pins {}
foreach net {VDD VSS} {
  foreach bterm [[$block findNet $net] getBTerms] {
    foreach pin [$bterm getBPins] {
      foreach box [$pin getBoxes] {
        lappend supply_pins [[$box getTechLayer] getName]
      }
    }
  }
}
expect {[llength $supply_pins] && [lsort -unique $supply_pins] eq "M9"} "supply pins on M9 ([lsort -unique $supply_pins])"

# SCAN CHAINS
set scan_flops {}
foreach inst [$block getInsts] {
  if {[string match SDF* [[$inst getMaster] getName]]} {
    lappend scan_flops $inst
  }
}
set register_flops [lmap cell [all_registers -clock reg_clk -cells] {[sta::sta_to_db_inst $cell] getName}]
proc next_scan_pin {net} {
  set found {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[$iterm getMTerm] ne "NULL" && [[$iterm getMTerm] getName] eq "SI"} {
      lappend found $iterm
    } elseif {[regexp {^(BUF|HB)} $master]} {
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend found {*}[next_scan_pin [$output getNet]]
        }
      }
    }
  }
  return $found
}
proc reaches_port {net name} {
  foreach bterm [$net getBTerms] {
    if {[$bterm getName] eq $name} { return 1 }
  }
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isInputSignal] && [regexp {^(BUF|HB)} [[$inst getMaster] getName]]} {
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL" && [reaches_port [$output getNet] $name]} { return 1 }
      }
    }
  }
  return 0
}
set stitched 0
set chained 0
set chain_faults {}
for {set chain 0} {$chain < $scan_chains} {incr chain} {
  set net [[$block findBTerm scan_in\[$chain\]] getNet]
  set length 0
  set clocks {}
  while {$net ne "NULL"} {
    set next [next_scan_pin $net]
    if {[llength $next] == 0} break
    if {[llength $next] > 1} {
      lappend chain_faults "chain $chain forks"
      break
    }
    set inst [[lindex $next 0] getInst]
    lappend clocks [expr {[$inst getName] in $register_flops ? "reg_clk" : "clk"}]
    incr length
    set net [[$inst findITerm QN] getNet]
  }
  if {$length == 0} continue
  incr stitched
  incr chained $length
  if {$length > 1000} { lappend chain_faults "chain $chain has $length flops" }
  if {[llength [lsort -unique $clocks]] > 1} { lappend chain_faults "chain $chain mixes reg_clk and clk" }
  if {$net eq "NULL" || ![reaches_port $net scan_out\[$chain\]]} { lappend chain_faults "chain $chain does not reach scan_out\[$chain\]" }
}
expect {$scan_chains == 16} "16 scan chains planned (setting $scan_chains)"
if {$stitched == 0} {
  puts "note: scan chains are not stitched yet, so lengths are not checked"
} else {
  expect {![llength $chain_faults]} "$stitched chains hold $chained of [llength $scan_flops] scan flops, each at most 1000 and on one clock [lrange $chain_faults 0 4]"
  expect {$chained == [llength $scan_flops]} "every scan flop is on a chain"
}

if {[llength $failures]} {
  utl::error FLW 40 "floorplan check failed: [llength $failures] rule(s) broken"
}
puts "floorplan check passed"
