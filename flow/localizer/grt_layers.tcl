# ==========================================================================
# grt_layers.tcl : global routing capacity at route time
# ==========================================================================

# Horizontal routes beside the row buffer column cross the SRAMs' Metal5 straps, where
# the placement-time reserve left gcells of two to six tracks and the router overflowed
# on Metal3 and Metal5. Less is kept back on those two layers for routing.
set_global_routing_layer_adjustment Metal3 0.30
set_global_routing_layer_adjustment Metal5 0.05
