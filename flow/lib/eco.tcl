# SNAPSHOTS
# Pins of every signal net, as one sorted list a net.
proc net_pins {block} {
  set pins {}
  foreach net [$block getNets] {
    if {[$net isSpecial]} continue
    set names {}
    foreach iterm [$net getITerms] {
      lappend names [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
    }
    foreach bterm [$net getBTerms] {
      lappend names [$bterm getName]
    }
    dict set pins [$net getName] [lsort $names]
  }
  return $pins
}

# Place, orientation and footprint of a cell. The Vt flavours of a cell share one layout, so a Vt swap keeps the
# footprint and needs no new wires.
proc cell_place {inst vt_tags} {
  regsub "_([join $vt_tags |])\$" [[$inst getMaster] getName] {} footprint
  return [list {*}[$inst getLocation] [$inst getOrient] $footprint]
}

proc cell_places {block vt_tags} {
  set places {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isFiller]} continue
    dict set places [$inst getName] [cell_place $inst $vt_tags]
  }
  return $places
}

# Guides of every signal net, as lines of a guide file.
proc net_guides {block} {
  set guides {}
  foreach net [$block getNets] {
    if {[$net isSpecial]} continue
    set lines {}
    foreach guide [$net getGuides] {
      set box [$guide getBox]
      lappend lines "[$box xMin] [$box yMin] [$box xMax] [$box yMax] [[$guide getLayer] getName]"
    }
    dict set guides [$net getName] $lines
  }
  return $guides
}

# Cells that share a row with a listed cell and lie within the gap of it (in database units) on either side.
proc row_neighbours {block names gap} {
  set rows {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isFiller] || [$master isBlock]} continue
    set box [$inst getBBox]
    dict lappend rows [$box yMin] [list [$box xMin] [$box xMax] [$inst getName]]
  }
  set neighbours {}
  foreach name $names {
    set box [[$block findInst $name] getBBox]
    foreach cell [dict get $rows [$box yMin]] {
      lassign $cell xmin xmax other
      if {$other ne $name && $xmax >= [$box xMin] - $gap && $xmin <= [$box xMax] + $gap} {
        dict set neighbours $other 1
      }
    }
  }
  return [dict keys $neighbours]
}

# HOLD DELAY CELLS
# Each endpoint that still misses hold by the margin, and has the setup reserve to spare, gets one delay cell in
# front of its pin. Returns the number of cells added.
proc add_hold_cells {cell margin setup_reserve prefix} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set ends {}
  foreach path [find_timing_paths -path_delay min -group_path_count 100000 -slack_max $margin] {
    lappend ends [get_full_name [get_property $path endpoint]]
  }
  set count 0
  foreach name [lsort -unique $ends] {
    set pin [get_pins $name]
    set setup_slack [get_property $pin slack_max]
    if {$setup_slack < $setup_reserve} {
      utl::info FLW 48 "no delay cell in front of $name, with [format %.1f $setup_slack] ps of setup slack"
      continue
    }
    lassign [[sta::sta_to_db_pin $pin] getAvgXY] found x y
    set index [incr ::hold_cell_index]
    insert_buffer -buffer_cell $cell -load_pins $pin -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
      -buffer_name ${prefix}_$index -net_name ${prefix}_net_$index
    incr count
  }
  return $count
}

