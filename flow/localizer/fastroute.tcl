# ==========================================================================
# fastroute.tcl : global routing layers and capacity
# ==========================================================================

source $::env(LEVEL_DIR)/geometry.tcl

dict for {layer adjustment} $floorplan::layer_adjustment {
  set_global_routing_layer_adjustment $layer $adjustment
}

# TopMetal2 belongs to the chip
set_routing_layers -signal Metal2-TopMetal1 -clock Metal2-TopMetal1
