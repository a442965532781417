set script [file normalize [info script]]
set root [file dirname [file dirname $script]]
set corner $::env(CHECK_CORNER)
set model_lib $::env(LIBERTY_MODEL)
set work_dir $::env(LIBERTY_WORK)
set wrapper_v $work_dir/slc_model_top.v
set wrapper_sdc $work_dir/slc_model_top.sdc
set model_figures $work_dir/model_figures.txt

set failures 0
proc fail {message} {
  global failures
  puts "FAIL: $message"
  incr failures
}

# PORT FIGURES
# Each input gets its worst setup and hold slack, and each output its latest and earliest arrival after the clock
# edge at the clock port. An infinite value means no path, and the figure is left out.
proc finite {value} {
  if {[string is double -strict $value] && abs($value) < 1e20} {
    return [list $value]
  }
  return {}
}

proc port_figures {{unloaded {}}} {
  set clock_ports {}
  foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
      lappend clock_ports [get_full_name $source]
    }
  }
  set figures {}
  foreach port [get_ports *] {
    set name [get_full_name $port]
    if {$name in $clock_ports || $name in {VDD VSS}} continue
    if {$name in $unloaded} {
      dict set figures $name {setup {} hold {}}
      continue
    }
    if {[get_property $port direction] eq "input"} {
      dict set figures $name setup [finite [get_property $port slack_max]]
      dict set figures $name hold [finite [get_property $port slack_min]]
      continue
    }
    set pin [sta::get_port_pin $port]
    set late [concat [finite [get_property $pin arrival_max_rise]] [finite [get_property $pin arrival_max_fall]]]
    set early [concat [finite [get_property $pin arrival_min_rise]] [finite [get_property $pin arrival_min_fall]]]
    dict set figures $name output_max [expr {[llength $late] ? [tcl::mathfunc::max {*}$late] : ""}]
    dict set figures $name output_min [expr {[llength $early] ? [tcl::mathfunc::min {*}$early] : ""}]
  }
  return $figures
}

# MODEL SESSION
# The flat session runs this script again in sta, where the model is timed inside the wrapper top.
if {[info exists ::env(LIBERTY_SESSION)]} {
  source $root/flow/slc/setup.tcl
  source $root/flow/lib/platform.tcl
  suppress_msg 1111 1140 1212
  foreach lib [corner_libs $corner] {
    read_liberty $lib
  }
  if {[catch {read_liberty $model_lib} message]} {
    fail "the model $model_lib cannot be read: $message"
    exit 1
  }
  set model_cells [get_lib_cells -quiet */slc]
  if {[llength $model_cells] != 1} {
    fail "$model_lib gives [llength $model_cells] cells named slc, not one"
    exit 1
  }
  read_verilog $wrapper_v
  if {[catch {link_design -no_black_boxes slc_model_top} message]} {
    fail "the wrapper does not link to the model: $message"
    exit 1
  }
  sta::redirect_string_begin
  set status [catch {read_sdc $wrapper_sdc} message]
  set sdc_log [sta::redirect_string_end]
  if {$status} {
    fail "wrapper constraints: $message"
    exit 1
  }
  if {[regexp -line {^(Warning|Error).*$} $sdc_log message]} {
    fail "wrapper constraints: $message"
    exit 1
  }
  report_worst_slack -max > /dev/null
  set handle [open $model_figures w]
  puts $handle [list library [get_name [get_property [lindex $model_cells 0] library]]]
  dict for {name values} [port_figures] {
    puts $handle [list $name $values]
  }
  close $handle
  exit 0
}

# FLAT TIMING
# write_timing_model leaves the derates out: a view written from the constraints without set_timing_derate is the
# same file. The model is therefore nominal, and it is compared with flat timing under the same constraints without
# the derates. The 5% OCV that sign-off applies is not in the model at all.
source $root/flow/lib/stage.tcl
file mkdir $work_dir
set source [open $sdc_file]
set text [read $source]
close $source
set nominal_sdc $work_dir/nominal.sdc
set copy [open $nominal_sdc w]
set derates 0
foreach line [split $text \n] {
  if {[string match "set_timing_derate *" [string trim $line]]} {
    incr derates
    continue
  }
  puts $copy $line
}
close $copy
if {$derates == 0} {
  fail "the constraints have no set_timing_derate to leave out"
}
set sdc_file $nominal_sdc
open_check $corner
report_worst_slack -max > /dev/null

