# ============================================================================
# route_layers.tcl : layers and capacity for the global route
# ============================================================================

set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set_routing_layers -clock $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)

# M3 and M5 are the only vertical layers below M6, and the band between the
# SRAM columns is crossed by the read and write words. M5 carries no cell
# pins and its straps are already blocked, so it is derated less than the
# layers that serve pin access.
set_global_routing_layer_adjustment M2-M6 0.25
set_global_routing_layer_adjustment M5 0.15
