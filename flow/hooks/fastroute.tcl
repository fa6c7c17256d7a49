set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)

# The flow sources this at the floorplan only, so these figures steer the
# placer's routability estimate. Global routing sets its own in
# pre_global_route.tcl. Metal2 counts as scarce here because the cells' pins
# escape on it, which spreads the cells at the macros' pin edges.
set_global_routing_layer_adjustment Metal1 0.9
set_global_routing_layer_adjustment Metal2 0.65
set_global_routing_layer_adjustment Metal3 0.5
set_global_routing_layer_adjustment Metal4 0.15
set_global_routing_layer_adjustment Metal5 0.15