# An input that drives no pin gets a slack from its own input delay, though no path starts there.
set unloaded {}
foreach bterm [[ord::get_db_block] getBTerms] {
  set net [$bterm getNet]
  if {[$bterm getIoType] eq "INPUT" && ($net eq "NULL" || ![llength [$net getITerms]])} {
    lappend unloaded [$bterm getName]
  }
}
set flat [port_figures $unloaded]

# REFERENCE ARRIVALS
# The functional constraints count each port budget from a register next to the clock's mean arrival, named by
# -reference_pin. The timer takes that register's late clock arrival for a -max delay and its early one for a -min
# delay, 30 ps either side of the mean at SS on run H, with no reconvergence credit. The wrapper has no such register,
# so each budget is moved onto the clock port by the arrival that the flat timer used for it. An input delay grows
# by that arrival and an output delay shrinks by it, which leaves every data arrival and requirement at the port as
# it was.
set flat_sdc $work_dir/flat.sdc
write_sdc -digits 4 $flat_sdc
set source [open $flat_sdc]
set text [read $source]
close $source
set references {}
set copy [open $wrapper_sdc w]
foreach line [split $text \n] {
  if {![string match *-reference_pin* $line]} {
    if {[string match "current_design *" $line]} {
      set line "current_design slc_model_top"
    }
    puts $copy $line
    continue
  }
  set pattern {^set_(input|output)_delay (\S+) -clock \[get_clocks \{(\S+)\}\] (-min |-max |)-add_delay -reference_pin \[get_pins \{([^\}]+)\}\] (\[get_ports \{[^\}]+\}\])$}
  if {![regexp $pattern $line -> kind budget clock side reference ports]} {
    fail "unparsed line in the written constraints: $line"
    continue
  }
  if {![dict exists $references $reference]} {
    set pin [get_pins $reference]
    dict set references $reference [list [get_property $pin arrival_max_rise] [get_property $pin arrival_min_rise]]
  }
  lassign [dict get $references $reference] late early
  set sides [expr {$side eq "" ? {-max -min} : [string trim $side]}]
  foreach side $sides {
    set arrival [expr {$side eq "-max" ? $late : $early}]
    set delay [expr {$kind eq "input" ? $budget + $arrival : $budget - $arrival}]
    puts $copy "set_${kind}_delay [format %.4f $delay] -clock \[get_clocks {$clock}\] $side -add_delay $ports"
  }
}
close $copy
if {![dict size $references]} {
  fail "no port delay has a reference pin in the written constraints"
}

# WRAPPER TOP
set buses {}
set directions {}
set block [ord::get_db_block]
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  set name [$bterm getName]
  set direction [string tolower [$bterm getIoType]]
  if {[regexp {^(.+)\[(\d+)\]$} $name -> base index]} {
    dict lappend buses $base $index
    dict set directions $base $direction
  } else {
    dict set buses $name {}
    dict set directions $name $direction
  }
}
set handle [open $wrapper_v w]
puts $handle "module slc_model_top ([join [dict keys $buses] {, }]);"
set connections {}
dict for {name indices} $buses {
  set range [expr {[llength $indices] ? "\[[tcl::mathfunc::max {*}$indices]:[tcl::mathfunc::min {*}$indices]\] " : ""}]
  puts $handle "  [dict get $directions $name] $range$name;"
  lappend connections ".$name\($name\)"
}
puts $handle "  slc block ([join $connections {, }]);"
puts $handle "endmodule"
close $handle

# MODEL TIMING
file delete -force $model_figures
set model_log $work_dir/model.log
set status [catch {exec env LIBERTY_SESSION=model sta -no_init -no_splash -exit $script >& $model_log}]
set source [open $model_log]
set log [read $source]
close $source
foreach line [regexp -all -inline -line {^FAIL: .*$} $log] {
  fail [string range $line 6 end]
}
if {$status || ![file exists $model_figures]} {
  fail "the model session did not finish, see $model_log"
  exit 1
}
set source [open $model_figures]
set lines [split [string trim [read $source]] \n]
close $source
set model_library [lindex [lindex $lines 0] 1]
set model {}
foreach line [lrange $lines 1 end] {
  dict set model {*}$line
}

if {$model_library ne "slc_$corner"} {
  fail "the model is library $model_library, not slc_$corner"
}

