# SCAN FLOP SWAP
# Plain flops become their scan twins (DFFHQN to SDFH, DFFLQN to SDFL), with the same drive and Vt.
# Flops with an asynchronous reset, the reset and clock-crossing synchronizers among them, have no twin and stay
# out of the chains. Scan inputs stay open until the chains are stitched after global placement.
proc swap_scan_flops {} {
  set block [ord::get_db_block]
  set db [ord::get_db]
  set enable [scan_port_net scan_en]
  set swapped 0
  foreach inst [$block getInsts] {
    set master_name [[$inst getMaster] getName]
    if {![regexp {^DFF([HL])QNx(\d)_ASAP7_75t_(\w+)$} $master_name -> edge drive vt]} continue
    set twin [$db findMaster SDF${edge}x${drive}_ASAP7_75t_$vt]
    if {$twin eq "NULL"} {
      utl::error FLW 20 "no scan twin for $master_name"
    }
    # swapMaster refuses masters with more pins, so the flop is rebuilt under its own name.
    set name [$inst getName]
    set nets {}
    foreach pin {D CLK QN} {
      dict set nets $pin [[$inst findITerm $pin] getNet]
    }
    odb::dbInst_destroy $inst
    set scan_inst [odb::dbInst_create $block $twin $name]
    dict for {pin net} $nets {
      if {$net ne "NULL"} {
        [$scan_inst findITerm $pin] connect $net
      }
    }
    [$scan_inst findITerm SE] connect $enable
    incr swapped
  }
  utl::info FLW 22 "swapped $swapped flops to scan flops"
}

proc scan_port_net {name} {
  set block [ord::get_db_block]
  set bterm [$block findBTerm $name]
  if {$bterm eq "NULL"} {
    utl::error FLW 23 "the design has no port $name"
  }
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $name]
    $bterm connect $net
  }
  return $net
}

# SCAN STITCHING
# Chains are stitched by location once cells have places. Registers of reg_clk take a chain of their own, so that
# no chain changes clock, and the flops of clk share the rest. Each chain is a horizontal band of the core, walked
# east along its southern half and back west along its northern half, so that both ends lie near the scan pins on
# the west edge. No chain may exceed scan_chain_limit flops.
proc stitch_scan_chains {} {
  global scan_chains scan_chain_limit build_dir
  set block [ord::get_db_block]
  set domains {}
  foreach clock {reg_clk clk} {
    set flops {}
    foreach cell [all_registers -clock $clock -cells] {
      set inst [sta::sta_to_db_inst $cell]
      if {[string match SDF* [[$inst getMaster] getName]]} {
        lappend flops $inst
      }
    }
    dict set domains $clock $flops
  }
  set register_chains [expr {max(1, int(ceil([llength [dict get $domains reg_clk]] / double($scan_chain_limit))))}]
  set core_chains [expr {$scan_chains - $register_chains}]
  set chain 0
  set handle [open $build_dir/scan_chains.txt w]
  foreach clock {reg_clk clk} count [list $register_chains $core_chains] {
    set flops [lsort -real -index 2 [lmap inst [dict get $domains $clock] {concat $inst [$inst getLocation]}]]
    set size [expr {int(ceil([llength $flops] / double($count)))}]
    if {$size > $scan_chain_limit} {
      utl::error FLW 24 "$clock needs chains of $size flops, over $scan_chain_limit"
    }
    for {set first 0} {$first < [llength $flops]} {incr first $size} {
      set band [lrange $flops $first [expr {$first + $size - 1}]]
      set half [expr {[llength $band] / 2}]
      set ordered [concat [lsort -real -index 1 [lrange $band 0 [expr {$half - 1}]]] \
                          [lsort -real -decreasing -index 1 [lrange $band $half end]]]
      set previous [scan_port_net scan_in\[$chain\]]
      foreach entry $ordered {
        set inst [lindex $entry 0]
        [$inst findITerm SI] connect $previous
        set previous [[$inst findITerm QN] getNet]
        if {$previous eq "NULL"} {
          set previous [odb::dbNet_create $block [$inst getName]_scan]
          [$inst findITerm QN] connect $previous
        }
      }
      # buffer_ports has already put a buffer on the tied-low port. The chain end drives that buffer's input, because
      # moving the port off the buffer leaves two drivers on the port net in the written netlist.
      set output [$block findBTerm scan_out\[$chain\]]
      set port_buffer_input NULL
      foreach iterm [[$output getNet] getITerms] {
        if {[$iterm isOutputSignal]} {
          set driver [$iterm getInst]
          foreach pin [$driver getITerms] {
            if {[$pin isInputSignal]} {
              set port_buffer_input $pin
            }
          }
        }
      }
      if {$port_buffer_input eq "NULL"} {
        $output disconnect
        $output connect $previous
      } else {
        $port_buffer_input disconnect
        $port_buffer_input connect $previous
      }
      puts $handle "chain $chain clock $clock flops [llength $ordered] first [[lindex $ordered 0 0] getName] last [[lindex $ordered end 0] getName]"
      incr chain
    }
  }
  close $handle
  if {$chain > $scan_chains} {
    utl::error FLW 25 "stitched $chain chains, more than the $scan_chains scan ports"
  }
}

# SCAN INPUT BUFFERS
# The chains are stitched after buffer_ports, so a scan input that had no load then drives its first flop directly.
# Each such input gets a buffer inside the core beside its pin, legalized by the next detailed placement.
# insert_buffer stopped with a floating-point exception in its own legalization here.
proc buffer_scan_inputs {cell} {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster $cell]
  set core [$block getCoreArea]
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  foreach bterm [$block getBTerms] {
    if {![regexp {^scan_in\[(\d+)\]$} [$bterm getName] -> index]} continue
    set net [$bterm getNet]
    set loads {}
    foreach iterm [$net getITerms] {
      lappend loads $iterm
    }
    set direct 0
    foreach iterm $loads {
      if {[string match SDF* [[[$iterm getInst] getMaster] getName]]} {
        set direct 1
      }
    }
    if {!$direct} continue
    set buffer [odb::dbInst_create $block $master scan_in_buffer_$index]
    set buffered [odb::dbNet_create $block scan_in_net_$index]
    foreach iterm $loads {
      $iterm disconnect
      $iterm connect $buffered
    }
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $buffered
    set pin_box [[lindex [$bterm getBPins] 0] getBBox]
    set y [expr {max([$core yMin], min([$core yMax] - 2 * $dbu, [$pin_box yMin]))}]
    $buffer setLocation [expr {[$core xMin] + 2 * $dbu}] $y
    $buffer setPlacementStatus PLACED
  }
}
