# ==========================================================================
# place_repair.tcl : setup repair of the worst paths after placement
# ==========================================================================

source flow/common/buffer_chains.tcl

# Only the worst endpoint is driven here (-repair_tns 0), which takes about four minutes
# and keeps placement within the CI time. The full repair follows the clock tree.
repair_timing -setup -repair_tns 0 -skip_last_gasp
remove_buffer_chains
