# ==========================================================================
# place_check.tcl : supply, placement and constraint checks after placement
# ==========================================================================

source $::env(TILE_FLOW)/supply_check.tcl

# The detailed placement step reads the platform's wire RC again.
source $::env(LAYER_PARASITICS_FILE)
source $::env(TILE_FLOW)/setup_check.tcl

# placement and macros
check_placement -verbose
foreach inst [[ord::get_db_block] getInsts] {
  if { [[$inst getMaster] isBlock] && ![$inst isFixed] } {
    utl::error FLW 921 "Macro [$inst getName] is not fixed."
  }
}

check_timing_setup "placed design"
