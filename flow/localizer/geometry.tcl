# ==========================================================================
# geometry.tcl : outline arithmetic and block positions of the localizer
# ==========================================================================

namespace eval floorplan {
  variable tile_gap          40.0
  variable tile_spacing      20.0
  variable notch_share       0.4
  variable macro_halo        40.0
  variable sram_channel      80.0

  # Bounding rectangle frozen at RTL freeze (um2)
  variable die_area_limit    13720000.0

  # Between a tile's pins and its spot SRAM's pin edge: region reader, slices, port wiring
  variable reader_gap        100.0

  # Each raw pair's channel carries both SRAMs' data and address buses out
  # of both its ends on Metal3 and Metal5.
  variable column_channel    80.0
  # Rows kept open along each pin edge of a raw channel, and the distance from
  # a row's supply edge to an SRAM's edge below which the row is kept empty (um)
  variable channel_strip_rows 5
  variable nwell_reach       4.0

  variable margin_x          10.08
  variable margin_y          11.34
  variable site_width        0.48
  variable row_height        3.78
  variable top_utilization   0.52
  variable pin_window        300.0

  # Share of each layer kept from routing, also given to the global router
  variable layer_adjustment [dict create \
    Metal2    0.65 \
    Metal3    0.50 \
    Metal4    0.15 \
    Metal5    0.15 \
    TopMetal1 0.15]

  # Supply straps: width, pitch, first offset (um)
  variable metal4_strap    {2.2 75.6  8.0}
  variable metal5_strap    {2.2 75.6 12.0}
  variable topmetal1_strap {5.0 75.6 30.0}
  variable sram_strap      {2.0 20.0  6.0}
  # left, bottom, right, top: only the pin edges need it (pdn.tcl)
  variable tile_grid_halo  {0.0 5.0 0.0 5.0}

  variable tile_master    fit_tile
  variable line_master    RM_IHPSG13_1P_256x64_c2_bm_bist
  variable spot_master    RM_IHPSG13_2P_256x32_c2_bm_bist
  variable flop_master    sg13g2_dfrbpq_1
  variable scan_master    sg13g2_sdfrbpq_1
}

# --------------------------------------------------------------------------
# Queries
# --------------------------------------------------------------------------

proc floorplan::microns {dbu} {
  return [expr {double($dbu) / [[ord::get_db_block] getDbUnitsPerMicron]}]
}

proc floorplan::master {name} {
  set found [[ord::get_db] findMaster $name]
  if {$found eq "NULL"} {
    utl::error FLW 901 "floorplan: master $name is not loaded"
  }
  return $found
}

proc floorplan::size {name} {
  set cell [master $name]
  return [list [microns [$cell getWidth]] [microns [$cell getHeight]]]
}

proc floorplan::area {name} {
  lassign [size $name] width height
  return [expr {$width * $height}]
}

proc floorplan::instances {master_name} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master_name} {
      lappend found $inst
    }
  }
  return [lsort -command floorplan::by_name $found]
}

proc floorplan::by_name {a b} {
  return [string compare [$a getName] [$b getName]]
}

proc floorplan::signal_pins {master_name} {
  set count 0
  foreach term [[master $master_name] getMTerms] {
    if {[$term getSigType] in {SIGNAL CLOCK}} {
      incr count
    }
  }
  return $count
}

proc floorplan::snap {value step} {
  return [expr {ceil($value / $step - 1e-9) * $step}]
}

# --------------------------------------------------------------------------
# Tile pins
# --------------------------------------------------------------------------

# West and east ends of the tile's signal pins in its own frame (R0)
proc floorplan::tile_pin_span {} {
  variable tile_master
  set low {}
  set high {}
  foreach term [[master $tile_master] getMTerms] {
    if {[$term getSigType] ni {SIGNAL CLOCK}} {
      continue
    }
    foreach pin [$term getMPins] {
      foreach box [$pin getGeometry] {
        set low [expr {$low eq {} ? [$box xMin] : min($low, [$box xMin])}]
        set high [expr {$high eq {} ? [$box xMax] : max($high, [$box xMax])}]
      }
    }
  }
  return [list [microns $low] [microns $high]]
}

# --------------------------------------------------------------------------
# Outline
# --------------------------------------------------------------------------

