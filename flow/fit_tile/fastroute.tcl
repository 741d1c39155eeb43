# ==========================================================================
# fastroute.tcl : global routing layers of the fitting tile
# ==========================================================================

set_routing_layers -signal Metal2-Metal5 -clock Metal2-Metal5
set_global_routing_layer_adjustment Metal2-Metal5 0.3
