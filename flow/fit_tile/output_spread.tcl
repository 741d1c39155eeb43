# ==========================================================================
# output_spread.tcl : earliest and latest arrival at each tile output
# ==========================================================================

# One corner a session (CORNER), on the routed tile with its extracted
# parasitics (DESIGN_ODB, DESIGN_SPEF), set up as write_lib.tcl sets it up for
# the view. The derates are taken off, since the view carries none and the top
# applies its own. Each output prints "SPREAD pin edge latest earliest" for
# flow/fit_tile/early_view.py.

set corner_lib [dict get {
  slow sg13g2_stdcell_slow_1p08V_125C.lib
  typ  sg13g2_stdcell_typ_1p20V_25C.lib
  fast sg13g2_stdcell_fast_1p32V_m40C.lib
} $::env(CORNER)]
read_liberty $::env(FLOW_HOME)/platforms/ihp-sg13g2/lib/$corner_lib
read_db $::env(DESIGN_ODB)

set ::env(TIMING_VIEW) 1
set ::clock_tree_built 1
read_sdc constraints/fit_tile.func.sdc
set_propagated_clock [all_clocks]
read_spef $::env(DESIGN_SPEF)
set_clock_latency -source 0 [all_clocks]
unset_timing_derate

# arrivals by edge
set outputs 0
foreach port [get_ports -filter "direction == output"] {
  set name [get_full_name $port]
  foreach edge {rise fall} {
    set arrivals {}
    foreach side {max min} {
      set paths [find_timing_paths -path_delay $side -${edge}_to $port]
      if {[llength $paths] == 0} {
        break
      }
      set last [lindex [get_property [lindex $paths 0] points] end]
      lappend arrivals [format %.5f [get_property $last arrival]]
    }
    if {[llength $arrivals] == 2} {
      puts "SPREAD $name $edge [join $arrivals]"
    } else {
      puts "SPREAD $name $edge none none"
    }
  }
  incr outputs
}
puts "output_spread: $outputs outputs, done"
