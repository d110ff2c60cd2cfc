# LAYER ADJUSTMENTS
# Metal2 keeps 60% of its tracks and Metal3 half, which leaves room for pin
# access in detailed routing. Metal4 and Metal5 take the long routes. Region
# adjustments are not used, since set_global_routing_region_adjustment raised
# Metal2's derated resource sevenfold in this OpenROAD instead of lowering it.
set_global_routing_layer_adjustment Metal2 0.4
set_global_routing_layer_adjustment Metal3 0.5
set_global_routing_layer_adjustment Metal4 0.15
set_global_routing_layer_adjustment Metal5 0.15

set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)

# Clock nets that drive buffers are kept off Metal2 and its crowding.
set_routing_layers -clock Metal3-$::env(MAX_ROUTING_LAYER)
