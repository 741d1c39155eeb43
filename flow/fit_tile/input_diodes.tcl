# ==========================================================================
# input_diodes.tcl : an antenna diode beside each gate that a tile input drives
# ==========================================================================

# At the top, a tile input's net runs on the top's metal into the tile's own
# metal, and the top's antenna repair sees neither the tile's gates nor its
# wire (the tile's abstract carries no antenna areas). A diode beside the
# top's end of the net is lost wherever a top-level repair round splits the
# net behind a new cell. A diode in the tile beside each gate on an input's
# net protects that gate from any top-level route: it joins the gate's net on
# the gate's own low metal, so it counts at every layer that the check sums.
#
# Sourced by eco_timing.tcl before legalization. The diodes are new cells
# there, so they are legalized and their nets are routed again with the
# round's other edits. A gate that already has a diode within diode_reach is
# passed over, so that the second round adds none. Clock inputs are left
# out: their nets belong to the clock tree, which the round does not route
# again.

namespace eval input_diodes {}

proc input_diodes::place { block } {
  set dbu [$block getDbUnitsPerMicron]
  # the first round's legalization may move a diode up to three times its
  # bound of 30 um when the cells do not fit, so the second round looks that far
  set reach [expr { round(100.0 * $dbu) }]
  set master [[ord::get_db] findMaster sg13g2_antennanp]
  if { $master eq "NULL" } {
    error "input diodes: no sg13g2_antennanp in the library"
  }
  set index 0
  set placed 0
  set kept 0
  set inputs 0
  foreach bterm [$block getBTerms] {
    if { [$bterm getIoType] ne "INPUT" } {
      continue
    }
    set net [$bterm getNet]
    if { $net eq "NULL" || [$net getSigType] ne "SIGNAL" } {
      continue
    }
    incr inputs
    set diodes {}
    set gates {}
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if { [[$inst getMaster] getName] eq "sg13g2_antennanp" } {
        lappend diodes $inst
      } elseif { [$iterm isInputSignal] } {
        lappend gates $inst
      }
    }
    if { [llength $gates] == 0 } {
      puts "eco: input diodes: [$bterm getName] drives no gate"
      continue
    }
    foreach gate $gates {
      lassign [$gate getLocation] x y
      set covered 0
      foreach diode $diodes {
        lassign [$diode getLocation] dx dy
        if { abs($dx - $x) + abs($dy - $y) <= $reach } {
          set covered 1
        }
      }
      if { $covered } {
        incr kept
        continue
      }
      while { [$block findInst input_diode_$index] ne "NULL" } {
        incr index
      }
      set diode [odb::dbInst_create $block $master input_diode_$index]
      # beside the gate in its row; legalization finds the nearest free sites
      $diode setLocation [expr { $x + [[$gate getMaster] getWidth] }] $y
      $diode setOrient [$gate getOrient]
      $diode setPlacementStatus PLACED
      [$diode findITerm A] connect $net
      lappend diodes $diode
      incr placed
    }
  }
  if { $inputs == 0 } {
    error "input diodes: the tile has no signal input"
  }
  global_connect
  puts "eco: input diodes: $placed placed beside gates of $inputs signal inputs, $kept gates already had one"
}

input_diodes::place [ord::get_db_block]
