# ==========================================================================
# post_global_place.tcl : scan chains and path summary after placement
# ==========================================================================

source $::env(LEVEL_DIR)/scan_stitch.tcl

set ::placement_stage "global placement"
source $::env(LEVEL_DIR)/critical_paths.tcl
unset ::placement_stage