# DELAY CELLS ON SETUP PATHS
# Each delay cell on a path with less setup slack than the margin goes one size down, as long as every hold path
# through it keeps the hold margin. With exact on, delays are computed afresh after each change, since incremental
# timing on read parasitics after replace_cell once read -1198 ps, and a cell below the smallest size is taken out
# under the same test. Without it, on estimated parasitics, delays are computed afresh after each pass and no cell
# is taken out. Returns the numbers of cells sized down and taken out.
proc size_down_delay_cells {sizes setup_margin hold_margin exact} {
  set block [ord::get_db_block]
  set resized 0
  set removed 0
  for {set pass 1} {$pass <= 4} {incr pass} {
    set candidates {}
    foreach path [find_timing_paths -path_delay max -group_path_count 10000 -endpoint_path_count 1 \
                   -slack_max $setup_margin] {
      foreach point [get_property $path points] {
        set pin [get_property $point pin]
        if {[get_property $pin is_port]} continue
        set cell [get_cells -of_objects $pin]
        if {[lsearch $sizes [get_property $cell ref_name]] >= 0} {
          dict set candidates [get_full_name $cell] 1
        }
      }
    }
    set changed 0
    foreach name [dict keys $candidates] {
      set master [get_property [get_cells $name] ref_name]
      set size [lsearch $sizes $master]
      if {$size > 0} {
        replace_cell $name [lindex $sizes [expr {$size - 1}]]
        if {$exact} {
          sta::delays_invalid
        }
        if {[get_property [get_pins $name/Y] slack_min] < $hold_margin} {
          replace_cell $name $master
          if {$exact} {
            sta::delays_invalid
          }
          continue
        }
        incr resized
        incr changed
        continue
      }
      if {!$exact} continue
      set cell_delay [expr {[get_property [get_pins $name/Y] arrival_min_rise] - [get_property [get_pins $name/A] arrival_min_rise]}]
      if {[get_property [get_pins $name/Y] slack_min] - $cell_delay < $hold_margin} continue
      set inst [$block findInst $name]
      set input_net [[$inst findITerm A] getNet]
      set output_net [[$inst findITerm Y] getNet]
      if {[llength [$output_net getBTerms]]} continue
      foreach iterm [$output_net getITerms] {
        if {[$iterm getInst] ne $inst} {
          $iterm disconnect
          $iterm connect $input_net
        }
      }
      odb::dbInst_destroy $inst
      odb::dbNet_destroy $output_net
      sta::delays_invalid
      incr removed
      incr changed
    }
    sta::delays_invalid
    utl::info FLW 53 "delay cells on setup paths, pass $pass: $changed changed, setup\
      [format %.1f [sta::time_sta_ui [sta::worst_slack_cmd max]]] ps, hold [format %.1f [sta::time_sta_ui [sta::worst_slack_cmd min]]] ps"
    if {$changed == 0} break
  }
  return [list $resized $removed]
}

# SLEW DRIVERS
# The driver of each pin over its slew limit goes one size up within its function and Vt, by area. A driver with no
# larger size gets a buffer beside it that takes over its loads, once. Slew on ports is reported and left. Returns
# the number of cells resized or added.
# Splits the loads of a net by place, halving at the median load until each group holds at most max_loads, and puts
# each group behind a buffer at its centre, driven from the net. Returns the number of buffers.
proc split_net_loads {net_name buffer_cell max_loads prefix} {
  set block [ord::get_db_block]
  set net [$block findNet $net_name]
  set master [[ord::get_db] findMaster $buffer_cell]
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      set box [$iterm getBBox]
      lappend loads [list $iterm [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
    }
  }
  set groups [list $loads]
  while {[tcl::mathfunc::max {*}[lmap group $groups {llength $group}]] > $max_loads} {
    set halves {}
    foreach group $groups {
      if {[llength $group] > $max_loads} {
        lappend halves {*}[bisect_sinks $group]
      } else {
        lappend halves $group
      }
    }
    set groups $halves
  }
  foreach group $groups {
    set index [incr ::slew_buffer_index]
    set buffer [odb::dbInst_create $block $master ${prefix}_$index]
    set group_net [odb::dbNet_create $block ${prefix}_net_$index]
    lassign [sink_center $group] x y
    foreach sink $group {
      set iterm [lindex $sink 0]
      $iterm disconnect
      $iterm connect $group_net
    }
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $group_net
    $buffer setLocation [expr {$x - [$master getWidth] / 2}] [expr {$y - [$master getHeight] / 2}]
    $buffer setPlacementStatus PLACED
  }
  return [llength $groups]
}

