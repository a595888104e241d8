# LAYER ADJUSTMENTS
# The global router fills M2 and M3 first, where the cells' pins are, and the
# detailed router then fights for access there. A larger cut on the lower
# layers moves the long wires up to M4 to M6.
foreach {layer adjustment} $::env(ROUTE_LAYER_ADJUSTMENTS) {
  set_global_routing_layer_adjustment $layer $adjustment
}
