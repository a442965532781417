# Plants a floorplan fault: one staging macro is pushed 6 um west, into its own pin channel.
read_db $::env(FAULT_SOURCE)
set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
foreach inst [$block getInsts] {
  if {[string match *u_stage1_lo* [$inst getName]] && [[$inst getMaster] isBlock]} {
    lassign [$inst getLocation] x y
    $inst setPlacementStatus PLACED
    $inst setLocation [expr {$x - 6 * $dbu}] $y
    $inst setPlacementStatus FIRM
    puts "moved [$inst getName]"
  }
}
write_db $::env(FAULT_TARGET)
