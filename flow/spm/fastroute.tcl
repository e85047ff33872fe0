# ============================================================================
# fastroute.tcl  Global-route layers and capacity adjustments
# ============================================================================
# The kit's usual adjustments, which the detailed router can realise. With
# the lower figures of earlier runs (0.30 on Metal2, 0.10 on Metal3 and
# Metal4, 0.05 on Metal5) global routing kept 138 units of overflow and the
# detailed router still left 37,187 violations after three rounds (run r20).
# The placer reads these figures too, in its routability mode, and spreads
# the band until they fit.
set_global_routing_layer_adjustment Metal2    0.50
set_global_routing_layer_adjustment Metal3    0.30
set_global_routing_layer_adjustment Metal4    0.15
set_global_routing_layer_adjustment Metal5    0.15
set_global_routing_layer_adjustment TopMetal1 0.15

set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
                   -clock  $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
