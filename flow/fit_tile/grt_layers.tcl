# ==========================================================================
# grt_layers.tcl : global routing capacity by layer
# ==========================================================================

# Metal2 carries most pin access, so it is reserved hardest. Set here rather than in
# FASTROUTE_TCL because the placer reads that file and would inflate the cells.
set_global_routing_layer_adjustment Metal2 0.65
set_global_routing_layer_adjustment Metal3 0.50
set_global_routing_layer_adjustment Metal4 0.15
set_global_routing_layer_adjustment Metal5 0.15

# With the fitted wire RC the global-route estimate reads 0.03 to 0.47 ns worse than
# sign-off on tile run 13r, so the repair here takes no setup margin.
set ::env(SETUP_SLACK_MARGIN) 0.0
