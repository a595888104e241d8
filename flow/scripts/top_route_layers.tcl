# TOP LAYER OVER THE PARTITIONS
# The global router closes the top routing layer over any block whose
# obstructions reach the layer below it, so with M7 as its top layer it sees
# no M7 over the banks and remap, although the tile owns M7 there and reaches
# the banks' lanes through it. M8 is named as the global router's top layer
# with no capacity, and the stage sets M7 back before the database is written.
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-M8
set_global_routing_layer_adjustment M8 1.0
