source [file dirname [file dirname [file normalize [info script]]]]/lib/stage.tcl
source $flow_dir/slc/scan.tcl
source $flow_dir/lib/eco.tcl
open_stage clock
unset_dont_use $hold_cells
set ::env(MIN_ROUTING_LAYER) $min_routing_layer
set ::env(MAX_ROUTING_LAYER) $max_routing_layer
set ::env(MIN_CLK_ROUTING_LAYER) $clock_min_layer
source $platform_dir/fastroute.tcl
source $setrc_tcl
set_wire_rc -clock -layer $clock_estimate_layer

# LAYER ADJUSTMENTS
# Over the staging columns M6 is the only horizontal layer left, so east-west traffic from the AXI pins overflowed
# it by one or two tracks a cell at the platform's 25% derating. It is derated less than the other layers.
set_global_routing_layer_adjustment M6 $m6_adjustment

# BUFFER CHAINS
# Setup repair at placement once strung 36 BUFx2 one after another on a single net, about 750 ps on that path.
# Runs of single-fanout buffers that the repair added are taken out by name here, and the repairs below size the
# path again. remove_buffers with no names would strip every buffer, the clock tree too.
set block [ord::get_db_block]
set next {}
foreach inst [$block getInsts] {
  if {![string match rebuffer* [$inst getName]]} continue
  set output [[$inst findITerm Y] getNet]
  if {$output eq "NULL" || [$output getITermCount] != 2 || [$output getBTermCount] != 0} continue
  foreach load [$output getITerms] {
    set load_inst [$load getInst]
    if {$load_inst ne $inst && [string match rebuffer* [$load_inst getName]]} {
      dict set next [$inst getName] [$load_inst getName]
    }
  }
}
set heads [dict keys $next]
foreach follower [dict values $next] {
  set heads [lsearch -all -inline -not -exact $heads $follower]
}
set chain_buffers {}
foreach head $heads {
  set chain [list $head]
  while {[dict exists $next [lindex $chain end]]} {
    lappend chain [dict get $next [lindex $chain end]]
  }
  if {[llength $chain] >= $buffer_chain_limit} {
    lappend chain_buffers {*}$chain
  }
}
utl::info FLW 50 "buffer chains: [llength $chain_buffers] buffers in runs of $buffer_chain_limit or more"
if {[llength $chain_buffers]} {
  remove_buffers {*}$chain_buffers
}

# SCAN INPUT BUFFERS
buffer_scan_inputs $scan_input_buffer
detailed_placement

# GLOBAL ROUTE
# M8 and M9 carry the supply mesh only, so signals and clocks end at M7. The non-leaf clock nets keep to M6 and M7,
# and where their double spacing overflows a round of extra iterations ends by taking the rule off the nets that
# still overflow (GRT-0273). On run L's placement with the tree before padding, rounds of 30 iterations took the
# overflow to 0 in 18 minutes with the rule taken off 7 of the 989 clock nets.
global_route -congestion_iterations 30 -congestion_report_file $build_dir/congestion.rpt -verbose
estimate_parasitics -global_routing
report_stage global_route_first

# REPAIR ON ROUTED PARASITICS
# Slew and load are repaired 20% inside the limits. On run G the extracted slews came out up to 7% over the limit
# on scan-enable leaves that the global-route estimate had passed.
set design_margin 20
global_route -start_incremental
repair_design -slew_margin $design_margin -cap_margin $design_margin
# Vt swaps, sizing, pin swaps and buffer removal on every failing endpoint, in a bounded number of moves, toward a
# margin that covers the loss from routed estimates to extracted wires. New buffers stay out: the full move set spent
# over 25 minutes in its first pass on the built tree. Run F repaired a quarter of the endpoints in 400 moves and
# reached -66.8 ps here and -100.7 ps on extracted wires.
repair_timing -setup -setup_margin $route_setup_margin -sequence "unbuffer,vt_swap,sizeup,swap" -skip_last_gasp \
  -skip_gate_cloning -max_iterations $setup_repair_moves

if {[catch {repair_timing -hold -hold_margin $hold_margin -max_buffer_percent $hold_buffer_percent} message]} {
  utl::warn FLW 32 "hold repair stopped: $message"
}

# SCAN PATHS
# Slew on the scan-enable trees, and hold on the scan inputs and the shift paths between flops.
open_scan_paths
repair_design -slew_margin $design_margin -cap_margin $design_margin
if {[catch {repair_timing -hold -hold_margin $hold_margin -max_buffer_percent $hold_buffer_percent} message]} {
  utl::warn FLW 33 "scan hold repair stopped: $message"
}
read_constraints

# DELAY CELLS ON SETUP PATHS
# Registers at the AXI W and commit ports can sit on a clock line that is early at SS and late at FF against the
# reference register that their port budgets count from (run K: commit_data clocked at 316.9 ps at SS and 300.9 ps
# at FF, the reference at 390.6 and 216.1). Their input paths then need delay for hold at FF, and the hold repairs
# above put in HB4xp67 cells of 165 to 181 ps at SS, which left the paths from m_axi_wready and commit_ready
# 98 to 107 ps short of setup with up to 67.7 ps of hold slack at FF. Each delay cell on a path inside the setup
# margin is sized down one step a pass where hold keeps its margin, in the functional mode, before legalization.
set delay_sizes {HB1xp67_ASAP7_75t_R HB2xp67_ASAP7_75t_R HB3xp67_ASAP7_75t_R HB4xp67_ASAP7_75t_R}
lassign [size_down_delay_cells $delay_sizes $route_setup_margin $hold_margin 0] delay_cells_resized
utl::info FLW 54 "$delay_cells_resized delay cells sized down"

# SETUP AFTER THE HOLD REPAIRS
# The hold repairs buffer paths between clock lines whose early and late arrivals differ by about 60 ps, and with
# their cells in, run K ended the stage at -68.2 ps, where a setup repair after them reached -43.7 ps in a trial. That
# repair, without new buffers, follows them here, and a hold miss that it leaves gets a delay cell in front of the
# failing pin where setup has the reserve.
if {[sta::time_sta_ui [sta::worst_slack_cmd max]] < $route_setup_margin} {
  repair_timing -setup -setup_margin $route_setup_margin -sequence "vt_swap,sizeup,swap" -skip_last_gasp \
    -skip_gate_cloning -max_iterations $setup_repair_moves
}
set hold_cell_index 0
for {set pass 1} {$pass <= $eco_hold_passes} {incr pass} {
  set added [add_hold_cells $eco_hold_cell $hold_margin $eco_hold_setup_reserve route_hold]
  utl::info FLW 56 "hold pass $pass after the setup repair: $added delay cells, setup\
    [format %.1f [sta::time_sta_ui [sta::worst_slack_cmd max]]] ps, hold [format %.1f [sta::time_sta_ui [sta::worst_slack_cmd min]]] ps"
  if {$added == 0} break
}
detailed_placement
check_placement -verbose
global_route -end_incremental -congestion_report_file $build_dir/congestion_repair.rpt

# ANTENNAS
check_antennas -report_file $build_dir/antenna_global.rpt

estimate_parasitics -global_routing
write_guides $build_dir/route.guide
save_stage global_route
report_stage global_route
