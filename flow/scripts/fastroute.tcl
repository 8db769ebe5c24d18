# Global-route layers
#
# Signals route on Metal2 to Metal5. The global router, however, counts no
# Metal5 capacity over a macro when Metal5 is its top layer, although the SRAMs
# obstruct only Metal1 to Metal4 (runs/route-3.rst: 591,233 Metal5 resources
# with Metal5 on top, 746,872 with TopMetal1 on top, the difference being the
# macros' area). The global router is therefore given TopMetal1 as its top
# layer with no capacity on it, so that it sees Metal5 over the macros and
# writes no TopMetal1 guide. Detailed routing is held to Metal2-Metal5 by
# route_layers.tcl.

set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-TopMetal1

# Reserve room on the crowded lower layers
# Metal2 carries most pin access, so global routing leaves it the largest margin.
set_global_routing_layer_adjustment Metal2 0.65
set_global_routing_layer_adjustment Metal3 0.5
set_global_routing_layer_adjustment Metal4 0.15
set_global_routing_layer_adjustment Metal5 0.15
# TopMetal1 carries the supply pins and no signal
set_global_routing_layer_adjustment TopMetal1 1.0
