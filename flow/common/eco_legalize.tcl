# ==========================================================================
# eco_legalize.tcl : legalization and rerouted nets of a repair round
# ==========================================================================

namespace eval eco {}

# Cells keyed by a bucket of the given size (dbu), for neighbour queries
proc eco::buckets { cells size } {
  set found [dict create]
  foreach inst $cells {
    lassign [$inst getLocation] x y
    dict lappend found "[expr { $x / $size }],[expr { $y / $size }]" $inst
  }
  return $found
}

proc eco::near { inst buckets size distance } {
  set box [$inst getBBox]
  set column [expr { [$box xMin] / $size }]
  set row [expr { [$box yMin] / $size }]
  foreach dx {-1 0 1} {
    foreach dy {-1 0 1} {
      set key "[expr { $column + $dx }],[expr { $row + $dy }]"
      if { ![dict exists $buckets $key] } {
        continue
      }
      foreach other [dict get $buckets $key] {
        set other_box [$other getBBox]
        set gap_x [expr { max([$other_box xMin] - [$box xMax], [$box xMin] - [$other_box xMax], 0) }]
        set gap_y [expr { max([$other_box yMin] - [$box yMax], [$box yMin] - [$other_box yMax], 0) }]
        if { $gap_x <= $distance && $gap_y <= $distance } {
          return 1
        }
      }
    }
  }
  return 0
}

proc eco::unchanged { inst before } {
  set name [$inst getName]
  return [expr { [dict exists $before $name]
                 && [dict get $before $name] eq [list [$inst getLocation] [[$inst getMaster] getName]] }]
}

# Legalization of a repair round
# The new and resized cells move, and so do unchanged standard cells within radius_um
# of one, by a few sites; every other cell is locked. Locking every unchanged cell and
# padding the changed ones by two sites left room only 150 to 250 um away in the dense
# regions of tile run 13r. The bound is widened to three times its value where the
# cells do not fit, then lifted, and the largest move is reported. Cells named in held
# stay locked whatever their neighbours.
proc eco::legalize { before radius_um bound {held {}} } {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set radius [expr { round($radius_um * $dbu) }]
  set size [expr { max(4 * $radius, round(20 * $dbu)) }]

  set changed {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if { [[$inst getMaster] getType] eq "CORE" && (![dict exists $before $name]
         || [lindex [dict get $before $name] 1] ne [[$inst getMaster] getName]) } {
      lappend changed $inst
    }
  }
  set buckets [eco::buckets $changed $size]

  set locked {}
  set free 0
  set start_points [dict create]
  foreach inst [$block getInsts] {
    if { [$inst getPlacementStatus] ne "PLACED" } {
      continue
    }
    set core [expr { [[$inst getMaster] getType] eq "CORE" }]
    set keep [expr { [dict exists $held [$inst getName]]
                     || !($core && [eco::near $inst $buckets $size $radius]) }]
    if { [eco::unchanged $inst $before] && $keep } {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
      continue
    }
    incr free
    dict set start_points [$inst getName] [$inst getLocation]
  }
  puts "eco: [llength $changed] new or resized cells, $free cells free to move, [llength $locked] locked"

  if { [catch { detailed_placement -max_displacement $bound } message] } {
    puts "eco: legalization within $bound um failed ($message)"
    set bound [expr { 3 * $bound }]
    if { [catch { detailed_placement -max_displacement $bound } message] } {
      puts "eco: legalization within $bound um failed ($message), bound lifted"
      set bound none
      detailed_placement
    }
  }

  set largest 0
  set largest_name ""
  dict for {name start} $start_points {
    lassign $start x0 y0
    lassign [[$block findInst $name] getLocation] x1 y1
    set distance [expr { abs($x1 - $x0) + abs($y1 - $y0) }]
    if { $distance > $largest } {
      set largest $distance
      set largest_name $name
    }
  }
  set largest_um [expr { double($largest) / $dbu }]
  puts [format "eco: largest legalization move %.2f um (%s), bound %s um" $largest_um $largest_name $bound]
  # detailed_placement can pass with a move beyond its bound: in the second round
  # on top run 25 it moved a buffer 78.67 um within a bound of 30 um. Such a move
  # is reported like one after the bound was lifted.
  if { $bound ne "none" && $largest_um > $bound } {
    puts [format "eco: detailed_placement moved %s by %.2f um, beyond its bound of %s um" \
      $largest_name $largest_um $bound]
  }
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
}

# Cells whose nets are routed again: every moved, new or resized cell and every cell
# that abuts one. A new cell beside a routed scan flop left the flop's SCD pin with no
# access point for its old wire (DRT-1231 in tile runs 11 and 13).
proc eco::rerouted_cells { before } {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set site [expr { round(0.48 * $dbu) }]
  set size [expr { round(20 * $dbu) }]
  set moved {}
  foreach inst [$block getInsts] {
    if { [[$inst getMaster] getType] eq "CORE" && ![eco::unchanged $inst $before] } {
      lappend moved $inst
    }
  }
  set buckets [eco::buckets $moved $size]
  set cells [dict create]
  foreach inst [$block getInsts] {
    if { ![eco::unchanged $inst $before]
         || ([[$inst getMaster] getType] eq "CORE" && [eco::near $inst $buckets $size $site]) } {
      dict set cells [$inst getName] 1
    }
  }
  puts "eco: [llength $moved] cells moved or changed, [dict size $cells] with their neighbours"
  return $cells
}
