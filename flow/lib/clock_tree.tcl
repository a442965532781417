# SINK GEOMETRY
# Sinks are lists of {iterm x y}, with the pin's centre in database units.
proc clock_sink {iterm} {
  set box [$iterm getBBox]
  return [list $iterm [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc clock_loads {net} {
  set sinks {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend sinks [clock_sink $iterm]
    }
  }
  return $sinks
}

proc sink_center {sinks} {
  set sum_x 0
  set sum_y 0
  foreach sink $sinks {
    incr sum_x [lindex $sink 1]
    incr sum_y [lindex $sink 2]
  }
  return [list [expr {$sum_x / [llength $sinks]}] [expr {$sum_y / [llength $sinks]}]]
}

# Halves a group of sinks across its longer side, at the median sink.
proc bisect_sinks {sinks} {
  set xs [lsort -integer [lmap sink $sinks {lindex $sink 1}]]
  set ys [lsort -integer [lmap sink $sinks {lindex $sink 2}]]
  set index [expr {[lindex $xs end] - [lindex $xs 0] >= [lindex $ys end] - [lindex $ys 0] ? 1 : 2}]
  set sorted [lsort -integer -index $index $sinks]
  set half [expr {[llength $sorted] / 2}]
  return [list [lrange $sorted 0 [expr {$half - 1}]] [lrange $sorted $half end]]
}

# Number of halvings that brings a group down to the leaf size.
proc leaf_depth {count leaf_size} {
  set depth 0
  while {$count > $leaf_size} {
    set count [expr {($count + 1) / 2}]
    incr depth
  }
  return $depth
}

# BUFFER PLACEMENT
# A centre can fall on a macro or outside the rows. The buffer is moved in the four directions in 1 um steps, and
# the nearest free spot is kept, so that legalization does not carry it across a macro.
proc clock_spot {x y} {
  set block [ord::get_db_block]
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  set core [$block getCoreArea]
  set margin [expr {2 * $dbu}]
  set boxes {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      set box [$inst getBBox]
      lappend boxes [list [expr {[$box xMin] - $margin}] [expr {[$box yMin] - $margin}] \
        [expr {[$box xMax] + $margin}] [expr {[$box yMax] + $margin}]]
    }
  }
  set x_min [expr {[$core xMin] + $margin}]
  set x_max [expr {[$core xMax] - $margin}]
  set y_min [expr {[$core yMin] + $margin}]
  set y_max [expr {[$core yMax] - $margin}]
  set x [expr {min(max($x, $x_min), $x_max)}]
  set y [expr {min(max($y, $y_min), $y_max)}]
  set best ""
  foreach {step_x step_y} {1 0 -1 0 0 1 0 -1} {
    for {set distance 0} {$distance < 400} {incr distance} {
      set try_x [expr {$x + $step_x * $distance * $dbu}]
      set try_y [expr {$y + $step_y * $distance * $dbu}]
      if {$try_x < $x_min || $try_x > $x_max || $try_y < $y_min || $try_y > $y_max} break
      set blocked 0
      foreach box $boxes {
        lassign $box x1 y1 x2 y2
        if {$try_x > $x1 && $try_x < $x2 && $try_y > $y1 && $try_y < $y2} {
          set blocked 1
          break
        }
      }
      if {!$blocked} {
        if {$best eq "" || $distance < $best_distance} {
          set best [list $try_x $try_y]
          set best_distance $distance
        }
        break
      }
    }
  }
  return $best
}

# Places a clock buffer with its centre at x y (database units), drives it from a net and returns its output net.
proc add_clock_buffer {cell name x y source_net} {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster $cell]
  lassign [clock_spot $x $y] x y
  set buffer [odb::dbInst_create $block $master $name]
  set net [odb::dbNet_create $block ${name}_net]
  $net setSigType CLOCK
  [$buffer findITerm A] connect $source_net
  [$buffer findITerm Y] connect $net
  $buffer setLocation [expr {$x - [$master getWidth] / 2}] [expr {$y - [$master getHeight] / 2}]
  $buffer setPlacementStatus PLACED
  return $net
}

