source [file dirname [file dirname [file normalize [info script]]]]/lib/stage.tcl
open_stage eco
unset_dont_use {HB*xp67_ASAP7_75t_L HB*xp67_ASAP7_75t_SL}

# ECO ROUTE PARASITICS
# Extraction drops the router's patches from the database in memory, so this session saves no database. It writes
# the list of Vt swaps, and the final stage applies it to the routed database, where a swap keeps every wire.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $build_dir/eco.spef
read_spef $build_dir/eco.spef
utl::info FLW 60 "ECO route: setup [format %.1f [sta::time_sta_ui [sta::worst_slack_cmd max]]] ps,\
  hold [format %.1f [sta::time_sta_ui [sta::worst_slack_cmd min]]] ps"

# VT SWAPS
# Run J's ECO route read -11.9 ps at SS, on input ports whose paths carry the hold delay cells that their zero
# minimum budgets need. Each cell on a path with less setup slack than the target goes one Vt faster (R to L to
# SL), delay cells included, as long as every hold path through its outputs keeps the ECO's hold margin. Registers
# are left as they are. Each pass ends with delays computed afresh, and its figures come from that.
set setup_target 5.0                   ;# ps at SS, for the step from this extraction to sign-off's
set faster {R L L SL}
set swaps {}
proc hold_at_outputs {name} {
  set worst 1e9
  foreach pin [get_pins -of_objects [get_cells $name] -filter "direction == output"] {
    set slack [get_property $pin slack_min]
    if {[string is double -strict $slack]} {
      set worst [expr {min($worst, $slack)}]
    }
  }
  return $worst
}
for {set pass 1} {$pass <= 6} {incr pass} {
  set candidates {}
  foreach path [find_timing_paths -path_delay max -group_path_count 1000 -endpoint_path_count 1 \
                 -slack_max $setup_target] {
    foreach point [get_property $path points] {
      set pin [get_property $point pin]
      if {[get_property $pin is_port]} continue
      set cell [get_full_name [get_cells -of_objects $pin]]
      if {![string match clock_* $cell] && ![regexp {[][$\\]} $cell]} {
        dict set candidates $cell 1
      }
    }
  }
  set changed 0
  foreach name [dict keys $candidates] {
    set master [get_property [get_cells $name] ref_name]
    if {![regexp {^(.*)_ASAP7_75t_(R|L)$} $master -> base vt]} continue
    set target ${base}_ASAP7_75t_[dict get $faster $vt]
    if {![llength [get_lib_cells -quiet */$target]]} continue
    replace_cell $name $target
    if {[hold_at_outputs $name] < $eco_hold_margin} {
      replace_cell $name $master
      continue
    }
    dict set swaps $name $target
    incr changed
  }
  sta::delays_invalid
  utl::info FLW 61 "Vt swap pass $pass: $changed cells, setup [format %.1f [sta::time_sta_ui [sta::worst_slack_cmd max]]] ps,\
    hold [format %.1f [sta::time_sta_ui [sta::worst_slack_cmd min]]] ps"
  if {$changed == 0} break
}

# SLEW SWAPS
# The drivers of pins within 5% of the cells' slew limit go one Vt faster, with the same hold test, since sign-off's
# extraction read run J's slews up to 6% above this one's.
set_max_transition [expr {$slew_limit * 0.95}] [current_design]
for {set pass 1} {$pass <= 2} {incr pass} {
  sta::redirect_string_begin
  report_check_types -max_slew -violators
  set text [sta::redirect_string_end]
  set drivers {}
  foreach line [split $text \n] {
    if {![regexp {^(\S+)\s+[-0-9.]+\s+[-0-9.]+\s+[-0-9.]+\s+\(VIOLATED\)$} [string trim $line] -> name]} continue
    set pin [get_pins -quiet $name]
    if {![llength $pin]} continue
    foreach driver [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction == output"] {
      dict set drivers [get_full_name [get_cells -of_objects $driver]] 1
    }
  }
  set changed 0
  foreach name [dict keys $drivers] {
    if {[string match clock_* $name] || [regexp {[][$\\]} $name]} continue
    set master [get_property [get_cells $name] ref_name]
    if {![regexp {^(.*)_ASAP7_75t_(R|L)$} $master -> base vt]} continue
    set target ${base}_ASAP7_75t_[dict get $faster $vt]
    if {![llength [get_lib_cells -quiet */$target]]} continue
    replace_cell $name $target
    if {[hold_at_outputs $name] < $eco_hold_margin} {
      replace_cell $name $master
      continue
    }
    dict set swaps $name $target
    incr changed
  }
  sta::delays_invalid
  utl::info FLW 64 "slew swap pass $pass: $changed drivers, [sta::max_slew_violation_count] pins within 5% of the limit"
  if {$changed == 0} break
}
set_max_transition $slew_limit [current_design]
report_checks -path_delay max -group_path_count 3 -fields {slew cap fanout} -digits 1

set handle [open $build_dir/eco_swaps.txt w]
dict for {name master} $swaps {
  puts $handle "$name $master"
}
close $handle
utl::info FLW 62 "[dict size $swaps] Vt swaps written"
