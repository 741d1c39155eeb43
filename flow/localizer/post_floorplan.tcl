# ==========================================================================
# post_floorplan.tcl : notch keep-out and scan enable
# ==========================================================================

source $::env(LEVEL_DIR)/notch.tcl
source $::env(LEVEL_DIR)/scan_enable.tcl
