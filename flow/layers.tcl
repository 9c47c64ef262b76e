# Routing layers

# Reserve more of Metal2 and Metal3 for pin access, which shortens detailed
# routing, but leave the spine enough vertical tracks on Metal2. At 0.5 the
# middle of the spine overflowed once the feed-through stage moved there.
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set_global_routing_layer_adjustment Metal2 0.3
set_global_routing_layer_adjustment Metal3 0.3
set_global_routing_layer_adjustment Metal4-$::env(MAX_ROUTING_LAYER) 0.15