# The width holds T2 and T3 right of the notch with their spacing and a gap on each side.
# The height is the largest whole number of rows that keeps the bounding rectangle
# within the outline frozen at RTL freeze.
proc floorplan::outline {} {
  variable tile_gap
  variable tile_spacing
  variable notch_share
  variable macro_halo
  variable reader_gap
  variable margin_x
  variable margin_y
  variable site_width
  variable row_height
  variable die_area_limit
  variable top_utilization
  variable tile_master
  variable spot_master

  lassign [size $tile_master] tile_width tile_height
  lassign [size $spot_master] spot_width spot_height

  set arm [expr {1.0 - $notch_share}]
  set width [snap [expr {(2 * $tile_width + $tile_spacing + 2 * $tile_gap) / $arm}] $site_width]
  set rows [expr {int(floor(($die_area_limit / $width - 2 * $margin_y) / $row_height))}]
  set height [expr {2 * $margin_y + $rows * $row_height}]

  # The upper arm must hold a tile and, under its pins, a spot SRAM with the reader gap
  # and a halo to the notch.
  set stack [expr {$margin_y + $tile_height + $reader_gap + $spot_height + $macro_halo}]
  set band [expr {$arm * $height - $margin_y - $tile_height}]
  if {$band < $stack - $margin_y - $tile_height} {
    utl::error FLW 904 "floorplan: band over the notch [format %.1f $band] um is too low"
  }

  # SRAMs and the top's synthesized cells against the L core outside the tiles
  set cell_area 0.0
  set sram_area 0.0
  foreach inst [[ord::get_db_block] getInsts] {
    set cell [$inst getMaster]
    set area [expr {[microns [$cell getWidth]] * [microns [$cell getHeight]]}]
    if {[$cell isBlock]} {
      if {[$cell getName] ne $tile_master} {
        set sram_area [expr {$sram_area + $area}]
      }
    } elseif {![string match sg13g2_buf_* [$cell getName]]} {
      set cell_area [expr {$cell_area + $area}]
    }
  }
  set tiles [llength [instances $tile_master]]
  set l_area [expr {(1.0 - $notch_share * $notch_share) * ($width - 2 * $margin_x) * ($height - 2 * $margin_y)}]
  set free_area [expr {$l_area - $tiles * $tile_width * $tile_height}]
  set cells_at_target [expr {$top_utilization * $free_area - $sram_area}]

  return [dict create \
    width $width height $height rows $rows band $band \
    tile_width $tile_width tile_height $tile_height \
    cell_area $cell_area sram_area $sram_area l_area $l_area free_area $free_area \
    cells_at_target $cells_at_target]
}

# --------------------------------------------------------------------------
# Positions on a given die
# --------------------------------------------------------------------------

# Lower-left corner and orientation of every block, keyed by instance name or role.
# T0 and T1 stand in MX along the top edge with their pins over the band above the notch,
# T2 and T3 in MY along the bottom edge with their pins facing the corner region right
# of T1. Each tile's spot SRAM faces its pins across the reader gap. The row buffer
# fills the corner region in two columns of facing pairs, and the packer takes the space
# under the shorter column against the right edge.
proc floorplan::positions {} {
  variable site_width
  variable tile_gap
  variable tile_spacing
  variable macro_halo
  variable reader_gap
  variable sram_channel
  variable column_channel
  variable margin_x
  variable margin_y
  variable tile_master
  variable line_master
  variable spot_master

  lassign [notch] notch_x notch_y
  set die [[ord::get_db_block] getDieArea]
  set width [microns [$die xMax]]
  set height [microns [$die yMax]]
  lassign [size $tile_master] tile_width tile_height
  lassign [size $line_master] line_width line_height
  lassign [size $spot_master] spot_width spot_height
  lassign [tile_pin_span] pin_low pin_high
  set raw_pair [expr {2 * $line_height + $column_channel}]
  set filter_pair [expr {2 * $line_height + $sram_channel}]
  set top [expr {$height - $margin_y}]
  set right [expr {$width - $margin_x}]

  set place [dict create]

  # tiles
  set upper_y [expr {$top - $tile_height}]
  set tile1_x [expr {$tile_gap + $tile_width + $tile_spacing}]
  set tile2_x [expr {$notch_x + $tile_gap}]
  set tile3_x [expr {$tile2_x + $tile_width + $tile_spacing}]
  dict set place u_tile0 [list $tile_gap $upper_y MX]
  dict set place u_tile1 [list $tile1_x $upper_y MX]
  dict set place u_tile2 [list $tile2_x $margin_y MY]
  dict set place u_tile3 [list $tile3_x $margin_y MY]

  # Spot SRAMs centred on their tile's pins, pins facing them across the reader gap
  set spot_upper_y [expr {$upper_y - $reader_gap - $spot_height}]
  set spot_lower_y [expr {$margin_y + $tile_height + $reader_gap}]
  foreach {role tile_x low high y orientation} [list \
    spot0 $tile_gap $pin_low $pin_high $spot_upper_y MX \
    spot1 $tile1_x $pin_low $pin_high $spot_upper_y MX \
    spot2 $tile2_x [expr {$tile_width - $pin_high}] [expr {$tile_width - $pin_low}] $spot_lower_y R0 \
    spot3 $tile3_x [expr {$tile_width - $pin_high}] [expr {$tile_width - $pin_low}] $spot_lower_y R0] {
    set centre [expr {$tile_x + ($low + $high) / 2.0}]
    set x [expr {min(max($centre - $spot_width / 2.0, $margin_x), $right - $spot_width)}]
    dict set place $role [list [expr {floor($x / $site_width) * $site_width}] $y $orientation]
  }

  # Row buffer: column A right of T1 with the four raw pairs, column B right of it with
  # the filter pair at the top, each pair R0 over MX around its channel. A pair's buses
  # leave its channel at both ends (with one end closed, top run 11 overflowed at the
  # other), so the space left in the corner region is shared equally by three mouths:
  # between T1 and column A, between the columns, and at the right edge. Column B is
  # kept short because the SRAMs block Metal2 and Metal4: with a second raw pair in it,
  # the only vertical tracks across the corner region were the mouths, and global
  # routing overflowed by 3,463 there at the placed trial of this outline.
  set mouth [expr {($right - $tile1_x - $tile_width - 2 * $line_width) / 3.0}]
  if {$mouth < $macro_halo} {
    utl::error FLW 905 "floorplan: row buffer mouths of [format %.1f $mouth] um"
  }
  set column_a [snap [expr {$tile1_x + $tile_width + $mouth}] $site_width]
  set column_b [expr {floor(($right - $mouth - $line_width) / $site_width) * $site_width}]
  set pair_top $top
  foreach pair {0 1 2 3} {
    dict set place raw[expr {2 * $pair}] [list $column_a [expr {$pair_top - $raw_pair}] MX]
    dict set place raw[expr {2 * $pair + 1}] [list $column_a [expr {$pair_top - $line_height}] R0]
    set pair_top [expr {$pair_top - $raw_pair - $macro_halo}]
  }
  set lowest [expr {$pair_top + $macro_halo}]
  set spot_top [expr {$spot_lower_y + $spot_height + $macro_halo}]
  if {$lowest < $spot_top} {
    utl::error FLW 906 "floorplan: column A reaches [format %.1f $lowest] um, below the spot SRAMs at [format %.1f $spot_top] um"
  }
  dict set place filter0 [list $column_b [expr {$top - $filter_pair}] MX]
  dict set place filter1 [list $column_b [expr {$top - $line_height}] R0]

  # Every macro onto the routing tracks of its pins' layer
  dict for {key entry} $place {
    lassign $entry x y orientation
    set master [expr {[string match u_tile* $key] ? $tile_master :
                      [string match spot* $key] ? $spot_master : $line_master}]
    set x [expr {[snap $x $site_width] + [track_shift $master $orientation]}]
    dict set place $key [list $x $y $orientation]
  }
  return $place
}

