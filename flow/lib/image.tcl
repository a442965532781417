source [file dirname [file normalize [info script]]]/stage.tcl
read_db $build_dir/$::env(IMAGE_STAGE).odb

# Boxes in microns, one per line, for image.py
set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
proc box_line {kind box} {
  global dbu
  return "$kind [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}] [expr {[$box xMax] / double($dbu)}] [expr {[$box yMax] / double($dbu)}]"
}
set handle [open $build_dir/$::env(IMAGE_STAGE).boxes w]
puts $handle [box_line die [$block getDieArea]]
puts $handle [box_line core [$block getCoreArea]]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    set kind macro
  } elseif {[string match TAPCELL* [$master getName]]} {
    set kind tap
  } elseif {[$inst isPlaced]} {
    set kind [expr {[string match SDF* [$master getName]] || [string match DFF* [$master getName]] ? "flop" : "cell"}]
  } else {
    continue
  }
  puts $handle [box_line $kind [$inst getBBox]]
}
foreach blockage [$block getBlockages] {
  puts $handle [box_line [expr {[$blockage isSoft] ? "soft" : "hard"}] [$blockage getBBox]]
}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  foreach pin [$bterm getBPins] {
    puts $handle [box_line pin [$pin getBBox]]
  }
}
close $handle
