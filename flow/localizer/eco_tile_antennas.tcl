# ==========================================================================
# eco_tile_antennas.tcl : diodes at tile inputs, joined below Metal5
# ==========================================================================

# The first try of this round (trial 26r7t) placed the diodes with
# eco_antennas.tcl alone, and the router joined two of the 15 only over
# Metal5: the tile pin's Metal4 dropped 3.8 to 13 um, climbed to a Metal5 run
# and the diode hung from that run. Here the detailed route of the round sees
# a Metal5 blockage over each listed pin, its new diode and the strip between
# them, so the pin and its diode must meet on Metal4 or below. The blockages
# are removed before the database is written. The round is otherwise that of
# eco_antennas.tcl, which is sourced below with detailed_route wrapped.

rename detailed_route eco_detailed_route

proc blockage_boxes {} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set margin [expr { round(1.0 * $dbu) }]
  set boxes {}
  foreach target [read_targets $::env(ANTENNA_TARGETS)] {
    lassign $target inst_name pin_name layer
    set iterm [[find_instance $inst_name] findITerm $pin_name]
    set net [$iterm getNet]
    set pin_box [$iterm getBBox]
    set edge [[$iterm getInst] getBBox]
    set diodes {}
    foreach other [$net getITerms] {
      set name [[$other getInst] getName]
      if { [[$other getMTerm] getName] eq "A" && [string match eco_antenna_* $name]
           && ![dict exists $::before_cells $name] } {
        lappend diodes $other
      }
    }
    if { [llength $diodes] != 1 } {
      error "eco: [llength $diodes] new diodes on [$net getName], one expected"
    }
    set diode_box [[lindex $diodes 0] getBBox]
    set x_low [expr { min([$pin_box xMin], [$diode_box xMin]) - $margin }]
    set x_high [expr { max([$pin_box xMax], [$diode_box xMax]) + $margin }]
    if { 2 * [$pin_box yCenter] < [$edge yMin] + [$edge yMax] } {
      set y_low [expr { [$diode_box yMin] - $margin }]
      set y_high [$edge yMin]
    } else {
      set y_low [$edge yMax]
      set y_high [expr { [$diode_box yMax] + $margin }]
    }
    lappend boxes [list [$net getName] $x_low $y_low $x_high $y_high]
  }
  return $boxes
}

proc detailed_route { args } {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set metal5 [[ord::get_db_tech] findLayer Metal5]
  set blockages {}
  foreach box [blockage_boxes] {
    lassign $box net_name x_low y_low x_high y_high
    lappend blockages [odb::dbObstruction_create $block $metal5 $x_low $y_low $x_high $y_high]
    puts [format "eco: Metal5 blockage for %s over %.2f %.2f %.2f %.2f um" $net_name \
      [expr { double($x_low) / $dbu }] [expr { double($y_low) / $dbu }] \
      [expr { double($x_high) / $dbu }] [expr { double($y_high) / $dbu }]]
  }
  set failed [catch { eco_detailed_route {*}$args } message options]
  foreach blockage $blockages {
    odb::dbObstruction_destroy $blockage
  }
  puts "eco: [llength $blockages] Metal5 blockages removed"
  if { $failed } {
    return -options $options $message
  }
}

source $::env(PROJECT_ROOT)/flow/localizer/eco_antennas.tcl
