source [file dirname [file dirname [file normalize [info script]]]]/flow/lib/stage.tcl
read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
  read_lef $lef
}
read_db $::env(CHECK_DB)

set max_hold_pct 10.0
set max_slvt_pct 28.0
set failures 0
proc fail {message} {
  global failures
  puts "FAIL: $message"
  incr failures
}

# CELL CENSUS
# Cell area counts standard cells without fill and taps, as sign-off does. A hold buffer is every cell that a hold
# repair inserted at any stage, whatever its master: repair_timing -hold at the clock and global-route stages names
# them hold<N>, the global-route stage's delay cells after its setup repair are route_hold_<N>, and the ECO names its
# delay cells eco_hold_<N> in its first round and eco_trim_hold_<N> in its trim round. A delay cell (HB*) under any
# other name is reported, because the rule would then miss it.
set hold_prefixes {hold eco_hold_ eco_trim_hold_ route_hold_}
set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set cells 0
set slvt_cells 0
set cell_area 0.0
set hold_cells 0
set hold_area 0.0
set tap_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  set area [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    continue
  }
  if {[string match FILLER* $name] || [string match DECAP* $name]} continue
  if {[string match TAPCELL* $name]} {
    set tap_area [expr {$tap_area + $area}]
    continue
  }
  if {![regexp {_ASAP7_75t_(L|R|SL)$} $name -> vt]} {
    fail "cannot read the Vt of $name"
    continue
  }
  incr cells
  set cell_area [expr {$cell_area + $area}]
  if {$vt eq "SL"} {
    incr slvt_cells
  }
  set inserted 0
  foreach prefix $hold_prefixes {
    if {[string match $prefix* [$inst getName]]} {
      set inserted 1
    }
  }
  if {$inserted} {
    incr hold_cells
    set hold_area [expr {$hold_area + $area}]
  } elseif {[string match HB* $name]} {
    fail "delay cell [$inst getName] ($name) is not named by a hold repair"
  }
}
if {$cells == 0} {
  fail "the database has no standard cells"
  exit 1
}
set core [$block getCoreArea]
set core_area [expr {[$core dx] * double([$core dy]) / ($dbu * $dbu)}]
set hold_pct [expr {100.0 * $hold_area / $cell_area}]
set slvt_pct [expr {100.0 * $slvt_cells / $cells}]
set utilization_pct [expr {100.0 * ($cell_area + $tap_area + $macro_area) / $core_area}]

set report [open $::env(CHECK_REPORT) w]
puts $report "cells $cells"
puts $report "cell_area_um2 [format %.1f $cell_area]"
puts $report "hold_buffers $hold_cells"
puts $report "hold_area_um2 [format %.1f $hold_area]"
puts $report "hold_area_pct [format %.2f $hold_pct]"
puts $report "slvt_cells $slvt_cells"
puts $report "slvt_pct [format %.2f $slvt_pct]"
puts $report "core_area_um2 [format %.1f $core_area]"
puts $report "utilization_pct [format %.2f $utilization_pct]"
close $report

# LIMITS
if {$hold_pct >= $max_hold_pct} {
  fail "hold buffers take [format %.2f $hold_pct]% of cell area, not under $max_hold_pct%"
}
if {$slvt_pct > $max_slvt_pct} {
  fail "SLVT is [format %.2f $slvt_pct]% of cells, over $max_slvt_pct%"
}
puts "cells $cells: hold buffers [format %.2f $hold_pct]% of cell area, SLVT [format %.2f $slvt_pct]% of cells,\
 utilization [format %.2f $utilization_pct]%"
exit [expr {$failures ? 1 : 0}]
