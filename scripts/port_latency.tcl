source [file dirname [file dirname [file normalize [info script]]]]/flow/lib/stage.tcl

# ONE CORNER
set corner $::env(CHECK_CORNER)
read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
  read_lef $lef
}
suppress_message STA 1111
suppress_message STA 1140
suppress_message STA 1212
foreach lib [corner_libs $corner] {
  read_liberty $lib
}
read_db $::env(CHECK_DB)
if {$::env(CHECK_SPEF) ne ""} {
  read_spef $::env(CHECK_SPEF)
} else {
  source $setrc_tcl
  set_wire_rc -clock -layer M5
  estimate_parasitics -placement
}
set ::clock_tree_built 1
read_constraints

set failures 0
proc fail {message} {
  global failures
  puts "FAIL: $message"
  incr failures
}

# PORT REGISTERS
# The registers that capture an AXI input or launch an AXI output, found by walking the netlist through logic from
# the port, and grouped by port name without the bit index. Latency is the mean of the early and late clock arrival
# at each register's clock pin. Outputs tied to a constant (the low read address bits) have no register and are
# left out, and so are inputs that the RTL never reads.
proc is_register {inst} {
  set name [[$inst getMaster] getName]
  return [expr {[string match *DFF* $name] || [string match SDF* $name] || [[$inst getMaster] isBlock]}]
}

proc registers_after {net} {
  set found {}
  set visited [dict create]
  set frontier [list $net]
  while {[llength $frontier]} {
    set next {}
    foreach current $frontier {
      foreach load [$current getITerms] {
        if {![$load isInputSignal]} continue
        set inst [$load getInst]
        if {[dict exists $visited [$inst getName]]} continue
        dict set visited [$inst getName] 1
        if {[is_register $inst]} {
          lappend found $inst
          continue
        }
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend next [$output getNet]
          }
        }
      }
    }
    set frontier $next
  }
  return $found
}

proc registers_before {net} {
  set found {}
  set visited [dict create]
  set frontier [list $net]
  while {[llength $frontier]} {
    set next {}
    foreach current $frontier {
      foreach driver [$current getITerms] {
        if {![$driver isOutputSignal]} continue
        set inst [$driver getInst]
        if {[dict exists $visited [$inst getName]]} continue
        dict set visited [$inst getName] 1
        if {[is_register $inst]} {
          lappend found $inst
          continue
        }
        foreach input [$inst getITerms] {
          if {[$input isInputSignal] && [$input getNet] ne "NULL"} {
            lappend next [$input getNet]
          }
        }
      }
    }
    set frontier $next
  }
  return $found
}

# A constant output is driven by a tie cell, possibly through the port buffer.
proc tied_output {net} {
  foreach driver [$net getITerms] {
    if {![$driver isOutputSignal]} continue
    set master [[[$driver getInst] getMaster] getName]
    if {[string match TIE* $master]} {
      return 1
    }
    if {[string match BUF* $master]} {
      foreach input [[$driver getInst] getITerms] {
        if {[$input isInputSignal] && [$input getNet] ne "NULL"} {
          return [tied_output [$input getNet]]
        }
      }
    }
  }
  return 0
}

set block [ord::get_db_block]
set groups {}
set latency {}
set unread {}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {![string match m_axi_* $name]} continue
  regsub {\[\d+\]$} $name "" group
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    fail "$name has no net"
    continue
  }
  if {[$bterm getIoType] eq "INPUT"} {
    set registers [registers_after $net]
  } else {
    set registers [registers_before $net]
  }
  set clock_pins {}
  foreach inst $registers {
    foreach iterm [$inst getITerms] {
      if {[[$iterm getMTerm] getName] in {CLK clk}} {
        lappend clock_pins [get_pins [$inst getName]/[[$iterm getMTerm] getName]]
      }
    }
  }
  if {![llength $clock_pins]} {
    if {[$bterm getIoType] eq "OUTPUT" && [tied_output $net]} {
      continue
    }
    if {[$bterm getIoType] eq "INPUT" && ![llength [$net getITerms]]} {
      lappend unread $name
      continue
    }
    fail "$name reaches no register"
    continue
  }
  foreach pin $clock_pins {
    if {![llength [get_property $pin clocks]]} {
      fail "[get_full_name $pin] on $name is not reached by a clock"
      continue
    }
    set late [get_property $pin arrival_max_rise]
    set early [get_property $pin arrival_min_rise]
    if {![string is double -strict $late] || ![string is double -strict $early] || abs($late) > 1e6} {
      fail "[get_full_name $pin] on $name has no clock arrival"
      continue
    }
    dict set latency $group [get_full_name $pin] [expr {($late + $early) / 2}]
  }
  dict lappend groups $group $name
}

# TABLE
set handle [open $::env(CHECK_REPORT) a]
puts $handle "corner $corner"
puts $handle [format "  %-16s %9s %8s %8s %8s" port registers min_ps mean_ps max_ps]
set all {}
foreach group [lsort [dict keys $groups]] {
  if {![dict exists $latency $group]} {
    puts $handle [format "  %-16s %9s %8s %8s %8s" $group 0 - - -]
    continue
  }
  set values [dict values [dict get $latency $group]]
  lappend all {*}$values
  set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
  puts $handle [format "  %-16s %9d %8.1f %8.1f %8.1f" $group [llength $values] \
    [tcl::mathfunc::min {*}$values] $mean [tcl::mathfunc::max {*}$values]]
}
if {[llength $all]} {
  set mean [expr {[tcl::mathop::+ {*}$all] / [llength $all]}]
  puts $handle [format "  %-16s %9d %8.1f %8.1f %8.1f" all [llength $all] \
    [tcl::mathfunc::min {*}$all] $mean [tcl::mathfunc::max {*}$all]]
} else {
  fail "no AXI port register was found"
}
if {[llength $unread]} {
  puts $handle "  unread inputs: [join $unread {, }]"
}
close $handle
puts "AXI port registers at $corner: [llength $all], $failures ports without a register"
exit [expr {$failures ? 1 : 0}]
