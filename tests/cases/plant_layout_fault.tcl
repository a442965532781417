source [file dirname [file dirname [file dirname [file normalize [info script]]]]]/flow/lib/stage.tcl
read_views
read_db $::env(FAULT_SOURCE)
set block [ord::get_db_block]

switch $::env(FAULT) {
  late_flop {
    # Four delay cells in front of one flop's clock pin make it the latest sink by far.
    set pin [sta::sta_to_db_pin [lindex [all_registers -clock clk -clock_pins] 0]]
    set master [[ord::get_db] findMaster HB4xp67_ASAP7_75t_R]
    lassign [[$pin getInst] getLocation] x y
    for {set count 0} {$count < 4} {incr count} {
      set delay [odb::dbInst_create $block $master planted_delay_$count]
      set net [odb::dbNet_create $block planted_delay_net_$count]
      [$delay findITerm A] connect [$pin getNet]
      [$delay findITerm Y] connect $net
      $pin disconnect
      $pin connect $net
      $delay setLocation $x $y
      $delay setPlacementStatus PLACED
    }
    puts "planted: four delay cells on [[$pin getInst] getName]/CLK"
  }
  slvt_cells {
    # Every third logic cell that has an SLVT twin of the same footprint becomes SLVT.
    set db [ord::get_db]
    set swapped 0
    set index 0
    foreach inst [$block getInsts] {
      set name [[$inst getMaster] getName]
      if {![regexp {^(\w+)_ASAP7_75t_(L|R)$} $name -> base vt]} continue
      if {[string match TAPCELL* $base] || [string match FILLER* $base]} continue
      if {[incr index] % 3} continue
      set twin [$db findMaster ${base}_ASAP7_75t_SL]
      if {$twin ne "NULL" && [$inst swapMaster $twin]} {
        incr swapped
      }
    }
    puts "planted: $swapped cells swapped to SLVT"
  }
  reset_crossing {
    # The register side's acknowledge synchronizer is cleared by rst_n again, as the reset of both domains did
    # before, so its output changes between reg_clk edges.
    set reset_net [$block findNet rst_n]
    set planted 0
    foreach inst [$block getInsts] {
      if {![string match {u_reg_port.u_acknowledge_sync.chain*} [$inst getName]] &&
          ![string match {u_reg_port.acknowledge_synced*} [$inst getName]]} continue
      set pin [$inst findITerm RESETN]
      $pin disconnect
      $pin connect $reset_net
      incr planted
    }
    if {$planted != 3} {
      puts "the three acknowledge synchronizer stages were not found"
      exit 1
    }
    puts "planted: rst_n clears the $planted acknowledge synchronizer stages"
  }
  hold_share {
    # Unconnected delay cells named as the ECO names its own, until they hold 11% of the cell area.
    set master [[ord::get_db] findMaster HB4xp67_ASAP7_75t_R]
    set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
    set area [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
    set count [expr {int(0.11 * 12346.4 / $area / 0.89) + 1}]
    for {set index 0} {$index < $count} {incr index} {
      odb::dbInst_create $block $master eco_hold_planted_$index
    }
    puts "planted: $count delay cells named eco_hold_planted_*"
  }
  unclocked_port_register {
    # The register behind m_axi_rvalid loses its clock.
    set net [[$block findBTerm m_axi_rvalid] getNet]
    set frontier [list $net]
    set register ""
    while {$register eq "" && [llength $frontier]} {
      set next {}
      foreach current $frontier {
        foreach load [$current getITerms] {
          if {![$load isInputSignal]} continue
          set inst [$load getInst]
          if {[string match SDF* [[$inst getMaster] getName]]} {
            set register $inst
            break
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
    [$register findITerm CLK] disconnect
    puts "planted: [$register getName] has no clock"
  }
}
write_db $::env(FAULT_TARGET)