proc move_sinks {sinks net} {
  foreach sink $sinks {
    set iterm [lindex $sink 0]
    $iterm disconnect
    $iterm connect $net
  }
}

# LEAF CLUSTERS
# Sinks are halved at the median until a group holds at most the leaf size, or until the group count reaches the
# cap, and each group gets a buffer at its centre.
proc split_sinks {sinks depth} {
  set groups [list $sinks]
  for {set level 0} {$level < $depth} {incr level} {
    set halves {}
    foreach group $groups {
      lappend halves {*}[bisect_sinks $group]
    }
    set groups $halves
  }
  return $groups
}

proc add_leaf_buffers {sinks source_net cell leaf_size max_depth prefix} {
  set depth [expr {min([leaf_depth [llength $sinks] $leaf_size], $max_depth)}]
  foreach group [split_sinks $sinks $depth] {
    lassign [sink_center $group] x y
    move_sinks $group [add_clock_buffer $cell ${prefix}_[incr ::clock_leaf_count] $x $y $source_net]
  }
}

# Halves a box across its longer side and returns each half that holds sinks as box, sinks.
proc halve_box {sinks box} {
  lassign $box x1 y1 x2 y2
  set x [expr {($x1 + $x2) / 2}]
  set y [expr {($y1 + $y2) / 2}]
  set low {}
  set high {}
  if {$x2 - $x1 >= $y2 - $y1} {
    foreach sink $sinks {
      if {[lindex $sink 1] < $x} {lappend low $sink} else {lappend high $sink}
    }
    set boxes [list [list $x1 $y1 $x $y2] [list $x $y1 $x2 $y2]]
  } else {
    foreach sink $sinks {
      if {[lindex $sink 2] < $y} {lappend low $sink} else {lappend high $sink}
    }
    set boxes [list [list $x1 $y1 $x2 $y] [list $x1 $y $x2 $y2]]
  }
  set halves {}
  foreach half [list $low $high] half_box $boxes {
    if {[llength $half]} {
      lappend halves $half_box $half
    }
  }
  return $halves
}

# H-TREE
# The box is halved across its longer side at every depth, so that every branch of one depth has the same length.
# levels gives the cell placed at the centre of the box at each depth, or an empty string for a plain branch point.
# Each placed cell's output net is kept in ::clock_tree_nets under its depth, with its location, for the SRAM
# hook-up. Below the last depth the sinks of each box get leaf buffers.
proc grow_h_tree {sinks box depth levels leaf source_net prefix} {
  lassign $box x1 y1 x2 y2
  set x [expr {($x1 + $x2) / 2}]
  set y [expr {($y1 + $y2) / 2}]
  set cell [lindex $levels $depth]
  set index 0
  if {[dict exists $::clock_tree_nets $depth]} {
    set index [llength [dict get $::clock_tree_nets $depth]]
  }
  if {$cell ne ""} {
    set source_net [add_clock_buffer $cell ${prefix}_${depth}_$index $x $y $source_net]
    dict lappend ::clock_tree_nets $depth [list $source_net $x $y]
  }
  if {$depth == [llength $levels] - 1} {
    lassign $leaf leaf_cell leaf_size max_depth
    add_leaf_buffers $sinks $source_net $leaf_cell $leaf_size $max_depth ${prefix}_leaf
    return
  }
  foreach {half_box half} [halve_box $sinks $box] {
    grow_h_tree $half $half_box [expr {$depth + 1}] $levels $leaf $source_net $prefix
  }
}

