# ==========================================================================
# layout_tables.tcl : outline, pin and strap tables of a final database
# ==========================================================================

read_db $::env(DESIGN_ODB)
set block  [ord::get_db_block]
set design [$block getName]
set dbu    [$block getDbUnitsPerMicron]
set die    [$block getDieArea]
set out    [open $::env(LAYOUT_TABLES) w]

proc um {value} {
  format %.2f [expr {double($value) / $::dbu}]
}

proc table {channel title header rows} {
  set widths {}
  foreach column [lindex $header 0] {
    lappend widths [string length $column]
  }
  foreach row [concat $header $rows] {
    set index 0
    foreach cell $row {
      lset widths $index [expr {max([lindex $widths $index], [string length $cell])}]
      incr index
    }
  }
  set rule [join [lmap width $widths {string repeat = $width}] "  "]
  puts $channel ".. table:: $title\n"
  puts $channel "   $rule"
  foreach row $header {
    puts $channel "   [string trimright [join [lmap cell $row width $widths {format %-${width}s $cell}] {  }]]"
  }
  puts $channel "   $rule"
  foreach row $rows {
    puts $channel "   [string trimright [join [lmap cell $row width $widths {format %-${width}s $cell}] {  }]]"
  }
  puts $channel "   $rule\n"
}

# --------------------------------------------------------------------------
# outline and notch
# --------------------------------------------------------------------------

# The notch is the hard blockage that starts at the die origin.
set notch {}
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  if {[$box xMin] == [$die xMin] && [$box yMin] == [$die yMin] && ![$blockage isSoft]} {
    set notch [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}

set width  [expr {[$die dx] / double($dbu)}]
set height [expr {[$die dy] / double($dbu)}]
set rows [list [list "bounding box" "[um [$die dx]] x [um [$die dy]]" [format %.0f [expr {$width * $height}]]]]
if {$notch ne {}} {
  lassign $notch notch_left notch_bottom notch_right notch_top
  set notch_width  [expr {$notch_right - $notch_left}]
  set notch_height [expr {$notch_top - $notch_bottom}]
  set notch_area [expr {$notch_width * $notch_height / double($dbu) / $dbu}]
  lappend rows [list "notch, lower left" "[um $notch_width] x [um $notch_height]" [format %.0f $notch_area]]
  lappend rows [list "L outline" "--" [format %.0f [expr {$width * $height - $notch_area}]]]
}
table $out "Outline of $design (um, um2)" {{Item Size Area}} $rows

if {$notch ne {}} {
  set layers {}
  foreach obstruction [$block getObstructions] {
    set box [$obstruction getBBox]
    if {[list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] eq $notch} {
      lappend layers [[$box getTechLayer] getName]
    }
  }
  table $out "Notch blockages of $design" {{Kind Layers}} [list \
    [list "placement" "hard blockage"] \
    [list "routing" [join $layers {, }]]]
}

# --------------------------------------------------------------------------
# signal pins by edge and layer
# --------------------------------------------------------------------------

proc edge_of {box} {
  global die notch notch_right notch_top
  if {[$box xMin] <= [$die xMin]} { return west }
  if {[$box xMax] >= [$die xMax]} { return east }
  if {[$box yMax] >= [$die yMax]} { return north }
  if {[$box yMin] <= [$die yMin]} { return south }
  if {$notch ne {} && [$box yMin] == $notch_top && [$box xMax] <= $notch_right} { return "notch top" }
  if {$notch ne {} && [$box xMin] == $notch_right && [$box yMax] <= $notch_top} { return "notch side" }
  return inside
}

set groups [dict create]
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      set edge [edge_of $box]
      set layer [[$box getTechLayer] getName]
      regsub {\[\d+\]$} [$bterm getName] {} base
      set along [expr {$edge in {west east {notch side}} ? ([$box yMin] + [$box yMax]) / 2
                                                          : ([$box xMin] + [$box xMax]) / 2}]
      set key [list $edge $layer $base]
      if {![dict exists $groups $key]} {
        dict set groups $key [list 0 $along $along]
      }
      lassign [dict get $groups $key] count low high
      dict set groups $key [list [expr {$count + 1}] [expr {min($low, $along)}] [expr {max($high, $along)}]]
    }
  }
}

set rows {}
foreach key [lsort -index 0 [lsort -index 2 [dict keys $groups]]] {
  lassign $key edge layer base
  lassign [dict get $groups $key] count low high
  set position [um $low]
  if {$high != $low} {
    append position " to [um $high]"
  }
  lappend rows [list $edge $layer $base $count $position]
}
table $out "Signal pins of $design by edge and layer (um from the die origin)" \
  {{Edge Layer Signal Pins Position}} $rows

# --------------------------------------------------------------------------
# supply straps on the pin layer
# --------------------------------------------------------------------------

set rows {}
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND}} {
    continue
  }
  set layers [dict create]
  foreach bterm [$net getBTerms] {
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        dict set layers [[$box getTechLayer] getName] 1
      }
    }
  }
  foreach layer [dict keys $layers] {
    set positions [dict create]
    set strap_width 0
    foreach swire [$net getSWires] {
      foreach wire [$swire getWires] {
        if {[$wire isVia] || [[$wire getTechLayer] getName] ne $layer} {
          continue
        }
        set vertical [expr {[$wire getDY] > [$wire getDX]}]
        set strap_width [expr {$vertical ? [$wire getDX] : [$wire getDY]}]
        dict set positions [expr {$vertical ? [$wire xMin] : [$wire yMin]}] [expr {$vertical ? "vertical" : "horizontal"}]
      }
    }
    set starts [lsort -integer [dict keys $positions]]
    if {[llength $starts] == 0} {
      continue
    }
    set steps [lmap low [lrange $starts 0 end-1] high [lrange $starts 1 end] {expr {$high - $low}}]
    set pitch [expr {[llength $steps] ? [lindex [lsort -integer $steps] [expr {[llength $steps] / 2}]] : 0}]
    lappend rows [list [$net getName] $layer [dict get $positions [lindex $starts 0]] [llength $starts] \
      [um $strap_width] [um $pitch] "[um [lindex $starts 0]] to [um [lindex $starts end]]"]
  }
}
table $out "Supply straps of $design on its pin layers (um)" \
  {{Net Layer Direction Straps Width Pitch Position}} $rows

close $out
puts "layout tables: [file tail $::env(LAYOUT_TABLES)]"
