yosys -import
set flow_dir [file normalize flow]
source $flow_dir/slc/setup.tcl
source $flow_dir/lib/platform.tcl
set build_dir $::env(BUILD_DIR)
set work_dir $build_dir/unit_sizes
file mkdir $work_dir
file delete $build_dir/unit_sizes.txt

proc fail {message} {
  puts "UNIT SIZES FAIL $message"
  exit 1
}

proc read_file {path} {
  if {![file exists $path]} {
    fail "$path does not exist"
  }
  set handle [open $path]
  set text [read $handle]
  close $handle
  return $text
}

# DESIGN SOURCES
set design_text [read_file $::env(DESIGN_JSON)]
if {![regexp {"files"\s*:\s*\[([^\]]*)\]} $design_text -> file_text]} {
  fail "no file list in $::env(DESIGN_JSON)"
}
set rtl_files {}
foreach path [regexp -all -inline {[^"\s,]+} $file_text] {
  if {[string match */models/* $path]} continue
  lappend rtl_files $path
}
set slang_args [list --top $design_name -D SYNTHESIS --ignore-assertions --keep-hierarchy]
if {[regexp {"inc"\s*:\s*\[([^\]]*)\]} $design_text -> include_text]} {
  foreach dir [regexp -all -inline {[^"\s,]+} $include_text] {
    lappend slang_args -I$dir
  }
}

# FLAT COUNT AND CONSTRAINT
# Both come from the flow's synthesis in the same build folder, so that the comparison is with the same RTL.
set flat_text [read_file $build_dir/synth_cells.txt]
if {![regexp -line {^synth_cells (\d+)$} $flat_text -> flat_all] || ![regexp -line {^logic_cells (\d+)$} $flat_text -> flat_logic]} {
  fail "$build_dir/synth_cells.txt has no synth_cells and logic_cells lines"
}
set constraint_file $build_dir/abc.constr
read_file $constraint_file

# LIBRARIES
set synth_libs [corner_libs $synth_corner]
foreach lib $synth_libs {
  read_liberty -overwrite -setattr liberty_cell -lib $lib
}
foreach master $macro_masters {
  lappend slang_args --blackboxed-module $master
}
read_slang {*}$slang_args {*}$rtl_files
setattr -unset init
hierarchy -check -top $design_name

# UNITS
# Every instance of the top that is not a macro is a unit, and the elaboration gives each its own module. The
# slang option that keeps the hierarchy is marked experimental, so a crash there stops the count.
tee -q -o $work_dir/top_cells.txt dump $design_name/c:*
set units {}
foreach {match module instance} [regexp -all -inline -line {^  cell \\(\S+) \\(\S+)$} [read_file $work_dir/top_cells.txt]] {
  if {$module in $macro_masters} continue
  lappend units $instance $module
  setattr -mod -set keep_hierarchy 1 $module
}
if {[llength $units] == 0} {
  fail "the top $design_name has no unit instances"
}

# REGISTER ARRAYS
yosys proc
flatten
memory_collect
memory_map
opt_clean

# GENERIC SYNTHESIS
synth -top $design_name -flatten -noabc -nofsm -extra-map +/choices/kogge-stone.v
opt -purge
splitnets
yosys rename -wire t:*DFF*

# MAPPING
set dont_use_args {}
foreach pattern $dont_use_cells {
  lappend dont_use_args -dont_use $pattern
}
techmap -map $platform_dir/yoSys/cells_latch_[lindex $vt_tags 0].v
dfflibmap -liberty [flop_lib $synth_corner] {*}$dont_use_args
opt
setundef -zero

set abc_libs {}
foreach lib $synth_libs {
  if {![string match *fakeram* $lib]} {
    lappend abc_libs -liberty $lib
  }
}
abc -D $synth_period -constr $constraint_file {*}$abc_libs {*}$dont_use_args

splitnets
opt_clean -purge
hilomap -singleton -hicell {*}$tie_high -locell {*}$tie_low
insbuf -buf {*}$min_buffer
check -assert -mapped

# COUNT BY MODULE
# Cells are counted from the written netlist with the flow's own pattern, so that buffers and ties are set aside
# exactly as in the flat count.
tee -q -o $work_dir/stat.txt stat {*}$abc_libs
write_verilog -noattr -noexpr -nohex -nodec $work_dir/units.v
proc count_cells {text} {
  global macro_masters
  set counts [dict create all 0 logic 0 flops 0 macros 0]
  foreach {match cell} [regexp -all -inline -line {^\s+([A-Za-z]\w*)\s+\S+\s*\($} $text] {
    if {$cell in $macro_masters} {
      dict incr counts macros
      continue
    }
    dict incr counts all
    if {![regexp {^(BUF|TIEHI|TIELO)} $cell]} {
      dict incr counts logic
    }
    if {[regexp {^(DFF|ASYNC_DFF|SDF|DHL|DLL)} $cell]} {
      dict incr counts flops
    }
  }
  return $counts
}

set modules [dict create]
foreach chunk [split [string map [list \nendmodule \x01] [read_file $work_dir/units.v]] \x01] {
  if {[regexp -line {^module\s+(\S+)\s*\(} $chunk -> name]} {
    dict set modules [string trimleft $name \\] [count_cells $chunk]
  }
}
set areas [dict create]
foreach {match name area} [regexp -all -inline -line {Chip area for module '\\?(.+)': ([0-9.]+)} [read_file $work_dir/stat.txt]] {
  dict set areas $name $area
}
set rows [concat $units [list (top) $design_name]]
set totals [dict create all 0 logic 0 flops 0 macros 0 area 0.0]
set lines {}
foreach {instance module} $rows {
  if {![dict exists $modules $module]} {
    fail "no synthesized module $module for $instance"
  }
  if {![dict exists $areas $module]} {
    fail "no area of $module in $work_dir/stat.txt"
  }
  set area [dict get $areas $module]
  set counts [dict get $modules $module]
  dict set counts area $area
  foreach key {all logic flops macros area} {
    dict set totals $key [expr {[dict get $totals $key] + [dict get $counts $key]}]
  }
  lappend lines [format "%-12s %-14s %8d %8d %8d %7d %10.2f" $instance [lindex [split $module $] 0] \
    [dict get $counts flops] [dict get $counts logic] [dict get $counts all] [dict get $counts macros] $area]
}

# FLAT TOTAL
# The kept hierarchy is flattened and counted again, so that no cell is left out of the rows or counted twice.
flatten
write_verilog -noattr -noexpr -nohex -nodec $work_dir/units_flat.v
set flat_counts [count_cells [read_file $work_dir/units_flat.v]]
foreach key {all logic flops macros} {
  if {[dict get $flat_counts $key] != [dict get $totals $key]} {
    fail "the units sum to [dict get $totals $key] $key cells, but the flattened netlist has [dict get $flat_counts $key]"
  }
}

# REPORT
set handle [open $build_dir/unit_sizes.txt w]
puts $handle [format "%-12s %-14s %8s %8s %8s %7s %10s" instance module flops logic all macros area_um2]
foreach line $lines {
  puts $handle $line
}
puts $handle [format "%-12s %-14s %8d %8d %8d %7d %10.2f" total "" [dict get $totals flops] [dict get $totals logic] \
  [dict get $totals all] [dict get $totals macros] [dict get $totals area]]
puts $handle [format "%-27s %8s %8d %8d" "flat synthesis" "" $flat_logic $flat_all]
puts $handle [format "%-27s %8s %+8d %+8d" "kept hierarchy minus flat" "" \
  [expr {[dict get $totals logic] - $flat_logic}] [expr {[dict get $totals all] - $flat_all}]]
close $handle
puts [read_file $build_dir/unit_sizes.txt]
