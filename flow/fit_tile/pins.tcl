# ==========================================================================
# pins.tcl : north-edge signal pins of the fitting tile
# ==========================================================================

# The top places T0 and T1 in MX over the band above its notch and T2 and T3 in MY beside
# its corner region, so every signal pin stands within the first 445 um from the west end
# of the north edge. Interfaces run job, fetch, region, clock, test and result from west
# to east, three Metal4 tracks apart.

set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set die [$block getDieArea]
set north [expr {[$die yMax] / double($dbu)}]
set first 20.16
set pitch 1.44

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

set x $first
foreach group {job_* fetch_* region_* core_clk core_rst_n test_mode scan_en scan_in* scan_out* result_*} {
  set x [place_north [ports_like $group] $x $pitch $north]
  set x [expr {$x + $pitch}]
}
utl::info FLW 903 "Signal pins from [format %.2f $first] to [format %.2f [expr {$x - 2 * $pitch}]] um"

# every signal port placed
foreach bterm [$block getBTerms] {
  if { [$bterm getSigType] eq "SIGNAL" && [$bterm getFirstPinPlacementStatus] eq "NONE" } {
    utl::error FLW 902 "Port [$bterm getName] has no pin."
  }
}
