set flow_dir [file dirname [file dirname [file normalize [info script]]]]
source $flow_dir/slc/setup.tcl
source $flow_dir/lib/platform.tcl
set build_dir $::env(BUILD_DIR)
set sdc_file $::env(SDC_FILE)
set_thread_count $thread_count

# LIBRARIES AND VIEWS
# With no corner named, the slow and fast corners are loaded together for the stages. The checks and the hand-off
# views name one corner, so that no arrival mixes two corners.
proc read_views {{corner ""}} {
  global tech_lef cell_lefs macro_lefs slow_corner fast_corner
  read_lef $tech_lef
  foreach lef [concat $cell_lefs $macro_lefs] {
    read_lef $lef
  }
  # Cell names of the SS and FF views differ in a few arcs, and the typical-only SRAM views are read once for each corner.
  suppress_message STA 1111
  suppress_message STA 1140
  suppress_message STA 1212
  if {$corner ne ""} {
    foreach lib [corner_libs $corner] {
      read_liberty $lib
    }
    return
  }
  define_corners slow fast
  foreach lib [corner_libs $slow_corner] {
    read_liberty -corner slow $lib
  }
  foreach lib [corner_libs $fast_corner] {
    read_liberty -corner fast $lib
  }
}

# A check reads the routed database with its extracted parasitics, or a placed one with estimated wires.
proc open_check {corner} {
  read_views $corner
  read_db $::env(CHECK_DB)
  if {$::env(CHECK_SPEF) ne ""} {
    read_spef $::env(CHECK_SPEF)
  } else {
    set_parasitics_model
  }
  set ::clock_tree_built 1
  read_constraints
}

# Any warning while the constraints are read stops the stage, because it most often means a name that matches nothing.
proc read_constraints {} {
  global sdc_file
  tee -variable sdc_log [list read_sdc $sdc_file]
  if {[regexp {\[(WARNING|ERROR) STA-\d+\][^\n]*} $sdc_log message]} {
    utl::error FLW 1 "constraints: $message"
  }
}

# Unconstrained endpoints, ports without a delay, unclocked registers and the like stop the stage.
proc check_constraints {} {
  tee -variable setup_log {check_setup -verbose -no_input_delay -no_output_delay -multiple_clock -no_clock \
    -unconstrained_endpoints -loops -generated_clocks}
  if {[string trim $setup_log] ne ""} {
    utl::error FLW 2 "check_setup is not clean:\n$setup_log"
  }
  # check_setup passes an output that has only a -min delay, and a design-wide report hides its path, so every
  # output is asked on its own.
  set unconstrained {}
  foreach port [all_outputs] {
    tee -quiet -variable path_log [list report_checks -unconstrained -path_delay max -to $port -format end]
    if {[regexp {group unconstrained} $path_log]} {
      lappend unconstrained [get_full_name $port]
    }
  }
  if {[llength $unconstrained]} {
    utl::error FLW 3 "outputs without a setup requirement: $unconstrained"
  }
}

# Clock wires are estimated on the clock tree's layer rather than at the platform's average, which is over four
# times as resistive as M6.
proc set_parasitics_model {} {
  global setrc_tcl clock_estimate_layer
  source $setrc_tcl
  set_wire_rc -clock -layer $clock_estimate_layer
  estimate_parasitics -placement
}

# The functional constraints hold scan_en and scan_mode at 0 and drop hold checks from the scan inputs, so a repair
# under them leaves the shift paths and the slew of the scan-enable trees alone. This opens both for a repair, and
# read_constraints closes them again.
proc open_scan_paths {} {
  unset_case_analysis [get_ports {scan_en scan_mode}]
  unset_path_exceptions -hold -from [get_ports {scan_in[*]}]
}

# Once the tree is built, the constraints propagate the clocks and count the port budgets from the tree's mean
# arrival. The stages after the clock stage read them so, or their repairs would work on ideal clocks.
proc open_stage {previous} {
  global build_dir
  read_views
  read_db $build_dir/$previous.odb
  if {$previous ni {floorplan pdn global_place place}} {
    set ::clock_tree_built 1
  }
  read_constraints
  set_dont_use_cells
}

proc set_dont_use_cells {} {
  global dont_use_cells
  set_dont_use $dont_use_cells
}

# STAGE REPORTS
proc report_stage {name} {
  global build_dir
  set report $build_dir/$name.rpt
  report_checks -path_delay max -group_path_count 5 -fields {slew cap fanout} -digits 1 > $report
  report_checks -path_delay min -group_path_count 3 -digits 1 >> $report
  report_worst_slack -max -digits 1 >> $report
  report_tns -digits 1 >> $report
  report_design_area >> $report
  report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report
  set summary $build_dir/$name.summary
  set handle [open $summary w]
  puts $handle "stage $name"
  puts $handle "worst_slack_ps [format %.1f [sta::time_sta_ui [sta::worst_slack_cmd max]]]"
  puts $handle "total_negative_slack_ps [format %.1f [sta::time_sta_ui [sta::total_negative_slack_cmd max]]]"
  set block [ord::get_db_block]
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  set area 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {$area + [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
  }
  set core [$block getCoreArea]
  puts $handle "utilization_pct [format %.2f [expr {100.0 * $area * $dbu * $dbu / ([$core dx] * double([$core dy]))}]]"
  puts $handle "instances [llength [[ord::get_db_block] getInsts]]"
  close $handle
}

proc save_stage {name} {
  global build_dir
  write_db $build_dir/$name.odb
}
