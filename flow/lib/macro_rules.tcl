# Shared by the floorplan stage and the floorplan check. Distances are in microns.

proc macro_insts {} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock]} {
      lappend found $inst
    }
  }
  return $found
}

proc inst_box {inst} {
  set box [$inst getBBox]
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  return [list [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}] \
               [expr {[$box xMax] / double($dbu)}] [expr {[$box yMax] / double($dbu)}]]
}

proc core_box {} {
  set box [[ord::get_db_block] getCoreArea]
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  return [list [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}] \
               [expr {[$box xMax] / double($dbu)}] [expr {[$box yMax] / double($dbu)}]]
}

proc hard_blockage_covers {x1 y1 x2 y2} {
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  foreach blockage [[ord::get_db_block] getBlockages] {
    if {[$blockage isSoft]} continue
    set box [$blockage getBBox]
    if {[$box xMin] <= round($x1 * $dbu) && [$box yMin] <= round($y1 * $dbu)
        && [$box xMax] >= round($x2 * $dbu) && [$box yMax] >= round($y2 * $dbu)} {
      return 1
    }
  }
  return 0
}

# Each entry is {inst side gap x1 y1 x2 y2}: the free gap on one side of a macro up to the next macro or the core edge,
# over the stretch where the two face each other.
proc macro_gaps {} {
  set core [core_box]
  set macros [macro_insts]
  set gaps {}
  foreach inst $macros {
    lassign [inst_box $inst] lx ly ux uy
    foreach side {west east south north} {
      switch $side {
        west  { set gap [expr {$lx - [lindex $core 0]}]; set span [list $ly $uy] }
        east  { set gap [expr {[lindex $core 2] - $ux}]; set span [list $ly $uy] }
        south { set gap [expr {$ly - [lindex $core 1]}]; set span [list $lx $ux] }
        north { set gap [expr {[lindex $core 3] - $uy}]; set span [list $lx $ux] }
      }
      set facing_span $span
      foreach other $macros {
        if {$other eq $inst} continue
        lassign [inst_box $other] olx oly oux ouy
        if {$side in {west east}} {
          set low [expr {max($ly, $oly)}]
          set high [expr {min($uy, $ouy)}]
          set distance [expr {$side eq "west" ? $lx - $oux : $olx - $ux}]
        } else {
          set low [expr {max($lx, $olx)}]
          set high [expr {min($ux, $oux)}]
          set distance [expr {$side eq "south" ? $ly - $ouy : $oly - $uy}]
        }
        if {$high - $low <= 0.001 || $distance < -0.001} continue
        if {$distance < $gap} {
          set gap $distance
          set facing_span [list $low $high]
        }
      }
      lassign $facing_span low high
      switch $side {
        west  { set box [list [expr {$lx - $gap}] $low $lx $high] }
        east  { set box [list $ux $low [expr {$ux + $gap}] $high] }
        south { set box [list $low [expr {$ly - $gap}] $high $ly] }
        north { set box [list $low $uy $high [expr {$uy + $gap}]] }
      }
      lappend gaps [list $inst $side $gap {*}$box]
    }
  }
  return $gaps
}

proc pin_side {inst} {
  switch [$inst getOrient] {
    R0 { return west }
    MY { return east }
  }
  return ""
}

# Returns one line per broken rule; an empty list means the macros are legal.
proc macro_faults {channel_width} {
  set faults {}
  set core [core_box]
  set macros [macro_insts]
  foreach inst $macros {
    set name [$inst getName]
    lassign [inst_box $inst] lx ly ux uy
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
      lappend faults "$name is not fixed ([$inst getPlacementStatus])"
    }
    if {[$inst getOrient] ni {R0 MY}} {
      lappend faults "$name has orientation [$inst getOrient], not R0 or MY"
    }
    if {$lx < [lindex $core 0] - 0.001 || $ly < [lindex $core 1] - 0.001
        || $ux > [lindex $core 2] + 0.001 || $uy > [lindex $core 3] + 0.001} {
      lappend faults "$name lies outside the core"
    }
    foreach other $macros {
      if {$other eq $inst || [$other getName] < $name} continue
      lassign [inst_box $other] olx oly oux ouy
      if {min($ux, $oux) - max($lx, $olx) > 0.001 && min($uy, $ouy) - max($ly, $oly) > 0.001} {
        lappend faults "$name overlaps [$other getName]"
      }
    }
  }
  foreach entry [macro_gaps] {
    lassign $entry inst side gap x1 y1 x2 y2
    set name [$inst getName]
    if {$side eq [pin_side $inst] && $gap < $channel_width - 0.001} {
      lappend faults "$name has its pins on the $side side facing a [format %.2f $gap] um channel"
    }
    if {$gap > 0.001 && $gap < $channel_width - 0.001 && ![hard_blockage_covers $x1 $y1 $x2 $y2]} {
      lappend faults "$name leaves an open [format %.2f $gap] um gap on its $side side"
    }
  }
  return $faults
}
