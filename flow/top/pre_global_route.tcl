# Global routing layers and capacity
# The crossbar runs along the spine on M4 and M6, and over the slice rows
# on M6. The platform takes a quarter off every layer; at 0.25 the spine's
# horizontal layers overflowed by over 20,000 in the first rounds with the
# multiplexers in their bands. Only the cell-pin layers keep that margin.
set_global_routing_layer_adjustment M2 0.25
set_global_routing_layer_adjustment M3 0.20
set_global_routing_layer_adjustment M4-M7 0.05
