# Plants an outline fault: the die grows by 0.27 um to the north, as a re-derived outline would move it.
read_db $::env(FAULT_SOURCE)
set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set die [$block getDieArea]
set grown [odb::new_Rect [$die xMin] [$die yMin] [$die xMax] [expr {int([$die yMax] + 0.27 * $dbu)}]]
$block setDieArea $grown
puts "die now [[$block getDieArea] dy] high"
write_db $::env(FAULT_TARGET)
