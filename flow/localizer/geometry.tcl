# ==========================================================================
# geometry.tcl : outline arithmetic and block positions of the localizer
# ==========================================================================

namespace eval floorplan {
  variable tile_gap          40.0
  variable tile_spacing      20.0
  variable notch_share       0.4
  variable macro_halo        40.0
  variable sram_channel      80.0

  # Each raw pair's channel carries both SRAMs' data and address buses out
  # of its ends on Metal3 and Metal5, so it is wider than the filter pair's.
  variable column_channel    110.0

  variable margin_x          10.08
  variable margin_y          11.34
  variable site_width        0.48
  variable row_height        3.78
  variable top_utilization   0.52
  variable slice_utilization 0.52
  variable pin_window        300.0

  # Scan replacement, the clock tree and timing repair add 15 to 20% to
  # the synthesized cell area, so the outline is sized for 18% more.
  variable repair_growth     0.18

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
# Corridors
# --------------------------------------------------------------------------

# Every signal pin of a tile pair runs along its corridor. The corridor
# takes them on the horizontal tracks of Metal2 to Metal5 that the router
# keeps free, beside the straps, plus one register slice per pin placed at
# the slice utilization.
proc floorplan::corridor_width {} {
  variable layer_adjustment
  variable metal5_strap
  variable tile_master
  variable tile_spacing
  variable tile_gap
  variable slice_utilization
  variable scan_master
  variable row_height

  set wires [expr {2 * [signal_pins $tile_master]}]

  set tracks_per_micron 0.0
  set tech [[ord::get_db] getTech]
  foreach name {Metal2 Metal3 Metal4 Metal5} {
    set layer [$tech findLayer $name]
    if {[$layer getDirection] ne "HORIZONTAL"} {
      continue
    }
    set free [expr {1.0 - [dict get $layer_adjustment $name]}]
    if {$name eq "Metal5"} {
      lassign $metal5_strap width pitch
      set free [expr {$free - 2.0 * $width / $pitch}]
    }
    set tracks_per_micron [expr {$tracks_per_micron + $free / [microns [$layer getPitch]]}]
  }
  set routing [expr {$wires / $tracks_per_micron}]

  lassign [size $tile_master] tile_width
  set length [expr {2 * $tile_width + $tile_spacing + $tile_gap}]
  set slices [expr {$wires * [area $scan_master] / ($length * $slice_utilization)}]

  set width [snap [expr {$routing + $slices}] $row_height]
  return [list $width $wires $routing $slices]
}

# --------------------------------------------------------------------------
# Outline
# --------------------------------------------------------------------------

proc floorplan::outline {} {
  variable tile_gap
  variable tile_spacing
  variable notch_share
  variable macro_halo
  variable sram_channel
  variable column_channel
  variable margin_y
  variable site_width
  variable row_height
  variable top_utilization
  variable repair_growth
  variable tile_master
  variable line_master
  variable spot_master
  variable flop_master
  variable scan_master

  lassign [size $tile_master] tile_width tile_height
  lassign [size $line_master] line_width line_height
  lassign [size $spot_master] spot_width spot_height
  set pair_height [expr {2 * $line_height + $sram_channel}]
  set column_pair_height [expr {2 * $line_height + $column_channel}]

  # synthesized cells, without the buffers that floorplan removes
  set cell_area 0.0
  set flops 0
  set unscanned 0
  set sram_area 0.0
  foreach inst [[ord::get_db_block] getInsts] {
    set cell [$inst getMaster]
    set name [$cell getName]
    set area [expr {[microns [$cell getWidth]] * [microns [$cell getHeight]]}]
    if {[$cell isBlock]} {
      if {$name ne $tile_master} {
        set sram_area [expr {$sram_area + $area}]
      }
    } elseif {![string match sg13g2_buf_* $name]} {
      set cell_area [expr {$cell_area + $area}]
      if {[string match sg13g2_*df* $name]} {
        incr flops
      }
      if {[string match sg13g2_df* $name]} {
        incr unscanned
      }
    }
  }
  set scan_growth [expr {$unscanned * ([area $scan_master] - [area $flop_master])}]
  set placed_area [expr {($cell_area + $scan_growth) * (1.0 + $repair_growth)}]
  set tiles [llength [instances $tile_master]]

  lassign [corridor_width] corridor wires routing slices

  # right arm: two tiles, their spacing and a gap to each side
  set arm [expr {1.0 - $notch_share}]
  set width [snap [expr {(2 * $tile_width + $tile_spacing + 2 * $tile_gap) / $arm}] $site_width]

  # area: the top's cells and SRAMs at the top utilization, plus the tiles
  set top_area [expr {($placed_area + $sram_area) / $top_utilization}]
  set l_area [expr {$top_area + $tiles * $tile_width * $tile_height}]
  set l_share [expr {1.0 - $notch_share * $notch_share}]
  set height_area [expr {$l_area / ($l_share * $width)}]

  # Upper arm: tiles, corridor, spot SRAM row, fifth pair. The notch edge is
  # rounded up to a row, which takes up to one row from the arm.
  set stack [expr {$margin_y + $tile_height + $corridor + $spot_height + $macro_halo \
    + $pair_height + $macro_halo + $row_height}]
  set height_stack [expr {$stack / $arm}]

  # right column: four pairs and a spot SRAM above the lower corridor
  set column [expr {2 * $margin_y + $tile_height + $corridor + $macro_halo + $spot_height \
    + $macro_halo + 4 * $column_pair_height + 3 * $macro_halo}]

  set height [snap [tcl::mathfunc::max $height_area $height_stack $column] $row_height]

  return [dict create \
    width $width height $height \
    height_area $height_area height_stack $height_stack height_column $column \
    corridor $corridor wires $wires routing $routing slices $slices \
    cell_area $cell_area flops $flops scan_growth $scan_growth \
    placed_area $placed_area sram_area $sram_area top_area $top_area l_area $l_area \
    tile_width $tile_width tile_height $tile_height]
}

# --------------------------------------------------------------------------
# Positions on a given die
# --------------------------------------------------------------------------

# Lower-left corner and orientation of every block, keyed by instance name
proc floorplan::positions {} {
  variable site_width
  variable tile_gap
  variable tile_spacing
  variable macro_halo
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
  set corridor [lindex [corridor_width] 0]
  lassign [size $tile_master] tile_width tile_height
  lassign [size $line_master] line_width line_height
  lassign [size $spot_master] spot_width spot_height
  set pair_height [expr {2 * $line_height + $sram_channel}]
  set column_pair_height [expr {2 * $line_height + $column_channel}]
  set top [expr {$height - $margin_y}]

  set place [dict create]

  # tiles
  set tile_top_y [expr {$top - $tile_height}]
  set tile1_x [expr {$tile_gap + $tile_width + $tile_spacing}]
  set tile2_x [expr {$notch_x + $tile_gap}]
  set tile3_x [expr {$tile2_x + $tile_width + $tile_spacing}]
  dict set place u_tile0 [list $tile_gap $tile_top_y MX]
  dict set place u_tile1 [list $tile1_x $tile_top_y MX]
  dict set place u_tile2 [list $tile2_x $margin_y R0]
  dict set place u_tile3 [list $tile3_x $margin_y R0]

  # spot SRAMs of T0 and T1 under the upper corridor, pins down
  set row2_y [expr {$tile_top_y - $corridor - $spot_height}]
  dict set place spot0 [list $tile_gap $row2_y R0]
  dict set place spot1 [list [expr {$tile_gap + $spot_width + $macro_halo}] $row2_y R0]

  # fifth pair and the spot SRAM of T2 above the notch, pins facing
  set row1_y [expr {$notch_y + $macro_halo}]
  dict set place filter0 [list $tile_gap $row1_y MX]
  dict set place filter1 [list $tile_gap [expr {$row1_y + $line_height + $sram_channel}] R0]
  dict set place spot2 [list [expr {$tile_gap + $line_width + $macro_halo}] $row1_y MX]

  # Row buffer column right of T1, pairs from the top edge down. The column
  # stands midway between T1 and the right edge, so both ends of each pair's
  # channel open onto logic. With one end open, a pair's buses (about 280
  # nets) met about 310 horizontal tracks inside the channel at its mouth.
  set arm_left [expr {$tile1_x + $tile_width + $macro_halo}]
  set arm_right [expr {$width - $margin_x}]
  set column_x [snap [expr {($arm_left + $arm_right - $line_width) / 2.0}] $site_width]
  for {set pair 0} {$pair < 4} {incr pair} {
    set pair_top [expr {$top - $pair * ($column_pair_height + $macro_halo)}]
    dict set place raw[expr {2 * $pair}] [list $column_x [expr {$pair_top - $column_pair_height}] MX]
    dict set place raw[expr {2 * $pair + 1}] [list $column_x [expr {$pair_top - $line_height}] R0]
  }
  set column_bottom [expr {$top - 4 * $column_pair_height - 3 * $macro_halo}]
  dict set place spot3 [list $column_x [expr {$column_bottom - $macro_halo - $spot_height}] R0]

  return $place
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
