# ==========================================================================
# tile_antennas.tcl : diodes at the tiles' signal pins
# ==========================================================================

# The tile's abstract carries no antenna areas, so the top's antenna repair
# cannot see a top-level wire that lands on a tile input, nor the tile's
# driver on a net into a top-level gate. A diode beside each tile input and
# beside each gate that a tile output drives covers both.

set block [ord::get_db_block]
set diode_master [[ord::get_db] findMaster sg13g2_antennanp]
set diode_width [$diode_master getWidth]

namespace eval tile_antennas {
  variable count 0
}

proc tile_antennas::place_diode {block master net x y} {
  variable count
  set diode [odb::dbInst_create $block $master "tile_antenna_$count"]
  incr count
  $diode setLocation $x $y
  $diode setPlacementStatus PLACED
  [$diode findITerm A] connect $net
}

# pin centre, moved out of the tile by a row so that legalisation has a start
proc tile_antennas::outside {tile iterm} {
  set box [$iterm getBBox]
  set tile_box [$tile getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  set step 4000
  if {$y >= [$tile_box yMax] - 1000} {
    set y [expr {[$tile_box yMax] + $step}]
  } elseif {$y <= [$tile_box yMin] + 1000} {
    set y [expr {[$tile_box yMin] - $step - 3780}]
  }
  return [list $x $y]
}

# --------------------------------------------------------------------------
# Tile inputs and the gates that tile outputs drive
# --------------------------------------------------------------------------

set inputs 0
set loads 0
foreach tile [$block getInsts] {
  if {[[$tile getMaster] getName] ne "fit_tile"} {
    continue
  }
  foreach iterm [$tile getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
      continue
    }
    if {[$iterm isInputSignal]} {
      lassign [tile_antennas::outside $tile $iterm] x y
      tile_antennas::place_diode $block $diode_master $net $x $y
      incr inputs
    } elseif {[$iterm isOutputSignal]} {
      foreach load [$net getITerms] {
        set inst [$load getInst]
        if {![$load isInputSignal] || [[$inst getMaster] isBlock]} {
          continue
        }
        lassign [$inst getLocation] x y
        tile_antennas::place_diode $block $diode_master $net [expr {$x + $diode_width}] $y
        incr loads
      }
    }
  }
}
utl::info FLW 940 "tile antennas: $inputs diodes at tile inputs, $loads at gates driven by tiles"