# Shift (um, below one pitch) from a site-grid origin that puts the most signal pins
# of a master on the top's tracks in the given orientation. The tile's Metal4 pins
# stand on its own 0.48 um grid, so every one lands on a track at a shift of 0.
# Run 20 placed T0 and T2 at x = 40.00 and 1,860.64 um, 0.16 um off the Metal4
# tracks, and detailed routing left shorts between neighbouring pin wires at T0.
# The SRAMs' Metal2 pins sit on a 5 nm grid at every offset from the tracks, so
# no origin puts them all on tracks; the shift that puts the most on is taken.
proc floorplan::track_shift {master_name orientation} {
  set master [master $master_name]
  set block [ord::get_db_block]
  set width [$master getWidth]
  set counts [dict create]
  set pitch {}
  foreach term [$master getMTerms] {
    if {[$term getSigType] ni {SIGNAL CLOCK}} {
      continue
    }
    foreach pin [$term getMPins] {
      foreach box [$pin getGeometry] {
        set layer [$box getTechLayer]
        if {[$layer getDirection] ne "VERTICAL"} {
          continue
        }
        set grid [$block findTrackGrid $layer]
        if {$grid eq "NULL"} {
          utl::error FLW 907 "floorplan: no tracks on [$layer getName]"
        }
        set lines [$grid getGridX]
        set origin [lindex $lines 0]
        set step [expr {[lindex $lines 1] - $origin}]
        if {$pitch eq {}} {
          set pitch $step
        } elseif {$pitch != $step} {
          utl::error FLW 908 "floorplan: $master_name has pins on layers of different pitches"
        }
        set centre [expr {([$box xMin] + [$box xMax]) / 2}]
        if {$orientation in {MY R180}} {
          set centre [expr {$width - $centre}]
        }
        dict incr counts [expr {(($origin - $centre) % $step + $step) % $step}]
      }
    }
  }
  if {$pitch eq {}} {
    return 0.0
  }
  set best 0
  set most -1
  foreach shift [lsort -integer [dict keys $counts]] {
    if {[dict get $counts $shift] > $most} {
      set most [dict get $counts $shift]
      set best $shift
    }
  }
  return [microns $best]
}

# Role of an SRAM instance from its place in the hierarchy. The database
# keeps the brackets of generate blocks escaped.
proc floorplan::role {inst} {
  set name [$inst getName]
  if {[regexp {link\\?\[(\d)} $name -> tile]} {
    return spot$tile
  }
  if {[regexp {g_raw\\?\[(\d)} $name -> line]} {
    return raw$line
  }
  if {[regexp {g_filter\\?\[(\d)} $name -> line]} {
    return filter$line
  }
  return ""
}

proc floorplan::notch {} {
  variable notch_share
  variable site_width
  variable row_height
  set die [[ord::get_db_block] getDieArea]
  set notch_x [snap [expr {$notch_share * [microns [$die xMax]]}] $site_width]
  set notch_y [snap [expr {$notch_share * [microns [$die yMax]]}] $row_height]
  return [list $notch_x $notch_y]
}
