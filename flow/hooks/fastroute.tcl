set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)

# Metal1 is kept for pin access. Metal2 takes the pin escapes as well, so the
# global router leaves it a third of its tracks; with 0.3 the detailed router
# still had 10,678 Metal2 shorts after its second pass. The macros block
# Metal1 to Metal4, so Metal4 carries the long vertical wires.
set_global_routing_layer_adjustment Metal1 0.9
set_global_routing_layer_adjustment Metal2 0.65
set_global_routing_layer_adjustment Metal3 0.5
set_global_routing_layer_adjustment Metal4 0.15
set_global_routing_layer_adjustment Metal5 0.15
