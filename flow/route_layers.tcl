# ======================================================================
# route_layers.tcl  Global-route capacity before global routing
# ======================================================================

# Metal2 and Metal3 are derated hard to keep detailed routing out of the
# crowded lower layers. This runs before global routing only, because the
# placer would read the same figures as cell inflation.
set_global_routing_layer_adjustment Metal2 0.65
set_global_routing_layer_adjustment Metal3 0.5
set_global_routing_layer_adjustment Metal4-Metal5 0.15
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)

# Global routing, its repair and the ECO time wires with the kit's via
# resistance, as the clock tree stage did.
source [file join [file dirname [info script]] via_rc.tcl]
