# ==========================================================================
# floorplan.tcl : scan flops and pins after floorplan
# ==========================================================================

# scan flops
# Flops become scan flops here, because scan_replace fails on this kit once the grid exists.
# The reset synchronizer stays out of the chains, so that no chain can end on its first stage.
set_dont_touch [get_cells u_reset_sync.*]
scan_replace
unset_dont_touch [get_cells u_reset_sync.*]

# pins
source $::env(TILE_FLOW)/pins.tcl
