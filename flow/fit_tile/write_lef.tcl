# ==========================================================================
# write_lef.tcl : abstract LEF of the fitting tile
# ==========================================================================

read_db $::env(DESIGN_ODB)
write_abstract_lef -bloat_occupied_layers $::env(VIEW_LEF)
