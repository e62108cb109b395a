# the layout tool's own netlist update: registers, blocks and ports take the
# signals of the new netlist, cells that still serve stay, and the solver's
# proofs decide which nets are equal
proc apply_netlist_change {netlist} {
  set changed [update_netlist $netlist]
  puts "eco: $changed nets have other pins"
}
