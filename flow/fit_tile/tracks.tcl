# ==========================================================================
# tracks.tcl : routing tracks of the fitting tile
# ==========================================================================

# The platform's tracks miss the cell pin grid. These follow the 0.48 um site and the
# 0.42 um pin rows on every layer up to Metal5, which routes in about a third of the time.
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
  make_tracks $layer -x_offset 0.0 -x_pitch 0.48 -y_offset 0.0 -y_pitch 0.42
}
