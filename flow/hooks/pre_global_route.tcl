# Metal1 is kept for pin access. With 0.3 on Metal2 the detailed router still
# had 10,678 Metal2 shorts after two passes, and with 0.65 the vertical tracks
# at the PA buffer's pin edge overflowed. The macros block Metal1 to Metal4,
# so Metal4 and Metal5 keep most of their tracks for the long wires. With the
# register-tree leaves moved onto their flops after the tree, one gcell
# between SB0 and PB (600, 864 um) was left one track over on Metal5 at
# 0.15 after 30 extra iterations, with Metal5 at 15% use over the die:
# Metal5 gives up 0.10.
set_global_routing_layer_adjustment Metal1 0.9
set_global_routing_layer_adjustment Metal2 0.5
set_global_routing_layer_adjustment Metal3 0.4
set_global_routing_layer_adjustment Metal4 0.15
set_global_routing_layer_adjustment Metal5 0.10

# clock layers, where the configuration names them (psync32)
if {[info exists ::env(CLOCK_ROUTING_LAYERS)] && $::env(CLOCK_ROUTING_LAYERS) ne ""} {
  set_routing_layers -clock $::env(CLOCK_ROUTING_LAYERS)
  set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
}
