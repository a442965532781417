source [file dirname [file dirname [file normalize [info script]]]]/lib/stage.tcl
open_stage eco_repair

# DETAILED ROUTE
# Routed from the kept wires, run G's ECO stopped after 30 minutes at the start of the router's third iteration
# (DRT-1231, core_rdata[26]$_DFFE_PP_/SE without an access point): the router had computed pin access only for the
# 5,139 pins of changed nets and then ripped up an untouched scan-enable net. Every signal net is therefore routed
# again, within the guides that the detailed route of the route stage left for unchanged nets.
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $clock_min_layer-$max_routing_layer
read_guides $build_dir/eco_repair.guide
set block [ord::get_db_block]
foreach net [$block getNets] {
  if {![$net isSpecial] && [$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
detailed_route -output_drc $build_dir/eco_drc.rpt -save_guide_updates -verbose 1
save_stage eco_unfilled

# ANTENNAS
check_antennas -report_file $build_dir/eco_antenna.rpt

# FILL
filler_placement $filler_cells
global_connect
check_placement -verbose
save_stage eco
