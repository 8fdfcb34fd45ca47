# Metal2 carries the cell pin access, so it gets the largest reserve. The mouths of the palette
# channels in path B are the crowded spot, on the horizontal layers. With 0.65, 0.5 and 0.15
# they kept an overflow of 19 (r03), with 0.6, 0.4 and 0.1 one of 91 (r04), and with 0.35 on
# Metal3 and 0.05 on Metal5 one of 4 (r05, first try), all after 30 extra rounds. Metal5 is
# 8% used there.
set_global_routing_layer_adjustment Metal2 0.6
set_global_routing_layer_adjustment Metal3 0.3
set_global_routing_layer_adjustment Metal4 0.1
set_global_routing_layer_adjustment Metal5 0

# the tree above its leaf nets, trunk included, on the two top signal layers
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -clock Metal4-$::env(MAX_ROUTING_LAYER)
