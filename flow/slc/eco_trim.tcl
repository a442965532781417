source [file dirname [file dirname [file normalize [info script]]]]/lib/stage.tcl
# ECO_STAGE names the repaired database and its guides (eco_trim_repair, or eco_slew_repair for the slew round),
# and ECO_ROUTED the routed one.
set eco_stage [expr {[info exists ::env(ECO_STAGE)] ? $::env(ECO_STAGE) : "eco_trim_repair"}]
set eco_routed [expr {[info exists ::env(ECO_ROUTED)] ? $::env(ECO_ROUTED) : "eco_trim"}]
open_stage $eco_stage

# DETAILED ROUTE FROM KEPT WIRES
# The trim round changes a few hundred nets, and every other net keeps its wires, so that the clock and the paths
# that the first ECO route timed stay as extracted. The router computes pin access for the nets without wires only,
# and on run G it then ripped up an untouched scan-enable net and stopped with DRT-1231 (a pin without an access
# point). Each such stop takes the wires off the nets of the pins that the router names, and the route starts
# again, at most four times; a stop of another kind, or a fifth, ends the stage. On run L the first attempt stopped
# so in its third iteration, 1 h 40 min in, at the SI pin of u_seq.class_size[3][0] and the SE pin of
# u_mover.wfifo[3][70].
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $clock_min_layer-$max_routing_layer
set block [ord::get_db_block]
for {set attempt 1} {$attempt <= 5} {incr attempt} {
  read_guides $build_dir/$eco_stage.guide
  # The stop's message is the code alone; the pins are named in the router's own lines, which tee keeps.
  set route_log ""
  if {![catch {tee -variable route_log [list detailed_route -output_drc $build_dir/${eco_routed}_drc.rpt \
                                          -save_guide_updates -verbose 1]} message]} {
    break
  }
  if {![string match *DRT-1231* $message] || $attempt == 5} {
    utl::error FLW 65 "$eco_routed route, attempt $attempt: $message"
  }
  set nets {}
  foreach {line pin} [regexp -all -inline {DRT-1231\] Pin (\S+) does not have access point} $route_log] {
    set iterm [$block findITerm $pin]
    if {$iterm eq "NULL"} {
      set iterm [$block findITerm [string map {\\ ""} $pin]]
    }
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
      utl::error FLW 65 "$eco_routed route, attempt $attempt: pin $pin of DRT-1231 not found"
    }
    lappend nets [$iterm getNet]
  }
  if {![llength $nets]} {
    utl::error FLW 65 "$eco_routed route, attempt $attempt: no pin named in the router's DRT-1231 lines"
  }
  foreach net [lsort -unique $nets] {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
    utl::info FLW 66 "attempt $attempt stopped at a pin of [$net getName]: its wires are taken off"
  }
}
save_stage ${eco_routed}_unfilled

# ANTENNAS
check_antennas -report_file $build_dir/${eco_routed}_antenna.rpt

# FILL
filler_placement $filler_cells
global_connect
check_placement -verbose
save_stage $eco_routed
