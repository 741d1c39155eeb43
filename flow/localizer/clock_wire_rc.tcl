# ==========================================================================
# clock_wire_rc.tcl : clock wire RC of the top's placement estimate
# ==========================================================================

# The fitted clock wire RC (set_wire_rc -clock in the layer parasitics file) is an
# average over every clock net of the fit, most of them short leaf nets whose
# resistance is mostly vias: 1.48 ohm/um. The top's tree is built of long trunk and
# branch nets on Metal4 and Metal5 at 0.44 ohm/um. On top run 23's routed database, the
# placement estimate with the fitted value read the top's register tree 0.45 ns slower
# than sign-off's extraction (mean arrival 4.502 against 4.054 ns at the slow corner),
# and the tiles' pins 1.59 to 1.67 ns before that mean against 1.14 to 1.26 ns. With
# Metal4's fitted values it read the mean at 3.904 ns and the tiles 1.13 to 1.23 ns
# before it, within 0.12 ns of sign-off at every tile (runs/localizer/frozen_outline.rst,
# section 6). The clock branches are balanced against this estimate, so it takes
# Metal4's values at every corner that the layer parasitics file names.
set handle [open $::env(LAYER_PARASITICS_FILE)]
set text [read $handle]
close $handle
set applied 0
foreach line [split $text "\n"] {
  if {[regexp {^\s*set_layer_rc\s+-corner\s+(\S+)\s+-layer\s+Metal4\s+-resistance\s+(\S+)\s+-capacitance\s+(\S+)} \
         $line -> corner resistance capacitance]} {
    set_wire_rc -corner $corner -clock -resistance $resistance -capacitance $capacitance
    utl::info FLW 964 "clock wire RC at $corner: Metal4's $resistance kohm/um, $capacitance pF/um"
    incr applied
  }
}
if {$applied == 0} {
  utl::error FLW 965 "clock wire RC: no Metal4 layer RC in $::env(LAYER_PARASITICS_FILE)"
}
