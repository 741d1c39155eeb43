# ==========================================================================
# macros.tcl : tiles and SRAMs placed from the outline
# ==========================================================================

source $::env(LEVEL_DIR)/geometry.tcl

set positions [floorplan::positions]

# tiles by instance name, SRAMs by their role in the hierarchy
foreach inst [floorplan::instances $floorplan::tile_master] {
  set key [$inst getName]
  lassign [dict get $positions $key] x y orientation
  place_macro -macro_name $key -location [list $x $y] -orientation $orientation -exact
  $inst setPlacementStatus FIRM
}

set roles {}
foreach master [list $floorplan::line_master $floorplan::spot_master] {
  foreach inst [floorplan::instances $master] {
    set key [floorplan::role $inst]
    if {$key eq "" || ![dict exists $positions $key] || $key in $roles} {
      utl::error FLW 902 "macros: no place for [$inst getName]"
    }
    lappend roles $key
    lassign [dict get $positions $key] x y orientation
    place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation -exact
    $inst setPlacementStatus FIRM
  }
}

if {[llength $roles] != 14} {
  utl::error FLW 903 "macros: found [llength $roles] SRAMs, expected 14"
}

# --------------------------------------------------------------------------
# Dead space between stacked SRAMs
# --------------------------------------------------------------------------

# The 40 um gaps between the non-pin edges of stacked SRAMs carry only
# routes, so cells are kept out of them. The pins are on the bottom edge in
# R0 and on the top edge in MX.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set srams {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] && [[$inst getMaster] getName] ne $floorplan::tile_master} {
    lappend srams $inst
  }
}
set gap_limit [expr {round(($floorplan::macro_halo + 1.0) * $dbu)}]
foreach lower $srams {
  set lower_box [$lower getBBox]
  foreach upper $srams {
    set upper_box [$upper getBBox]
    set x0 [expr {max([$lower_box xMin], [$upper_box xMin])}]
    set x1 [expr {min([$lower_box xMax], [$upper_box xMax])}]
    set gap [expr {[$upper_box yMin] - [$lower_box yMax]}]
    set facing_pins [expr {[$lower getOrient] eq "MX" || [$upper getOrient] eq "R0"}]
    if {$x1 > $x0 && $gap > 0 && $gap <= $gap_limit && !$facing_pins} {
      odb::dbBlockage_create $block $x0 [$lower_box yMax] $x1 [$upper_box yMin]
    }
  }
}
