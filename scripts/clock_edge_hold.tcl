source [file dirname [file dirname [file normalize [info script]]]]/flow/lib/stage.tcl

# ONE CORNER
set corner $::env(CHECK_CORNER)
read_views $corner
read_db $::env(CHECK_DB)
read_spef $::env(CHECK_SPEF)
set ::clock_tree_built 1

# CONSTRAINTS WITH A SET CLOCK EDGE
# The clk port loses its driving cell and gets its edge from set_input_transition. Port budgets are anchored to the
# mean clock arrival at the block's registers, so they move with the edge as the chip's own flops would.
set source [open $sdc_file]
set text [read $source]
close $source
set copy_sdc [file rootname $::env(CHECK_REPORT)]_$corner.sdc
set copy [open $copy_sdc w]
set replaced 0
foreach line [split $text \n] {
  if {[regexp {^set_driving_cell (.*) \[all_inputs\]$} [string trim $line] -> options]} {
    puts $copy "set_driving_cell $options \[all_inputs -no_clocks\]"
    incr replaced
    continue
  }
  puts $copy $line
}
close $copy
if {$replaced != 1} {
  puts "FAIL: the constraints have no single set_driving_cell on all inputs to replace"
  exit 1
}
set sdc_file $copy_sdc
read_constraints

# HOLD AT EACH EDGE
set failures 0
set report [open $::env(CHECK_REPORT) a]
foreach transition $::env(CLOCK_TRANSITIONS) {
  set_input_transition $transition [get_ports clk]
  set hold [expr {1e12 * [sta::worst_slack_cmd min]}]
  set setup [expr {1e12 * [sta::worst_slack_cmd max]}]
  set path [lindex [find_timing_paths -path_delay min -group_path_count 1] 0]
  set endpoint [get_full_name [get_property $path endpoint]]
  set line [format "clock edge %s corner %s transition %s ps: hold %.1f ps at %s, setup %.1f ps" \
    $::env(CHECK_MODE) $corner $transition $hold $endpoint $setup]
  puts $line
  puts $report $line
  if {$hold < 0} {
    puts "FAIL: hold misses by [format %.1f [expr {-$hold}]] ps with a $transition ps clk edge at $corner"
    incr failures
  }
}
close $report
exit [expr {$failures ? 1 : 0}]
