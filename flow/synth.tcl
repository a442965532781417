yosys -import
set flow_dir [file dirname [file normalize [info script]]]
source $flow_dir/slc/setup.tcl
source $flow_dir/lib/platform.tcl
set build_dir $::env(BUILD_DIR)
file mkdir $build_dir

# DESIGN SOURCES
set handle [open $::env(DESIGN_JSON)]
set design_text [read $handle]
close $handle
proc json_strings {text key} {
  if {![regexp "\"$key\"\\s*:\\s*\\\[(\[^\\\]\]*)\\\]" $text -> body]} {
    return {}
  }
  return [regexp -all -inline {[^"\s,][^"]*} [regsub -all {"\s*,\s*"} $body "\" \""]]
}
set rtl_files {}
foreach path [json_strings $design_text files] {
  # Simulation models of the SRAMs stay out, because synthesis takes the macros from Liberty.
  if {[string match */models/* $path]} continue
  lappend rtl_files $path
}
set slang_args [list --top $design_name -D SYNTHESIS --ignore-assertions]
foreach dir [json_strings $design_text inc] {
  lappend slang_args -I$dir
}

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

# REGISTER ARRAYS
# Arrays become flops word by word before synthesis can pack parallel words into wide memories, and state machines
# keep their RTL encoding, so that every flop keeps the name of its RTL register. Without this, words packed under
# the names of other words left 5,233 registers of run F unmatched or differing in the comparison with the RTL.
yosys proc
flatten
memory_collect
memory_map
opt_clean

# GENERIC SYNTHESIS
# Adders and comparators are mapped to Kogge-Stone carry trees. Yosys's default ripple carry left chains of 16 MAJ
# cells on the drain deadline, the slot products and the list-engine counts, about 700 ps at the slow corner.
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

set constraint_file $build_dir/abc.constr
set handle [open $constraint_file w]
puts $handle "set_driving_cell BUFx2_ASAP7_75t_[lindex $vt_tags 0]"
puts $handle "set_load 3.898"
close $handle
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

# CHECKS AND NETLIST
tee -o $build_dir/synth_check.txt check
tee -o $build_dir/synth_stat.txt stat {*}$abc_libs
check -assert -mapped
write_verilog -noattr -noexpr -nohex -nodec $build_dir/synth.v

# CELL COUNT
set handle [open $build_dir/synth.v]
set netlist [read $handle]
close $handle
set all_cells 0
set support_cells 0
foreach {match cell} [regexp -all -inline -line {^\s+([A-Za-z]\w*)\s+\S+\s*\($} $netlist] {
  if {$cell in $macro_masters} continue
  incr all_cells
  if {[regexp {^(BUF|TIEHI|TIELO)} $cell]} {
    incr support_cells
  }
}
set handle [open $build_dir/synth_cells.txt w]
puts $handle "synth_cells [expr {$all_cells}]"
puts $handle "logic_cells [expr {$all_cells - $support_cells}]"
close $handle
puts "synth_cells $all_cells logic_cells [expr {$all_cells - $support_cells}]"
