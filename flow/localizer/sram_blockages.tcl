# ==========================================================================
# sram_blockages.tcl : routing keep-outs over the SRAMs
# ==========================================================================

# The SRAM abstracts obstruct Metal2 and Metal4 only in part, so the router
# ran signal wires over the arrays between their Metal4 supply pins and
# shorted to them (838 Metal4 shorts in top run 14). Both layers are blocked
# over every SRAM except a strip along its pin edge, so that crossings use
# Metal5 and TopMetal1.
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set dbu [$block getDbUnitsPerMicron]
set pin_strip [expr {round(1.0 * $dbu)}]
set blocked 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if { ![$master isBlock] || [$master getName] eq "fit_tile" } {
    continue
  }
  set box [$inst getBBox]
  set y0 [$box yMin]
  set y1 [$box yMax]
  if { [$inst getOrient] eq "MX" } {
    set y1 [expr {$y1 - $pin_strip}]
  } else {
    set y0 [expr {$y0 + $pin_strip}]
  }
  foreach layer {Metal2 Metal4} {
    odb::dbObstruction_create $block [$tech findLayer $layer] [$box xMin] $y0 [$box xMax] $y1
  }
  incr blocked
}
utl::info FLW 941 "sram blockages: Metal2 and Metal4 blocked over $blocked SRAMs"

# The kit's TopMetal1 pitch of 2.28 um is below its width and spacing of
# 1.64 um each, so wires on neighbouring tracks broke the spacing rule
# (314 TopMetal1 markers in top run 14). Signal tracks go to 3.28 um.
set topmetal1 [$tech findLayer TopMetal1]
set grid [$block findTrackGrid $topmetal1]
if { $grid ne "NULL" } {
  odb::dbTrackGrid_destroy $grid
}
make_tracks TopMetal1 -x_offset 1.64 -x_pitch 3.28 -y_offset 1.64 -y_pitch 3.28
