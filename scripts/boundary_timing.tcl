# ==========================================================================
# boundary_timing.tcl : worst paths into and out of the tiles
# ==========================================================================

set view $::env(BOUNDARY_VIEW)
set root [file normalize [file dirname [info script]]/..]

# --------------------------------------------------------------------------
# Design, flat or on the tile's Liberty view
# --------------------------------------------------------------------------

if {$view eq "flat"} {
  source $root/scripts/flat_setup.tcl
} else {
  proc flat_fail {message} {
    puts "FAIL boundary: $message"
    exit 1
  }
  set corner $::env(FLAT_CORNER)
  set mode   $::env(FLAT_MODE)
  set cell_suffix [dict get {slow slow_1p08V_125C fast fast_1p32V_m40C} $corner]
  set sram_suffix [dict get {slow slow_1p08V_125C fast fast_1p32V_m55C} $corner]
  set sram_folder $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib
  set libraries [list $::env(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_$cell_suffix.lib \
    $sram_folder/RM_IHPSG13_1P_256x64_c2_bm_bist_$sram_suffix.lib \
    $sram_folder/RM_IHPSG13_2P_256x32_c2_bm_bist_$sram_suffix.lib]
  set late_view $::env(BOUNDARY_TILE_LIBERTY)
  set early_view $::env(BOUNDARY_TILE_EARLY)
  foreach file [concat $libraries $late_view $early_view $::env(FLAT_TOP_NETLIST) $::env(FLAT_TOP_SPEF)] {
    if {![file readable $file]} {
      flat_fail "cannot read $file"
    }
  }
  foreach library $libraries {
    read_liberty $library
  }

  # The tile's view gives the latest clock-to-output, and its early view
  # the earliest, for the hold checks.
  read_liberty -max $late_view
  read_liberty -min $early_view
  read_verilog $::env(FLAT_TOP_NETLIST)
  if {![link_design localizer]} {
    flat_fail "localizer does not link"
  }
  read_spef $::env(FLAT_TOP_SPEF)

  set ::clock_tree_built 1
  cd $root
  read_sdc $root/constraints/localizer.$mode.sdc
  set_propagated_clock [all_clocks]
  set tiles [lmap cell [get_cells -filter "ref_name == fit_tile" *] {get_full_name $cell}]
  if {[llength $tiles] != 4} {
    flat_fail "expected four fit_tile instances, found [llength $tiles]"
  }
  puts "boundary: $mode at $corner, tiles on [file tail $late_view] and [file tail $early_view]"
}

# --------------------------------------------------------------------------
# Tile pins
# --------------------------------------------------------------------------

set inputs {}
set outputs {}
foreach pin [get_pins -of_objects [get_cells $tiles]] {
  set name [lindex [split [get_full_name $pin] /] end]
  if {$name in {core_clk VDD VSS}} {
    continue
  }
  if {[get_property $pin direction] eq "input"} {
    lappend inputs $pin
  } else {
    lappend outputs $pin
  }
}
puts "boundary: [llength $inputs] input and [llength $outputs] output pins of the tiles"

# --------------------------------------------------------------------------
# Worst paths
# --------------------------------------------------------------------------

# Only paths between registers count. A port's budget is taken from the mean
# clock arrival, which takes in the tiles' registers in the flat netlist, and
# the reset pin's bound ends at the tile pin on the Liberty view.
set launch  [list -from [all_registers -clock_pins]]
set capture [list -to [all_registers -data_pins]]

# On the Liberty view a tile input is an endpoint, so paths into a tile end
# there, while in the flat netlist they pass through it.
set into [expr {$view eq "flat" ? "-through" : "-to"}]
foreach side {max min} {
  set kind [dict get {max setup min hold} $side]
  foreach {direction option pins ends} [list into $into $inputs $launch out -through $outputs $capture] {
    set paths [find_timing_paths -path_delay $side {*}$ends $option $pins -group_path_count 1 -sort_by_slack]
    if {[llength $paths] == 0} {
      flat_fail "no $kind path $direction a tile"
    }
    # Read the path before the report, which frees the paths found.
    set path [lindex $paths 0]
    set slack [get_property $path slack]
    set pin [get_full_name [get_property $path [expr {$direction eq "into" ? "endpoint" : "startpoint"}]]]
    puts "boundary: $kind $direction worst from [get_full_name [get_property $path startpoint]]\
      to [get_full_name [get_property $path endpoint]]"
    report_checks -path_delay $side {*}$ends $option $pins -group_path_count 1 \
      -format full_clock_expanded -fields {cap slew} -digits 3
    puts "FIGURE boundary_${kind}_${direction}_ns [format %.3f $slack]"
    if {$view ne "flat"} {
      puts "PIN ${kind}_$direction $pin"
    }
  }
}

# --------------------------------------------------------------------------
# Flat slack at the pins that the Liberty view found worst
# --------------------------------------------------------------------------

if {$view eq "flat" && [info exists ::env(BOUNDARY_PINS)]} {
  foreach {check pin} $::env(BOUNDARY_PINS) {
    set side [expr {[string match setup* $check] ? "max" : "min"}]
    set ends [expr {[string match *into $check] ? $launch : $capture}]
    set paths [find_timing_paths -path_delay $side {*}$ends -through [get_pins $pin] -group_path_count 1]
    if {[llength $paths] == 0} {
      flat_fail "no path through $pin"
    }
    puts "FIGURE boundary_${check}_same_pin_ns [format %.3f [get_property [lindex $paths 0] slack]]"
  }
}

# --------------------------------------------------------------------------
# Every tile pin
# --------------------------------------------------------------------------

# Each pin's own worst path is found, since a pin's slack property in the
# flat netlist read up to 0.5 ns more than the worst path through the pin.
# A path that starts or ends at a port is counted apart, because a port's
# budget counts from the mean clock arrival, which takes in the tiles'
# registers when they are flat. The worst paths through the tiles'
# scan_out[0] end at the top's scan outputs: on top run 26r6 at the slow
# corner their required times differ by 0.082 ns between the two views, and
# the arrivals at the tile pin by 0.017 ns.
set ports [get_ports *]
foreach pin [concat $inputs $outputs] {
  set name [get_full_name $pin]
  set direction [expr {$pin in $inputs ? "into" : "out"}]
  set where [expr {$direction eq "into" && $view ne "flat" ? "-to" : "-through"}]
  foreach side {max min} {
    set kind [dict get {max setup min hold} $side]
    set paths [find_timing_paths -path_delay $side $where $pin -group_path_count 1]
    if {[llength $paths] == 0} {
      puts "SLACK ${kind}_$direction $name none none"
      continue
    }
    set path [lindex $paths 0]
    set start [get_property $path startpoint]
    set end [get_property $path endpoint]
    set origin [expr {[get_property $start is_port] || [get_property $end is_port] ? "port" : "register"}]
    puts "SLACK ${kind}_$direction $name [format %.3f [get_property $path slack]] $origin"
  }
  if {$direction eq "into" && $view ne "flat"} {
    puts "SLEW $name [format %.3f [get_property $pin slew_max]]"
  }
}

puts "flat: done"
