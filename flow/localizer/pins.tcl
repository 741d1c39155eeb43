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
place_row $result Metal3 $width [expr {$notch_y + 60.0}] 0 8.0 -force_to_die_boundary

# --------------------------------------------------------------------------
# Core reset, drop count and test pins on the top edge between T1 and the column
# --------------------------------------------------------------------------

set tile1_x [lindex [dict get $positions u_tile1] 0]
set tile_width [lindex [floorplan::size $floorplan::tile_master] 0]
set status_x [expr {$tile1_x + $tile_width + $floorplan::macro_halo + 20.0}]
set status [concat core_rst_n scan_en test_mode [ports scan_in*] [ports scan_out*] [ports spots_dropped*]]
place_row $status Metal2 $status_x $height 10.0 0 -force_to_die_boundary

# every port placed once
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  if {[$bterm getName] ni $placed} {
    utl::error FLW 922 "pins: no place for port [$bterm getName]"
  }
}