proc upsize_slew_drivers {buffer_cell prefix {split_cell ""} {split_loads 0}} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  sta::redirect_string_begin
  report_check_types -max_slew -violators
  set text [sta::redirect_string_end]
  set drivers {}
  foreach line [split $text \n] {
    if {![regexp {^(\S+)\s+[-0-9.]+\s+[-0-9.]+\s+[-0-9.]+\s+\(VIOLATED\)$} [string trim $line] -> name]} continue
    set pin [get_pins -quiet $name]
    if {![llength $pin]} {
      utl::info FLW 49 "slew on port $name is left as it is"
      continue
    }
    set net [[sta::sta_to_db_pin $pin] getNet]
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        dict set drivers [[$iterm getInst] getName] [$net getName]
      }
    }
  }
  set count 0
  dict for {name net_name} $drivers {
    set inst [$block findInst $name]
    set master [[$inst getMaster] getName]
    set net [$block findNet $net_name]
    set load_count [expr {[$net getITermCount] - 1}]
    if {$split_loads > 0 && $load_count > $split_loads} {
      set buffers [split_net_loads $net_name $split_cell $split_loads ${prefix}_split]
      utl::info FLW 49 "$name ($master): $load_count loads of $net_name split under $buffers buffers"
      incr count
      continue
    }
    set best ""
    if {[regexp {^([A-Za-z0-9]+?)x[p0-9]+f?_(ASAP7_75t_[A-Z]+)$} $master -> function vt] && ![string match HB* $function]} {
      set area [get_property [lindex [get_lib_cells */$master] 0] area]
      foreach cell [get_lib_cells */${function}x*_$vt] {
        set cell_name [get_name $cell]
        if {![regexp "^${function}x\[p0-9\]+f?_$vt\$" $cell_name] || [get_property $cell dont_use]} continue
        set cell_area [get_property $cell area]
        if {$cell_area > $area && ($best eq "" || $cell_area < $best_area)} {
          set best $cell_name
          set best_area $cell_area
        }
      }
    }
    if {$best ne ""} {
      replace_cell $name $best
    } elseif {[dict exists $::slew_buffered $name]} {
      utl::info FLW 49 "$name ($master) has a slew buffer already"
      continue
    } else {
      dict set ::slew_buffered $name 1
      lassign [$inst getLocation] x y
      set index [incr ::slew_buffer_index]
      insert_buffer -net $net_name -buffer_cell $buffer_cell -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
        -buffer_name ${prefix}_$index -net_name ${prefix}_net_$index
      utl::info FLW 49 "$name ($master) has no larger size and drives ${prefix}_$index"
    }
    incr count
  }
  return $count
}

# CLOCK CONES
# Clock pins below one tree cell, through every cell of the tree (named clock_*) and every clock gate.
proc clock_cone_sinks {inst} {
  set sinks {}
  set front [list $inst]
  while {[llength $front]} {
    set next {}
    foreach cell $front {
      foreach output [$cell getITerms] {
        if {![$output isOutputSignal] || [$output getNet] eq "NULL"} continue
        foreach load [[$output getNet] getITerms] {
          if {[$load isOutputSignal]} continue
          set load_inst [$load getInst]
          if {[string match clock_* [$load_inst getName]] || [string match ICG* [[$load_inst getMaster] getName]]} {
            lappend next $load_inst
          } else {
            lappend sinks [get_pins [$load_inst getName]/[[$load getMTerm] getName]]
          }
        }
      }
    }
    set front $next
  }
  return $sinks
}

# Latest and earliest late arrival over a list of clock pins.
proc late_arrival_range {pins} {
  set latest -1e9
  set earliest 1e9
  foreach pin $pins {
    set arrival [get_property $pin arrival_max_rise]
    set latest [expr {max($latest, $arrival)}]
    set earliest [expr {min($earliest, $arrival)}]
  }
  return [list $latest $earliest]
}

# VT SWAPS
# Each line of the list names a cell and its new master. A swap keeps the cell's footprint and every wire.
proc apply_vt_swaps {path} {
  set block [ord::get_db_block]
  set handle [open $path]
  foreach line [split [read -nonewline $handle] \n] {
    # Read as text, not as a list, which would drop the backslashes that escape brackets in database names.
    if {![regexp {^(\S+)\s+(\S+)$} $line -> name master]} {
      utl::error FLW 63 "Vt swap line not read: $line"
    }
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
      utl::error FLW 63 "Vt swap of $name: no such cell"
    }
    $inst swapMaster [[ord::get_db] findMaster $master]
  }
  close $handle
}
