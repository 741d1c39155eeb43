# ==========================================================================
# notch.tcl : rows, placement and routing kept out of the notch
# ==========================================================================

source $::env(LEVEL_DIR)/geometry.tcl

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
lassign [floorplan::notch] notch_x notch_y
set notch_right [expr {round($notch_x * $dbu)}]
set notch_top [expr {round($notch_y * $dbu)}]

# --------------------------------------------------------------------------
# Rows beside the notch start at its edge
# --------------------------------------------------------------------------

foreach row [$block getRows] {
  set box [$row getBBox]
  if {[$box yMax] > $notch_top || [$box xMin] >= $notch_right} {
    continue
  }
  set site [$row getSite]
  set step [$site getWidth]
  set name [$row getName]
  set origin_y [$box yMin]
  set orientation [$row getOrient]
  set sites [expr {([$box xMax] - $notch_right) / $step}]
  odb::dbRow_destroy $row
  odb::dbRow_create $block $name $site $notch_right $origin_y $orientation HORIZONTAL $sites $step
}

# --------------------------------------------------------------------------
# Hard blockages over the notch, Metal1 to TopMetal1
# --------------------------------------------------------------------------

odb::dbBlockage_create $block 0 0 $notch_right $notch_top

# TopMetal2 stays free, because the chip routes over the sensor-correction block
set tech [$block getTech]
foreach name {Metal1 Metal2 Metal3 Metal4 Metal5 TopMetal1} {
  odb::dbObstruction_create $block [$tech findLayer $name] 0 0 $notch_right $notch_top
}

# --------------------------------------------------------------------------
# Pixel pins
# --------------------------------------------------------------------------

# The pixel pins stand on Metal2 in the first rows above the notch. Cells placed
# under them left three Metal2 spacing markers against pix_tdata pins that
# detailed routing never cleared (top run 21), so the two rows under the pin
# window hold no cell.
set window_right [expr {round(($notch_x - 15.0) * $dbu)}]
set window_left [expr {round(($notch_x - $floorplan::pin_window + 15.0) * $dbu)}]
set window_top [expr {$notch_top + round(2 * $floorplan::row_height * $dbu)}]
odb::dbBlockage_create $block $window_left $notch_top $window_right $window_top
