# ==========================================================================
# outline.tcl : die and core of the L-shaped outline
# ==========================================================================

source $::env(LEVEL_DIR)/geometry.tcl

set outline [floorplan::outline]
set width   [dict get $outline width]
set height  [dict get $outline height]

# The die is the bounding rectangle, because the power grid generator
# stops on a rectilinear core. The notch is blocked later on every layer
# up to TopMetal1.
set ::env(DIE_AREA)  [format "0 0 %.2f %.2f" $width $height]
set ::env(CORE_AREA) [format "%.2f %.2f %.2f %.2f" $floorplan::margin_x $floorplan::margin_y \
  [expr {$width - $floorplan::margin_x}] [expr {$height - $floorplan::margin_y}]]

# derivation report
file mkdir $::env(LEVEL_REPORTS)
set report [open $::env(LEVEL_REPORTS)/outline.txt w]
foreach {label key format} {
  "tile width (um)"                         tile_width      %.2f
  "tile height (um)"                        tile_height     %.2f
  "W (um)"                                  width           %.2f
  "H (um)"                                  height          %.2f
  "rows"                                    rows            %d
  "band over the notch (um)"                band            %.1f
  "L-shaped core (um2)"                     l_area          %.0f
  "L core outside the tiles (um2)"          free_area       %.0f
  "top SRAM area (um2)"                     sram_area       %.0f
  "synthesized cell area, no buffers (um2)" cell_area       %.0f
  "cell area at 52% (um2)"                  cells_at_target %.0f
} {
  puts $report [format "%-42s %12s" $label [format $format [dict get $outline $key]]]
}
close $report
puts "Outline [format %.2f $width] x [format %.2f $height] um"
