# Netlist change of a routed design, for the functional ECO stage
# update_netlist keeps every cell and wire that still serves, pairs registers
# by name and proves the other nets equal before it rewires anything.
proc change_netlist {netlist top} {
  set changed [update_netlist -top $top $netlist]
  puts "netlist change: $changed nets with other pins"
}
