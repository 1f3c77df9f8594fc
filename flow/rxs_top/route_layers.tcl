# ============================================================================
# route_layers.tcl : global route capacity of the upper layers
# ============================================================================

# The platform keeps a quarter of every layer's tracks for pin access. No
# cell has a pin above M3, and the straps on M5 to M7 are blocked already,
# so those layers keep less. The first global route overflowed 30 gcell
# edges by one to seven tracks where the pause bus comes down the spine and
# turns under the left column, while every edge there still had free tracks.
set_global_routing_layer_adjustment M5-M7 0.15