# BOUNDS
# The view is written with an ideal driver on every input, the clock port included, where flat timing has the edge
# of the driving cell (20 ps at the clock port at SS on run H). The bound allows 5 ps for that edge at the first
# stage behind a port and for the chip level's lookup on the 7-point load axis. Early and late figures have the same
# bound, since the view serves hold as well as setup.
set bounds [dict create setup 5.0 hold 5.0 output_max 5.0 output_min 5.0]
set labels [dict create setup "setup slack" hold "hold slack" output_max "clock-to-output max" output_min \
  "clock-to-output min"]

# COMPARISON
set group_names {}
set rows {}
set unmatched {}
set missing 0
foreach name [lsort -dictionary [lsort -unique [concat [dict keys $flat] [dict keys $model]]]] {
  switch -glob -- $name {
    m_axi_ar* - m_axi_r* { set group "AXI read" }
    m_axi_aw* - m_axi_w* - m_axi_b* { set group "AXI write" }
    free_* { set group "free link" }
    commit_* { set group "commit link" }
    rst_n - reg_rst_n { set group "resets" }
    reg_* { set group "register port" }
    scan_* { set group "scan" }
    default { set group "other" }
  }
  if {$group ni $group_names} {
    lappend group_names $group
  }
  foreach side {flat model} {
    if {![dict exists [set $side] $name]} {
      fail "$name is a port of the [expr {$side eq "flat" ? "model" : "block"}] only"
      incr missing
    }
  }
  if {![dict exists $flat $name] || ![dict exists $model $name]} continue
  dict for {figure flat_value} [dict get $flat $name] {
    set model_value [dict get $model $name $figure]
    if {$flat_value eq "" && $model_value eq ""} {
      dict lappend unmatched $group $name/$figure
      continue
    }
    if {$flat_value eq "" || $model_value eq ""} {
      if {$flat_value eq ""} {
        fail [format "%s has no %s in flat timing, %.1f ps in the model" $name [dict get $labels $figure] $model_value]
      } else {
        fail [format "%s has no %s in the model, %.1f ps in flat timing" $name [dict get $labels $figure] $flat_value]
      }
      incr missing
      continue
    }
    dict lappend rows [list $group $figure] [list $name $flat_value $model_value [expr {$model_value - $flat_value}]]
  }
}

# TABLE
set handle [open $::env(CHECK_REPORT) w]
puts $handle "corner $corner, model $model_library ($model_lib)"
dict for {reference arrivals} $references {
  puts $handle [format "reference %s late %.1f ps early %.1f ps" $reference {*}$arrivals]
}
foreach clock {clk reg_clk} {
  puts $handle [format "mean clock arrival %s %.1f ps" $clock [mean_clock_arrival $clock]]
}
puts $handle ""
puts $handle [format "%-14s %-20s %5s %5s %9s %9s %9s  %s" interface figure ports over flat_ps model_ps diff_ps port]
set over_total 0
set compared 0
foreach group $group_names {
  foreach figure {setup hold output_max output_min} {
    if {![dict exists $rows [list $group $figure]]} continue
    set figure_rows [dict get $rows [list $group $figure]]
    set bound [dict get $bounds $figure]
    set worst [lindex $figure_rows 0]
    set over 0
    foreach row $figure_rows {
      set difference [expr {abs([lindex $row 3])}]
      if {$difference > abs([lindex $worst 3])} {
        set worst $row
      }
      if {$difference > $bound} {
        incr over
      }
    }
    lassign $worst port flat_value model_value difference
    puts $handle [format "%-14s %-20s %5d %5d %9.1f %9.1f %+9.1f  %s" $group [dict get $labels $figure] \
      [llength $figure_rows] $over $flat_value $model_value $difference $port]
    incr compared [llength $figure_rows]
    incr over_total $over
    if {$over} {
      fail [format "%s %s: %d of %d ports differ by more than %.1f ps, largest %+.1f ps at %s" $group \
        [dict get $labels $figure] $over [llength $figure_rows] $bound $difference $port]
    }
  }
}
puts $handle ""
dict for {group names} $unmatched {
  puts $handle "$group, no path in either view: [join $names {, }]"
}
close $handle

set figures_file [open $work_dir/figures.txt w]
dict for {key figure_rows} $rows {
  foreach row $figure_rows {
    puts $figures_file [format "%-14s %-11s %-18s %9.2f %9.2f %+8.2f" {*}$key {*}$row]
  }
}
close $figures_file

if {!$compared} {
  fail "no figure was compared"
}
puts "liberty $corner: $compared figures compared, $over_total over their bound, $missing missing on one side"
exit [expr {$failures ? 1 : 0}]
