read_db $::env(FAULT_SOURCE)
set block [ord::get_db_block]
set chain $::env(FAULT_CHAIN)

proc scan_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set inst [$iterm getInst]
      if {[string match SDF* [[$inst getMaster] getName]] && [[$iterm getMTerm] getName] eq "QN"} {
        return $inst
      }
    }
  }
  error "net [$net getName] is not driven straight from a scan flop"
}

# The last flop of the chain takes its scan input from two flops back, so the chain is one flop short.
set last [scan_driver [[$block findBTerm "scan_out\[$chain\]"] getNet]]
set skipped [scan_driver [[$last findITerm SI] getNet]]
set skip_net [[$skipped findITerm SI] getNet]
[$last findITerm SI] disconnect
[$last findITerm SI] connect $skip_net
write_verilog $::env(FAULT_NETLIST)
write_db $::env(FAULT_DB)
puts "chain $chain: [$last getName] now takes its scan input from [$skip_net getName], past [$skipped getName]"
