# ============================================================================
# fastroute.tcl  Global-route layers and capacity adjustments
# ============================================================================
# Metal3 and Metal5 are the only east-west layers, and every net between the
# west strip and the band crosses the band's 529 um west end on them. At
# 0.40 on Metal3 and 0.15 on Metal5 that end overflowed (run r12), so both
# keep nearly all of their tracks. The north-south overflow of r17 lay in the
# band's lowest 100 um, where the spines, the merge and their repeaters meet
# the south groups' pins. With 0.30 on Metal2 and 0.10 on Metal4, in place of
# 0.55 and 0.15, it was 4,291 units after 10 rounds against 12,665 (trial).
set_global_routing_layer_adjustment Metal2    0.30
set_global_routing_layer_adjustment Metal3    0.10
set_global_routing_layer_adjustment Metal4    0.10
set_global_routing_layer_adjustment Metal5    0.05
set_global_routing_layer_adjustment TopMetal1 0.10

set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
                   -clock  $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
