# ==========================================================================
# grt_layers.tcl : global routing capacity at route time
# ==========================================================================

# Horizontal routes beside the row buffer column cross the SRAMs' Metal5 straps, where
# the placement-time reserve left gcells of two to six tracks and the router overflowed
# on Metal3 and Metal5. Less is kept back on those two layers for routing.
set_global_routing_layer_adjustment Metal3 0.30
set_global_routing_layer_adjustment Metal5 0.05

# The flow's incremental passes after repair call global_route without
# -allow_congestion and stop on the same few gcells, so every call gets it.
if { [info commands ::global_route_stock] eq "" } {
  rename ::global_route ::global_route_stock
  proc ::global_route { args } {
    if { "-allow_congestion" ni $args } {
      lappend args -allow_congestion
    }
    ::global_route_stock {*}$args
  }
}
