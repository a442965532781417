source [file dirname [file dirname [file normalize [info script]]]]/flow/lib/stage.tcl

# ONE CORNER
set corner $::env(CHECK_CORNER)
open_check $corner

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

# The walk goes forward from an input through the loads, or backward from an output through the drivers.
proc registers_from {net direction} {
  if {$direction eq "forward"} {
    set entry isInputSignal
    set exit isOutputSignal
  } else {
    set entry isOutputSignal
    set exit isInputSignal
  }
  set found {}
  set visited [dict create]
  set frontier [list $net]
  while {[llength $frontier]} {
    set next {}
    foreach current $frontier {
      foreach pin [$current getITerms] {
        if {![$pin $entry]} continue
        set inst [$pin getInst]
        if {[dict exists $visited [$inst getName]]} continue
        dict set visited [$inst getName] 1
        if {[is_register $inst]} {
          lappend found $inst
          continue
        }
        foreach other [$inst getITerms] {
          if {[$other $exit] && [$other getNet] ne "NULL"} {
            lappend next [$other getNet]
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
    set registers [registers_from $net forward]
  } else {
    set registers [registers_from $net backward]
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
