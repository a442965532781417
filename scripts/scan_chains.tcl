read_db $::env(SCAN_DB)
set block [ord::get_db_block]
set chain_limit 1000
set failures 0

proc fail {message} {
  global failures
  puts "SCAN-CHAINS FAIL $message"
  incr failures
}

# CHAIN WALK
# The flow may put buffers or inverters into a chain after stitching, so a net is followed through them. Any
# other load, and any port but scan_out, is functional and ends that branch.
proc scan_sinks {net inversions} {
  set sinks {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    set pin [[$iterm getMTerm] getName]
    if {[string match SDF* $master] && $pin eq "SI"} {
      lappend sinks [list flop $inst $inversions]
    } elseif {[regexp {^(BUF|HB|INV|CKINV)} $master -> kind]} {
      set output [[$inst findITerm Y] getNet]
      if {$output eq "NULL"} continue
      set step [expr {[string match *INV $kind] ? 1 : 0}]
      lappend sinks {*}[scan_sinks $output [expr {$inversions + $step}]]
    }
  }
  foreach bterm [$net getBTerms] {
    if {[string match scan_out* [$bterm getName]]} {
      lappend sinks [list port $bterm $inversions]
    }
  }
  return $sinks
}

# CLOCK OF A FLOP
# The clock pin's net is followed back through buffers, inverters and clock gates to the port that drives it.
proc clock_port {inst} {
  set net [[$inst findITerm CLK] getNet]
  while {$net ne "NULL"} {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} break
    set source [$driver getInst]
    set master [[$source getMaster] getName]
    if {[string match ICG* $master]} {
      set net [[$source findITerm CLK] getNet]
    } elseif {[regexp {^(BUF|INV|CKINV)} $master]} {
      set net [[$source findITerm A] getNet]
    } else {
      break
    }
  }
  return ""
}

# SCAN FLOPS
set scan_flops {}
set async_flops 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[string match SDF* $master]} {
    dict set scan_flops [$inst getName] 0
  } elseif {[$inst findITerm RESETN] ne "NULL" || [$inst findITerm SETN] ne "NULL"} {
    incr async_flops
  }
}

# CHAINS
set chain_count 0
while {[$block findBTerm "scan_in\[$chain_count\]"] ne "NULL"} {
  incr chain_count
}
if {$chain_count == 0} {
  fail "the design has no scan_in port"
}

set report [open $::env(SCAN_REPORT) w]
set table [open $::env(SCAN_TABLE) w]
set order ""
if {[info exists ::env(SCAN_ORDER)]} {
  set order [open $::env(SCAN_ORDER) w]
  puts $order "# Scan chains of slc, written by scripts/scan_chains.tcl from the final database (make handoff)."
  puts $order "# Each chain lists its flops from scan_in to scan_out. Parity 1 means that scan_out gives the shifted"
  puts $order "# data inverted, because the chain leaves some flops by QN."
}
puts $report [format "%-5s %6s %6s  %-40s %s" chain flops parity first last]
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
  set inversions 0
  set flops {}
  set end ""
  while {$net ne "NULL"} {
    set sinks [scan_sinks $net $inversions]
    if {[llength $sinks] != 1} {
      fail "chain $chain has [llength $sinks] scan sinks on net [$net getName] after [llength $flops] flops"
      break
    }
    lassign [lindex $sinks 0] kind object inversions
    if {$kind eq "port"} {
      set end [$object getName]
      break
    }
    set name [$object getName]
    if {[dict get $scan_flops $name] != 0} {
      fail "chain $chain reaches $name a second time"
      break
    }
    dict set scan_flops $name [expr {$chain + 1}]
    lappend flops $name
    incr inversions
    set net [[$object findITerm QN] getNet]
    if {$net eq "NULL"} {
      fail "chain $chain stops at $name, whose QN is open"
    }
  }

  set length [llength $flops]
  set parity [expr {$inversions % 2}]
  if {$end ne "scan_out\[$chain\]"} {
    fail "chain $chain from scan_in\[$chain\] ends at '$end', not at scan_out\[$chain\]"
  }
  if {$length == 0} {
    fail "chain $chain has no flops"
  }
  if {$length > $chain_limit} {
    fail "chain $chain has $length flops, over $chain_limit"
  }

  # The synchronizers have asynchronous resets and no scan twin, so none of their stages may appear here.
  foreach name $flops {
    if {[regexp {_sync\.} $name]} {
      fail "chain $chain holds the synchronizer stage $name"
    }
  }

  set clock [expr {$length ? [clock_port [$block findInst [lindex $flops 0]]] : ""}]
  foreach name $flops {
    if {[clock_port [$block findInst $name]] ne $clock} {
      fail "chain $chain mixes the clocks $clock and [clock_port [$block findInst $name]] at $name"
      break
    }
  }
  if {$order ne ""} {
    puts $order ""
    puts $order "chain $chain scan_in\[$chain\] scan_out\[$chain\] clock $clock length $length parity $parity"
    foreach name $flops {
      puts $order "  [string map {\\ ""} $name]"
    }
  }

  set first [string map {\\ ""} [lindex $flops 0]]
  set last [string map {\\ ""} [lindex $flops end]]
  puts $report [format "%-5d %6d %6d  %-40s %s" $chain $length $parity $first $last]
  puts $table [format "%08x" [expr {($parity << 31) | $length}]]
}

# COVERAGE
set unchained [llength [lmap {name chain} $scan_flops {if {$chain == 0} {set name} else continue}]]
if {$unchained > 0} {
  fail "$unchained scan flops are in no chain"
}
puts $report "scan flops [dict size $scan_flops], in no chain $unchained, flops with asynchronous reset (not scanned) $async_flops"
close $report
close $table
if {$order ne ""} {
  close $order
}

if {$failures > 0} {
  puts "SCAN-CHAINS FAIL $failures problems"
  exit 1
}
puts "SCAN-CHAINS PASS $chain_count chains"
