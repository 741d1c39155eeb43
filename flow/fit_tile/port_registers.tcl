# ==========================================================================
# port_registers.tcl : port registers beside the north-edge pins
# ==========================================================================

# The tile's interface is registered at every port, behind the flow's port buffers. Global
# placement spreads those registers over the tile, so they are moved into a strip under
# the pins in pin order, and legalization and repair start from there. The strip is as
# wide as the pin span and as deep as the registers need at the strip density.

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set row_height [expr {round(3.78 * $dbu)}]
set strip_density 0.5

source $::env(TILE_FLOW)/port_register_list.tcl

# registers reached from each pin through at most one buffer
set pins [port_register_list $block]

# strip under the pins
set moved {}
set width 0
foreach pin $pins {
  foreach register [lindex $pin 2] {
    if {$register ni $moved} {
      lappend moved $register
      incr width [[$register getMaster] getWidth]
    }
  }
}
set left [lindex $pins 0 0]
set right [lindex $pins end 0]
set span [expr {$right - $left}]
set rows [expr {int(ceil(double($width) / ($span * $strip_density)))}]
set top [expr {[$core yMax] - $row_height}]
utl::info FLW 910 "Port registers: [llength $moved] in [expr {$rows}] rows of [format %.1f [expr {double($span) / $dbu}]] um"

# Registers in pin order, filling each row west to east at the strip density.
set x $left
set row 0
set step [expr {1.0 / $strip_density}]
set placed {}
foreach pin $pins {
  lassign $pin pin_x buffers registers
  foreach buffer $buffers {
    $buffer setLocation $pin_x [expr {$top - $row_height}]
    $buffer setPlacementStatus PLACED
  }
  foreach register $registers {
    if {$register in $placed} {
      continue
    }
    lappend placed $register
    set register_width [[$register getMaster] getWidth]
    if {$x + $register_width > $right} {
      set x $left
      incr row
    }
    $register setLocation $x [expr {$top - (2 + $row) * $row_height}]
    $register setPlacementStatus PLACED
    set x [expr {$x + round($register_width * $step)}]
  }
}
