source [file dirname [file dirname [file normalize [info script]]]]/flow/lib/stage.tcl
source $flow_dir/lib/macro_rules.tcl

# ONE CORNER
# Each corner is timed in a session of its own, so that no arrival mixes two corners.
set corner $::env(CHECK_CORNER)
open_check $corner

set max_insertion_ps 350.0
set max_skew_ps 80.0
set failures 0
proc fail {message} {
  global failures
  puts "FAIL: $message"
  incr failures
}

# SINKS
# Every flop of clk and every SRAM clock pin. Clock gates are part of the tree, not sinks.
set sinks {}
foreach pin [all_registers -clock clk -clock_pins] {
  set cell [get_cells -of_objects $pin]
  set master [get_property $cell ref_name]
  if {[string match ICG* $master] || [string match fakeram* $master]} continue
  set edge [expr {[regexp {^(DFFL|SDFL)} $master] ? "fall" : "rise"}]
  lappend sinks [list [get_full_name $pin] $edge flop]
}
set flop_count [llength $sinks]
foreach inst [macro_insts] {
  lappend sinks [list [$inst getName]/clk rise sram]
}
set sram_count [expr {[llength $sinks] - $flop_count}]
if {$flop_count == 0} {
  fail "no flop is clocked by clk"
}
if {$sram_count != 17} {
  fail "$sram_count SRAM clock pins, not 17"
}

# ARRIVALS
# Late arrivals carry the 5% late derate of the constraints. Skew is the spread of late arrivals over all sinks,
# which bounds the skew of every launch and capture pair.
set late {}
set early {}
foreach sink $sinks {
  lassign $sink name edge kind
  set pin [get_pins $name]
  if {![llength [get_property $pin clocks]]} {
    fail "$name is not reached by a clock"
    continue
  }
  set late_ps [get_property $pin arrival_max_$edge]
  set early_ps [get_property $pin arrival_min_$edge]
  if {![string is double -strict $late_ps] || ![string is double -strict $early_ps]
      || abs($late_ps) > 1e6 || abs($early_ps) > 1e6} {
    fail "$name has no clock arrival ($late_ps, $early_ps)"
    continue
  }
  lappend late [list $name $late_ps $kind]
  lappend early [list $name $early_ps $kind]
}
if {![llength $late]} {
  fail "no sink has a clock arrival"
  exit 1
}
set late [lsort -real -index 1 $late]
set early [lsort -real -index 1 $early]
set latest [lindex $late end]
set earliest_late [lindex $late 0]
set insertion [lindex $latest 1]
set skew [expr {$insertion - [lindex $earliest_late 1]}]
set sram_late [lsearch -all -inline -index 2 $late sram]

set report [open $::env(CHECK_REPORT) w]
puts $report "corner $corner"
puts $report "sinks [llength $late] flops $flop_count srams $sram_count"
puts $report "insertion_max_ps [format %.1f $insertion] at [lindex $latest 0]"
puts $report "insertion_min_ps [format %.1f [lindex $early 0 1]] at [lindex $early 0 0] (early)"
puts $report "skew_ps [format %.1f $skew] between [lindex $earliest_late 0] and [lindex $latest 0]"
if {[llength $sram_late]} {
  puts $report "sram_late_ps [format %.1f [lindex $sram_late 0 1]] to [format %.1f [lindex $sram_late end 1]]"
}
puts $report "latest:"
foreach entry [lrange $late end-4 end] {
  puts $report "  [format %7.1f [lindex $entry 1]] [lindex $entry 0]"
}
puts $report "earliest:"
foreach entry [lrange $late 0 4] {
  puts $report "  [format %7.1f [lindex $entry 1]] [lindex $entry 0]"
}
close $report

# LIMITS
# The insertion limit is set at the slow corner, and the skew limit holds at every corner.
if {$corner eq $slow_corner && $insertion > $max_insertion_ps} {
  fail "insertion [format %.1f $insertion] ps at [lindex $latest 0], over $max_insertion_ps ps"
}
if {$skew > $max_skew_ps} {
  fail "skew [format %.1f $skew] ps at $corner, over $max_skew_ps ps"
}
puts "clock $corner: insertion [format %.1f $insertion] ps, skew [format %.1f $skew] ps over [llength $late] sinks"
exit [expr {$failures ? 1 : 0}]
