# ==========================================================================
# fill_window.tcl : fill cells under the pixel pins before the final report
# ==========================================================================

# The first row over the notch has no VSS rail of its own, because the notch's
# Metal1 obstruction takes its lower half; its cells reach the grid through
# their neighbours' rails, east of the notch. The keep-out under the pixel pins
# broke that chain in top run 22 (398 fill cells off VSS, PSM-0069), so the
# keep-out is removed once routing is done, and the window gets fill cells.
source $::env(LEVEL_DIR)/geometry.tcl

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
lassign [floorplan::notch] notch_x notch_y
set window_left [expr {round(($notch_x - $floorplan::pin_window + 15.0) * $dbu)}]
set window_right [expr {round(($notch_x - 15.0) * $dbu)}]
set removed 0
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  if {[$box xMin] == $window_left && [$box xMax] == $window_right} {
    odb::dbBlockage_destroy $blockage
    incr removed
  }
}
if {$removed != 1} {
  utl::error FLW 960 "fill window: found $removed keep-outs under the pixel pins, expected 1"
}

filler_placement {sg13g2_fill_1 sg13g2_fill_2 sg13g2_fill_4 sg13g2_fill_8}
global_connect
check_placement
