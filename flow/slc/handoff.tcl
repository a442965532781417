source [file dirname [file dirname [file normalize [info script]]]]/lib/stage.tcl

# ONE CORNER A SESSION
# With several corners loaded, a view takes the slow corner's clock-to-output at every corner and would hide hold
# misses at the chip level, so each Liberty view is written in a session of its own.
set corner $::env(HANDOFF_CORNER)
set handoff_dir $::env(HANDOFF_DIR)
file mkdir $handoff_dir
read_views $corner
read_db $build_dir/final.odb
read_spef $build_dir/final.spef

# CONSTRAINTS WITHOUT INPUT DRIVERS
# write_timing_model counts the driving cell of the clock port into every arc, so the view is written from a copy
# of the constraints without set_driving_cell. The chip level gives its own drivers.
set source [open $sdc_file]
set text [read $source]
close $source
set view_sdc $handoff_dir/view_$corner.sdc
set copy [open $view_sdc w]
foreach line [split $text \n] {
  if {[string match "set_driving_cell *" [string trim $line]]} continue
  puts $copy $line
}
close $copy
set ::clock_tree_built 1
set sdc_file $view_sdc
read_constraints

# VIEWS
set_clock_latency -source 0 [all_clocks]
write_timing_model -library_name ${design_name}_$corner $handoff_dir/${design_name}_$corner.lib
if {$corner eq $slow_corner} {
  write_abstract_lef -bloat_occupied_layers $handoff_dir/$design_name.lef
  write_verilog $handoff_dir/$design_name.v
  file copy -force $build_dir/final.spef $handoff_dir/$design_name.spef
  file copy -force $::env(SDC_FILE) $handoff_dir/${design_name}_func.sdc
  file copy -force [file join [file dirname $::env(SDC_FILE)] slc_shift.sdc] $handoff_dir/${design_name}_shift.sdc
}
