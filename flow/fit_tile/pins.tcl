# ==========================================================================
# pins.tcl : north-edge signal pins of the fitting tile
# ==========================================================================

# The tile is placed R0 at the bottom of the top and MX at its top, so pins on the north
# edge face the corridors. Interfaces run job, fetch, region, clock, test, result from west
# to east, with core_clk at the middle of the edge.

set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set die [$block getDieArea]
set north [expr {[$die yMax] / double($dbu)}]
set middle [expr {round(([$die xMin] + [$die xMax]) / 2.0 / $dbu / 0.48) * 0.48}]
set pitch 2.40

proc ports_like {pattern} {
  set names {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    if { [string match $pattern [$bterm getName]] && [$bterm getSigType] eq "SIGNAL" } {
      lappend names [$bterm getName]
    }
  }
  if { $names eq {} } {
    utl::error FLW 901 "No port matches $pattern."
  }
  return [lsort -dictionary $names]
}

proc place_north {names x step north} {
  foreach name $names {
    place_pin -pin_name $name -layer Metal4 -location [list $x $north] \
      -pin_size {0.24 1.20} -force_to_die_boundary
    set x [expr {$x + $step}]
  }
  return $x
}

# clock
place_north core_clk $middle 0 $north

# west of the clock, region nearest
set x [expr {$middle - 2 * $pitch}]
foreach group {region_* fetch_* job_*} {
  set x [place_north [lreverse [ports_like $group]] $x -$pitch $north]
  set x [expr {$x - $pitch}]
}

# east of the clock, test and reset nearest
set x [expr {$middle + 2 * $pitch}]
foreach group {core_rst_n test_mode scan_en scan_in* scan_out* result_*} {
  set x [place_north [ports_like $group] $x $pitch $north]
  set x [expr {$x + $pitch}]
}

# every signal port placed
foreach bterm [$block getBTerms] {
  if { [$bterm getSigType] eq "SIGNAL" && [$bterm getFirstPinPlacementStatus] eq "NONE" } {
    utl::error FLW 902 "Port [$bterm getName] has no pin."
  }
}
