# ==========================================================================
# sram_antennas.tcl : diodes at the SRAMs' signal inputs
# ==========================================================================

# An SRAM input's gate sits at the end of the SRAM's own wire, which takes up
# to 41% of the kit's antenna ratio before the top's wire is counted, and the
# SRAM's abstract does not show that wire to the flow's antenna repair. The
# repair left such gates over the ratio in the top's GDS even with a large
# ratio margin. Each SRAM input that a signal net drives therefore gets an
# sg13g2_antennanp below its pin edge, 4 um out, where the router joins it on
# Metal2 or Metal3 as the net reaches the pin. Inputs tied by a tie cell
# beside the pin keep only that driver, whose short net joins it on Metal1
# and Metal2. The clock pins are left to the clock tree.
#
# Sourced by grt_layers.tcl before global routing; the diodes are legalized
# there with those of tile_antennas.tcl.

namespace eval sram_antennas {}

proc sram_antennas::place {} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set master [[ord::get_db] findMaster sg13g2_antennanp]
  if { $master eq "NULL" } {
    error "sram antennas: no sg13g2_antennanp in the library"
  }
  set site [expr { round(0.48 * $dbu) }]
  # the diode's pin spans x = 0.38 to 1.05 um in the cell
  set pin_offset [expr { round(0.72 * $dbu) }]
  set gap [expr { round(4.0 * $dbu) }]
  set srams 0
  set placed 0
  set tied 0
  set index 0
  foreach inst [$block getInsts] {
    set macro [$inst getMaster]
    if { ![$macro isBlock] || [$macro getName] eq "fit_tile" } {
      continue
    }
    incr srams
    set edge [$inst getBBox]
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if { ![$iterm isInputSignal] || $net eq "NULL" || [$net getSigType] ne "SIGNAL" } {
        continue
      }
      set driver_master ""
      foreach other [$net getITerms] {
        if { [$other isOutputSignal] } {
          set driver_master [[[$other getInst] getMaster] getName]
        }
      }
      if { [string match sg13g2_tie* $driver_master] } {
        incr tied
        continue
      }
      # below the bottom edge (R0) or above the top edge (MX), whichever is nearer
      set box [$iterm getBBox]
      set x [expr { ([$box xCenter] - $pin_offset) / $site * $site }]
      if { [$box yCenter] - [$edge yMin] < [$edge yMax] - [$box yCenter] } {
        set y [expr { [$edge yMin] - $gap - [$master getHeight] }]
      } else {
        set y [expr { [$edge yMax] + $gap }]
      }
      while { [$block findInst sram_antenna_$index] ne "NULL" } {
        incr index
      }
      set diode [odb::dbInst_create $block $master sram_antenna_$index]
      $diode setLocation $x $y
      $diode setPlacementStatus PLACED
      [$diode findITerm A] connect $net
      incr placed
    }
  }
  if { $srams != 14 || $placed == 0 } {
    error "sram antennas: $srams SRAMs and $placed diodes, 14 SRAMs expected"
  }
  utl::info FLW 943 "sram antennas: $placed diodes at the inputs of $srams SRAMs, $tied tied inputs left to their tie cells"
}

sram_antennas::place
