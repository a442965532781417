source [file dirname [file dirname [file normalize [info script]]]]/lib/stage.tcl
source $flow_dir/lib/macro_rules.tcl
source $flow_dir/slc/scan.tcl

# NETLIST
read_views
read_verilog $build_dir/synth.v
link_design $design_name
read_constraints
check_constraints
set_dont_use_cells

# SCAN FLOPS
swap_scan_flops

# OUTLINE
set die_width [expr {$core_width + 2 * $core_margin}]
set die_height [expr {$core_height + 2 * $core_margin}]
initialize_floorplan -site $place_site \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_margin $core_margin [expr {$core_margin + $core_width}] [expr {$core_margin + $core_height}]]
source $tracks_tcl

# UTILIZATION AT SET-UP
set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}
set handle [open $build_dir/outline.txt w]
puts $handle "cell_area_um2 [format %.1f $cell_area]"
puts $handle "macro_area_um2 [format %.1f $macro_area]"
puts $handle "core_width_um [format %.3f $core_width]"
puts $handle "core_height_um [format %.3f $core_height]"
puts $handle "setup_utilization_pct [format %.2f [expr {100.0 * ($cell_area + $macro_area) / ($core_width * $core_height)}]]"
close $handle

# MACROS
# Positions count from the core's southwest corner. R0 puts a macro's pins on its west edge and MY on its east edge.
# The bottom edge is rounded to the M4 pitch so that every M4 pin is on a track. Macros under the north edge round
# down and all others round up, which keeps every macro inside the core and no channel below its width.
proc place_at {inst x y orientation} {
  global core_margin core_height
  set pitch 0.048
  set location_x [expr {0.001 * round(1000 * ($core_margin + $x))}]
  set height [lindex [macro_size $inst] 1]
  if {$y + $height > $core_height - 0.001} {
    set location_y [expr {$pitch * floor(($core_margin + $y) / $pitch + 1e-6)}]
  } else {
    set location_y [expr {$pitch * ceil(($core_margin + $y) / $pitch - 1e-6)}]
  }
  place_macro -macro_name [$inst getName] -location [list $location_x $location_y] -orientation $orientation -exact
}

proc find_macros {master pattern} {
  set found {}
  foreach inst [macro_insts] {
    if {[[$inst getMaster] getName] eq $master && [string match $pattern [$inst getName]]} {
      lappend found $inst
    }
  }
  if {![llength $found]} {
    utl::error FLW 10 "no $master instance matches $pattern"
  }
  return [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $found]
}

proc macro_size {inst} {
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  set master [$inst getMaster]
  return [list [expr {[$master getWidth] / double($dbu)}] [expr {[$master getHeight] / double($dbu)}]]
}

# Staging banks stand in four columns on the south edge, each with its pin channel to the west. The two macros of a
# bank stand a small gap apart, because the upper one has read-data pins on its bottom edge, and abutted, the router
# left an M4 spacing fault at each pair. The gap takes a hard blockage below.
foreach inst [find_macros fakeram_256x128 *u_stage*_*] {
  if {![regexp {u_stage(\d)_(lo|hi)} [$inst getName] -> bank half]} {
    utl::error FLW 11 "cannot read the bank of [$inst getName]"
  }
  lassign [macro_size $inst] width height
  set x [expr {$west_strip + $channel_width + $bank * ($channel_width + $width)}]
  set y [expr {$half eq "lo" ? 0 : $height + $stack_gap}]
  place_at $inst $x $y R0
  set middle_x [expr {max([info exists middle_x] ? $middle_x : 0, $x + $width)}]
}

# The back-pointer pair faces across one channel east of the staging columns.
set source_pointer [find_macros fakeram_256x128 *u_bptr_src*]
set dest_pointer [find_macros fakeram_256x128 *u_bptr_dst*]
lassign [macro_size $source_pointer] pointer_width pointer_height
place_at $source_pointer $middle_x 0 MY
place_at $dest_pointer [expr {$middle_x + $pointer_width + $channel_width}] 0 R0

# The bitmap window sits above the pair and the free queue under the north edge, both with pins to the east.
set window [find_macros fakeram7_64x256 *]
place_at $window $middle_x [expr {$pointer_height + $channel_width}] MY
set queue [find_macros fakeram_256x64 *]
lassign [macro_size $queue] queue_width queue_height
place_at $queue $middle_x [expr {$core_height - $queue_height}] MY

# Record banks are two facing pairs in the northeast corner, backs together in the middle.
set banks [find_macros fakeram7_2048x39 *u_bank*]
lassign [macro_size [lindex $banks 0]] bank_width bank_height
set x [expr {$core_width - 4 * $bank_width - 2 * $record_channel}]
foreach inst $banks orientation {MY R0 MY R0} step [list $record_channel 0 $record_channel 0] {
  place_at $inst $x [expr {$core_height - $bank_height}] $orientation
  set x [expr {$x + $bank_width + $step}]
}

# The group table takes the southeast pocket under the banks, beside the selector.
set groups [find_macros fakeram7_128x64 *]
lassign [macro_size $groups] group_width group_height
place_at $groups [expr {$core_width - $group_width}] 0 R0

# Slivers left by snapping macros to the track grid are closed with hard blockages.
foreach entry [macro_gaps] {
  lassign $entry inst side gap x1 y1 x2 y2
  if {$gap > 0.0005 && $gap < $channel_width} {
    odb::dbBlockage_create $block [expr {round($x1 * $dbu)}] [expr {round($y1 * $dbu)}] \
      [expr {round($x2 * $dbu)}] [expr {round($y2 * $dbu)}]
  }
}

# Pin channels keep their open ends clear of global placement.
foreach entry [macro_gaps] {
  lassign $entry inst side gap x1 y1 x2 y2
  if {$side ne [pin_side $inst] || $gap >= 2 * $channel_width} continue
  set depth [expr {min($mouth_depth, ($y2 - $y1) / 2)}]
  foreach {low high} [list $y1 [expr {$y1 + $depth}] [expr {$y2 - $depth}] $y2] {
    set blockage [odb::dbBlockage_create $block [expr {round($x1 * $dbu)}] [expr {round($low * $dbu)}] \
      [expr {round($x2 * $dbu)}] [expr {round($high * $dbu)}]]
    $blockage setSoft
  }
}

set faults [macro_faults $channel_width]
if {[llength $faults]} {
  utl::error FLW 12 "illegal macro placement:\n[join $faults \n]"
}

# TAPS
tapcell -distance $tap_distance -tapcell_master $tap_cell -endcap_master $tap_cell \
  -halo_width_x $macro_halo -halo_width_y $macro_halo

# PINS
set clock_y [expr {$core_margin + 4.0}]
place_pin -pin_name clk -layer $pin_layer_horizontal -location [list 0 $clock_y] -force_to_die_boundary
# The pins of each AXI channel and each link stay together, so that the output registers that a ready input
# enables can sit near that input. Spread along the whole south edge, the W channel's 289 output registers were
# about 430 ps of buffers away from m_axi_wready.
foreach pattern {m_axi_aw* m_axi_w* m_axi_b* m_axi_ar* m_axi_r* free_* commit_*} {
  set_io_pin_constraint -group -pin_names [get_ports $pattern]
}
source $flow_dir/slc/pins.tcl

save_stage floorplan
report_stage floorplan
