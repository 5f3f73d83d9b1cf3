# Global routing layers and capacity
# The crossbar runs along the spine on M4 and M6, and over the slice rows
# on M6. The platform takes a quarter off every layer; at 0.25 the spine's
# horizontal layers overflowed by over 20,000 in the first rounds with the
# multiplexers in their bands, and at 0.25 on M2, 0.20 on M3 and 0.05 above
# 291 were left after 25 rounds. Only the cell-pin layers keep a margin.
set_global_routing_layer_adjustment M2 0.15
set_global_routing_layer_adjustment M3 0.15
set_global_routing_layer_adjustment M4-M7 0.02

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
