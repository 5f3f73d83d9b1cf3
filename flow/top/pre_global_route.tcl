# Global routing layers and capacity
# The crossbar runs along the spine on M4 and M6, and over the slice rows
# on M6. The platform takes a quarter off every layer; at 0.25 the spine's
# horizontal layers overflowed by over 20,000 in the first rounds with the
# multiplexers in their bands, and at 0.25 on M2, 0.20 on M3 and 0.05 above
# 291 were left after 25 rounds. Only the cell-pin layers keep a margin.
set_global_routing_layer_adjustment M2 0.15
set_global_routing_layer_adjustment M3 0.15
set_global_routing_layer_adjustment M4-M7 0.02

# Signal layers as extracted
# The platform's values come from smaller blocks. On the routed top the
# extraction gives 17 to 29% more capacitance per um on M2 to M7, most of it
# coupling between crossbar wires, and 30% less resistance on M2. With the
# platform's values global route read the worst crossbar path 127.6 ps
# better than sign-off (run top-route-3).
set_layer_rc -layer M2 -resistance 3.30E-02 -capacitance 2.15E-01
set_layer_rc -layer M3 -resistance 3.63E-02 -capacitance 1.96E-01
set_layer_rc -layer M4 -resistance 2.03E-02 -capacitance 2.22E-01
set_layer_rc -layer M5 -resistance 1.93E-02 -capacitance 2.02E-01
set_layer_rc -layer M6 -resistance 1.19E-02 -capacitance 2.27E-01
set_layer_rc -layer M7 -resistance 1.25E-02 -capacitance 1.71E-01

# Clock non-default rules
# The tree's double-spacing rule takes two tracks a wire in the spine. With
# it, the router ended its rounds with overflow left and then dropped the
# rule one net at a time, starting all its rounds again after each.
set cleared 0
foreach net [[ord::get_db_block] getNets] {
  if {[$net getNonDefaultRule] ne "NULL"} {
    $net setNonDefaultRule NULL
    incr cleared
  }
}
puts "Global route: non-default rule taken off $cleared clock nets"
