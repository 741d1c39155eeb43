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

# --------------------------------------------------------------------------
# Middle of each raw pair's channel
# --------------------------------------------------------------------------

# The SRAMs block Metal2 to Metal4, so a net whose loads lie in two raw
# channels crosses the column only at its mouths or on TopMetal1. In top
# run 24 the placer filled the channels of raw lines 2 to 5 with the row
# buffer's pass-mask logic (about 1,500 cells that serve all eight lines),
# and its nets were routed round the column: an inv_1 drove 758 fF over
# 5.5 mm of global route to loads in two channels, and the route overflowed
# at the channel ends. Only floorplan::channel_strip_rows rows along each pin
# edge stay open, enough for the lines' own read and address registers
# (about 6,700 um2 a line) at the placement density, and the middle of the
# channel is kept for the buses that leave it at its ends.
proc floorplan::channel_rows {y0 y1} {
  set rows {}
  foreach row [[ord::get_db_block] getRows] {
    set box [$row getBBox]
    if {[$box yMin] >= $y0 && [$box yMax] <= $y1} {
      lappend rows [list [$box yMin] [$box yMax]]
    }
  }
  return [lsort -unique -integer -index 0 $rows]
}

set channel_count 0
foreach lower $srams {
  if {![string match raw* [floorplan::role $lower]] || [$lower getOrient] ne "MX"} {
    continue
  }
  set lower_box [$lower getBBox]
  foreach upper $srams {
    set upper_box [$upper getBBox]
    if {![string match raw* [floorplan::role $upper]] || [$upper getOrient] ne "R0"
        || [$upper_box xMin] != [$lower_box xMin]
        || [$upper_box yMin] <= [$lower_box yMax]
        || [$upper_box yMin] - [$lower_box yMax] > round(($floorplan::column_channel + 1.0) * $dbu)} {
      continue
    }
    set rows [floorplan::channel_rows [$lower_box yMax] [$upper_box yMin]]
    set keep $floorplan::channel_strip_rows
    if {[llength $rows] <= 2 * $keep} {
      utl::error FLW 909 "macros: [llength $rows] rows in the channel over [$lower getName]"
    }
    set y0 [lindex $rows [expr {$keep - 1}] 1]
    set y1 [lindex $rows end-[expr {$keep - 1}] 0]
    odb::dbBlockage_create $block [$lower_box xMin] $y0 [$lower_box xMax] $y1
    incr channel_count
  }
}
if {$channel_count != 4} {
  utl::error FLW 910 "macros: found $channel_count raw channels, expected 4"
}

# --------------------------------------------------------------------------
# Rows whose NWell faces an SRAM edge
# --------------------------------------------------------------------------

# A row's NWell lies along its supply edge: the top in R0, the bottom in MX.
# Where that edge is within floorplan::nwell_reach of an SRAM's edge, the
# PWell left between the cells' NWell and the SRAM's is narrower than the
# kit's NW.b1 (1.8 um): top run 24 had four markers, all in the rows 2.2 um
# from the pin edges of raw lines 0 and 1 and of the filter pair, where the
# supply edge faces the SRAM; no row that turns its ground edge to an SRAM
# had one. Those rows are kept empty along the SRAM and 2 um past its ends.
set nwell_rows 0
set reach [expr {round($floorplan::nwell_reach * $dbu)}]
set overhang [expr {round(2.0 * $dbu)}]
foreach sram $srams {
  set box [$sram getBBox]
  foreach row [$block getRows] {
    set row_box [$row getBBox]
    if {[$row_box xMax] <= [$box xMin] - $overhang || [$row_box xMin] >= [$box xMax] + $overhang} {
      continue
    }
    if {[$row getOrient] eq "R0"} {
      set gap [expr {[$box yMin] - [$row_box yMax]}]
    } else {
      set gap [expr {[$row_box yMin] - [$box yMax]}]
    }
    if {$gap >= 0 && $gap < $reach} {
      odb::dbBlockage_create $block \
        [expr {max([$row_box xMin], [$box xMin] - $overhang)}] [$row_box yMin] \
        [expr {min([$row_box xMax], [$box xMax] + $overhang)}] [$row_box yMax]
      incr nwell_rows
    }
  }
}
utl::info FLW 942 "macros: $channel_count channel middles and $nwell_rows row pieces facing SRAM edges kept empty"