# Nearest kept net of one depth to a point, by Manhattan distance to its driver.
proc nearest_tree_net {nets depth x y} {
  set best ""
  foreach entry [dict get $nets $depth] {
    lassign $entry net net_x net_y
    set distance [expr {abs($net_x - $x) + abs($net_y - $y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $net
      set best_distance $distance
    }
  }
  return [list $best $best_distance]
}

# LINES
# A driver at the start point and inverting repeaters at equal steps along the path through the given points, the
# last one at the path's end. The repeater count is made even, so that the line keeps the clock's polarity.
# Returns the last net.
proc add_line {driver cell spacing points source_net prefix} {
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  set legs {}
  set length 0
  foreach {x1 y1} [lrange $points 0 end-2] {x2 y2} [lrange $points 2 end] {
    set leg [expr {abs($x2 - $x1) + abs($y2 - $y1)}]
    lappend legs [list $x1 $y1 $x2 $y2 $leg]
    incr length $leg
  }
  set steps [expr {max(2, int(ceil($length / double($dbu) / $spacing)))}]
  if {$steps % 2} {
    incr steps
  }
  lassign $points x y
  set source_net [add_clock_buffer $driver ${prefix}_0 $x $y $source_net]
  for {set step 1} {$step <= $steps} {incr step} {
    set along [expr {$length * $step / double($steps)}]
    foreach leg $legs {
      lassign $leg x1 y1 x2 y2 leg_length
      if {$along <= $leg_length || $leg eq [lindex $legs end]} {
        set fraction [expr {$leg_length ? min(1.0, $along / double($leg_length)) : 1.0}]
        set x [expr {$x1 + round(($x2 - $x1) * $fraction)}]
        set y [expr {$y1 + round(($y2 - $y1) * $fraction)}]
        break
      }
      set along [expr {$along - $leg_length}]
    }
    set source_net [add_clock_buffer $cell ${prefix}_$step $x $y $source_net]
  }
  return $source_net
}

# A path from the root to a tap that is made as long as the longest line, so that every line has the same wire and
# the same repeaters at every corner. It runs past the tap, away from the root, and turns back, taking room in x
# first and then in y, inside the box. A path that finds too little room stays shorter, and padding makes up the
# rest.
proc matched_path {root_x root_y tap_x tap_y length box} {
  lassign $box x1 y1 x2 y2
  set extra [expr {max(0, ($length - abs($tap_x - $root_x) - abs($tap_y - $root_y)) / 2)}]
  if {$extra == 0} {
    return [list $root_x $root_y $tap_x $tap_y]
  }
  set step_x [expr {$tap_x >= $root_x ? min($extra, $x2 - $tap_x) : -min($extra, $tap_x - $x1)}]
  set rest [expr {$extra - abs($step_x)}]
  set step_y [expr {$tap_y >= $root_y ? min($rest, $y2 - $tap_y) : -min($rest, $tap_y - $y1)}]
  return [list $root_x $root_y [expr {$tap_x + $step_x}] [expr {$tap_y + $step_y}] $tap_x $tap_y]
}

# REGIONS
# The sinks' box is halved as in the H-tree down to a depth, and each box that holds sinks is returned with them.
proc split_regions {sinks box depth} {
  if {$depth == 0} {
    return [list [list $box $sinks]]
  }
  set regions {}
  foreach {half_box half} [halve_box $sinks $box] {
    lappend regions {*}[split_regions $half $half_box [expr {$depth - 1}]]
  }
  return $regions
}

# DELAY PADDING
# Puts a chain of buffers in front of one pin, beside it.
proc add_padding {iterm cell count prefix} {
  set source_net [$iterm getNet]
  set box [[$iterm getInst] getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  $iterm disconnect
  for {set index 0} {$index < $count} {incr index} {
    set source_net [add_clock_buffer $cell ${prefix}_$index $x $y $source_net]
  }
  $iterm connect $source_net
}

# Takes the pad buffer in front of one pin out again.
proc remove_padding {iterm} {
  set padded_net [$iterm getNet]
  set pad [net_driver $padded_net]
  set source_net [[$pad findITerm A] getNet]
  $iterm disconnect
  odb::dbInst_destroy $pad
  odb::dbNet_destroy $padded_net
  $iterm connect $source_net
}

proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return ""
}

# TIMING
# Latest clock arrival at the flops of each group, on parasitics estimated afresh.
proc latest_arrivals {groups} {
  estimate_parasitics -placement
  set latest {}
  foreach sinks $groups {
    set group_latest 0.0
    foreach sink $sinks {
      set iterm [lindex $sink 0]
      set pin [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
      set group_latest [expr {max($group_latest, [get_property $pin arrival_max_rise])}]
    }
    lappend latest $group_latest
  }
  return $latest
}
