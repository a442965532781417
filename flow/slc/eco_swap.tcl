source [file dirname [file dirname [file normalize [info script]]]]/lib/stage.tcl
# SWAP_FROM names the routed stage: route or eco_slew (the slew round's route), each with the extraction of the
# extract stage, or eco, the ECO route, which is extracted here. The swaps go to SWAP_FROM_swaps.txt.
set swap_from [expr {[info exists ::env(SWAP_FROM)] ? $::env(SWAP_FROM) : "eco"}]
open_stage $swap_from
unset_dont_use {HB*xp67_ASAP7_75t_L HB*xp67_ASAP7_75t_SL}

# ROUTED PARASITICS
# Extraction drops the router's patches from the database in memory, so this session saves no database. It writes
# the list of Vt swaps, and the final stage applies it to the routed database, where a swap keeps every wire.
if {$swap_from eq "eco"} {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
  write_spef $build_dir/eco.spef
}
read_spef $build_dir/$swap_from.spef
utl::info FLW 60 "$swap_from: setup [format %.1f [sta::time_sta_ui [sta::worst_slack_cmd max]]] ps,\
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

# HOLD SWAPS
# Each cell on a hold path with less slack than the target, launching register included, goes one Vt slower (SL to
# L to R), as long as every setup path through its outputs keeps the reserve. A swap that does not raise the
# endpoint's hold slack is taken back. Swaps keep every wire, where a delay cell would need a route of its nets, and
# on run L the ECO route of every net had moved hold at FF from +9.8 ps on its estimate to -8.0 ps.
set hold_target 5.0                    ;# ps, for the step from this extraction to sign-off's
set setup_reserve 20.0                 ;# ps of setup slack kept at every output of a slowed cell
set slower {SL L L R}
# Cells are handled as objects here, since register names hold brackets that a name pattern would read as a set.
proc setup_at_outputs {cell} {
  set worst 1e9
  foreach pin [get_pins -of_objects $cell -filter "direction == output"] {
    set slack [get_property $pin slack_max]
    if {[string is double -strict $slack]} {
      set worst [expr {min($worst, $slack)}]
    }
  }
  return $worst
}
proc pin_hold {pin} {
  set slack [get_property $pin slack_min]
  return [expr {[string is double -strict $slack] ? $slack : 1e9}]
}
foreach mode {func shift} {
  if {$mode eq "shift"} {
    open_scan_paths
  }
  for {set pass 1} {$pass <= 4} {incr pass} {
    set changed 0
    # The paths are read out before the first swap, since a swap leaves the path objects stale (reading one then
    # stopped the session with a vector range error).
    set work {}
    foreach path [find_timing_paths -path_delay min -group_path_count 1000 -endpoint_path_count 1 \
                   -slack_max $hold_target] {
      set endpoint [get_property $path endpoint]
      set cells {}
      set seen {}
      foreach point [get_property $path points] {
        set pin [get_property $point pin]
        if {[get_property $pin is_port] || [get_full_name $pin] eq [get_full_name $endpoint]} continue
        set cell [get_cells -of_objects $pin]
        set name [get_full_name $cell]
        if {[string match clock_* $name] || [dict exists $seen $name]} continue
        dict set seen $name 1
        lappend cells $cell
      }
      lappend work [list $endpoint $cells]
    }
    foreach entry $work {
      lassign $entry endpoint cells
      foreach cell $cells {
        set slack [pin_hold $endpoint]
        if {$slack >= $hold_target} break
        set master [get_property $cell ref_name]
        if {![regexp {^(.*)_ASAP7_75t_(SL|L)$} $master -> base vt]} continue
        set target ${base}_ASAP7_75t_[dict get $slower $vt]
        if {![llength [get_lib_cells -quiet */$target]]} continue
        replace_cell $cell $target
        if {[setup_at_outputs $cell] < $setup_reserve || [pin_hold $endpoint] <= $slack} {
          replace_cell $cell $master
          continue
        }
        # The list names the database's cell, whose name escapes the brackets that the timer's name shows bare.
        dict set swaps [[sta::sta_to_db_inst $cell] getName] $target
        incr changed
      }
    }
    sta::delays_invalid
    utl::info FLW 67 "$mode hold swap pass $pass: $changed cells, setup [format %.1f [sta::time_sta_ui [sta::worst_slack_cmd max]]] ps,\
      hold [format %.1f [sta::time_sta_ui [sta::worst_slack_cmd min]]] ps"
    if {$changed == 0} break
  }
}
read_constraints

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

set handle [open $build_dir/${swap_from}_swaps.txt w]
dict for {name master} $swaps {
  puts $handle "$name $master"
}
close $handle
utl::info FLW 62 "[dict size $swaps] Vt swaps written"
