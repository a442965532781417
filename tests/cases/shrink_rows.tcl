# Plants a fit fault: four rows in every five are taken out, as a design grown past its frozen outline would need.
read_db $::env(FAULT_SOURCE)
set block [ord::get_db_block]
set index 0
foreach row [$block getRows] {
  if {[incr index] % 5} {
    odb::dbRow_destroy $row
  }
}
puts "rows left: [llength [$block getRows]]"
write_db $::env(FAULT_TARGET)
