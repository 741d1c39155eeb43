# ==========================================================================
# pins.tcl : port placement on the notch, right and top edges
# ==========================================================================

source $::env(LEVEL_DIR)/geometry.tcl

set block [ord::get_db_block]
set die [$block getDieArea]
set width [floorplan::microns [$die xMax]]
set height [floorplan::microns [$die yMax]]
lassign [floorplan::notch] notch_x notch_y
set positions [floorplan::positions]

set pin_length 2.0
set placed {}

# Pins along one edge, in the order given, from a start point at a pitch.
# Notch pins sit just outside the notch, so their shapes stay clear of its
# obstructions.
proc place_row {names layer start_x start_y step_x step_y {edge {}}} {
  upvar placed placed
  upvar pin_length pin_length
  set index 0
  foreach name $names {
    set x [expr {$start_x + $index * $step_x}]
    set y [expr {$start_y + $index * $step_y}]
    if {$layer eq "Metal2"} {
      set x [expr {round($x / 0.48) * 0.48}]
      set size [list 0.2 $pin_length]
    } else {
      set y [expr {round($y / 0.42) * 0.42}]
      set size [list $pin_length 0.2]
    }
    place_pin -pin_name $name -layer $layer -location [list $x $y] -pin_size $size {*}$edge
    lappend placed $name
    incr index
  }
}

proc ports {pattern} {
  set names {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    if {[string match $pattern [$bterm getName]]} {
      lappend names [$bterm getName]
    }
  }
  return [lsort -dictionary $names]
}

# --------------------------------------------------------------------------
# Pixel stream on the notch's inner edges, near its corner
# --------------------------------------------------------------------------

# All of them go on the horizontal edge. The vertical edge is free only
# above the tiles' height plus the gap, which large tiles can fill.
set pixel [concat core_clk pix_tvalid pix_tready pix_tlast pix_tuser pix_tid [ports pix_tdata*]]
set pixel_step [expr {($floorplan::pin_window - 40.0) / ([llength $pixel] - 1)}]
place_row $pixel Metal2 [expr {$notch_x - 20.0}] [expr {$notch_y + $pin_length / 2}] \
  -$pixel_step 0

# --------------------------------------------------------------------------
# Result stream and fabric clock on the right edge, beside the packer
# --------------------------------------------------------------------------

set result [concat fabric_clk fabric_rst_n res_tvalid res_tready res_tlast [ports res_tdata*]]
set spot3_y [lindex [dict get $positions spot3] 1]
set spot_height [lindex [floorplan::size $floorplan::spot_master] 1]
set result_y [expr {$spot3_y + $spot_height + $floorplan::macro_halo + 20.0}]
place_row $result Metal3 $width $result_y 0 8.0 -force_to_die_boundary

# --------------------------------------------------------------------------
# Core reset, drop count and test pins on the top edge between the row buffer columns
# --------------------------------------------------------------------------

set column_a_right [expr {[lindex [dict get $positions raw0] 0] + [lindex [floorplan::size $floorplan::line_master] 0]}]
set column_b [lindex [dict get $positions filter0] 0]
set status [concat core_rst_n scan_en test_mode scan_in\[8\] scan_out\[8\] [ports spots_dropped*]]
set status_step [expr {min(10.0, ($column_b - $column_a_right - 40.0) / ([llength $status] - 1))}]
place_row $status Metal2 [expr {$column_a_right + 20.0}] $height $status_step 0 -force_to_die_boundary

# --------------------------------------------------------------------------
# Tile scan chains beside their tiles
# --------------------------------------------------------------------------

# Each tile chain ends on its top scan_out port, whose 3.0 ns output budget also holds in
# functional mode. On the top edge between the row buffer columns these ports were 4.8 mm
# from T0 (-2.01 ns at placement), so the chains of T0 and T1 leave on the left edge
# between spot0 and T0, and those of T2 and T3 on the right edge between T3 and spot3.
lassign [dict get $positions u_tile0] tile0_x tile0_y
lassign [dict get $positions spot0] spot0_x spot0_y
set upper_scan [list]
set lower_scan [list]
foreach chain {0 1 2 3} {
  lappend upper_scan scan_in\[$chain\] scan_out\[$chain\]
  lappend lower_scan scan_in\[[expr {$chain + 4}]\] scan_out\[[expr {$chain + 4}]\]
}
set spot_height [lindex [floorplan::size $floorplan::spot_master] 1]
set upper_top [expr {$tile0_y - 10.0}]
set upper_step [expr {min(8.0, ($tile0_y - $spot0_y - $spot_height - 20.0) / ([llength $upper_scan] - 1))}]
place_row $upper_scan Metal3 0 $upper_top 0 -$upper_step -force_to_die_boundary
set tile_height [lindex [floorplan::size $floorplan::tile_master] 1]
set lower_bottom [expr {$floorplan::margin_y + $tile_height + 10.0}]
set lower_step [expr {min(8.0, ($spot3_y - $lower_bottom - 10.0) / ([llength $lower_scan] - 1))}]
place_row $lower_scan Metal3 $width $lower_bottom 0 $lower_step -force_to_die_boundary

# every port placed once
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  if {[$bterm getName] ni $placed} {
    utl::error FLW 922 "pins: no place for port [$bterm getName]"
  }
}
