# ==========================================================================
# derate_offsets.tcl : derate share of the tile's input constraints
# ==========================================================================

set corner_lib [dict get {
  slow sg13g2_stdcell_slow_1p08V_125C.lib
  typ  sg13g2_stdcell_typ_1p20V_25C.lib
  fast sg13g2_stdcell_fast_1p32V_m40C.lib
} $::env(CORNER)]
read_liberty $::env(FLOW_HOME)/platforms/ihp-sg13g2/lib/$corner_lib
read_db $::env(DESIGN_ODB)

# Tile as its view is written
set ::env(TIMING_VIEW) 1
set ::clock_tree_built 1
cd [file normalize [file dirname [info script]]/..]
read_sdc constraints/fit_tile.func.sdc
set_propagated_clock [all_clocks]
read_spef $::env(DESIGN_SPEF)
set_clock_latency -source 0 [all_clocks]

# Inputs launch from the ideal edge, so that no derate reaches the launch.
set inputs {}
foreach port [get_ports -filter "direction == input"] {
  if {[get_full_name $port] ne "core_clk"} {
    lappend inputs $port
    set_input_delay 0 -clock core_clk $port
  }
}

# Worst slack from each input, derated and not
proc input_slacks {label} {
  global inputs slack
  foreach port $inputs {
    foreach side {max min} {
      set paths [find_timing_paths -path_delay $side -from $port -group_path_count 1]
      set slack($label,$side,[get_full_name $port]) \
        [expr {[llength $paths] ? [get_property [lindex $paths 0] slack] : "none"}]
    }
  }
}

input_slacks derated
foreach edge {-early -late} {
  foreach kind {-cell_delay -net_delay} {
    set_timing_derate $edge 1.0 $kind
  }
}
input_slacks nominal

# Offsets: setup from the max paths, hold from the min paths
foreach port $inputs {
  set name [get_full_name $port]
  set line "OFFSET $name"
  foreach side {max min} {
    set derated $slack(derated,$side,$name)
    set nominal $slack(nominal,$side,$name)
    append line " " [expr {"none" in [list $derated $nominal] ? "none" : [format %.4f [expr {$nominal - $derated}]]}]
  }
  puts $line
}
puts "offsets: done"
