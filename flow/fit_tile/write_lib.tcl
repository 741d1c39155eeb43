# ==========================================================================
# write_lib.tcl : Liberty timing view of the tile at one corner
# ==========================================================================

set corner_lib [dict get {
  slow sg13g2_stdcell_slow_1p08V_125C.lib
  typ  sg13g2_stdcell_typ_1p20V_25C.lib
  fast sg13g2_stdcell_fast_1p32V_m40C.lib
} $::env(CORNER)]
read_liberty $::env(FLOW_HOME)/platforms/ihp-sg13g2/lib/$corner_lib
read_db $::env(DESIGN_ODB)

# TIMING_VIEW leaves the clock pin's driving cell out of the SDC.
set ::env(TIMING_VIEW) 1
set ::clock_tree_built 1
read_sdc constraints/fit_tile.func.sdc
set_propagated_clock [all_clocks]
if { [info exists ::env(DESIGN_SPEF)] } {
  read_spef $::env(DESIGN_SPEF)
} else {
  source $::env(FLOW_HOME)/platforms/ihp-sg13g2/setRC.tcl
  estimate_parasitics -placement
}

# The model carries the insertion delay inside the tile, not a source latency.
set_clock_latency -source 0 [all_clocks]
write_timing_model -library_name fit_tile_$::env(CORNER) -cell_name fit_tile $::env(VIEW_LIB)
