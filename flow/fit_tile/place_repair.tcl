# ==========================================================================
# place_repair.tcl : setup repair of the worst paths after placement
# ==========================================================================

# Only the worst endpoint is driven here (-repair_tns 0), which takes about four minutes
# and keeps placement within the CI time. The full repair follows the clock tree.
repair_timing -setup -repair_tns 0 -skip_last_gasp
