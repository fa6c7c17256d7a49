set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)

# Metal1 is kept for pin access. The macros block Metal1 to Metal4 and only
# Metal2 and Metal4 run vertically, so both keep most of their tracks. With
# 0.65 on Metal2 the vertical layers overflowed at the first placement.
set_global_routing_layer_adjustment Metal1 0.9
set_global_routing_layer_adjustment Metal2 0.3
set_global_routing_layer_adjustment Metal3 0.3
set_global_routing_layer_adjustment Metal4 0.1
set_global_routing_layer_adjustment Metal5 0.1
