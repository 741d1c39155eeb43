# ==========================================================================
# constraint_tables.tcl : setup and hold of each tile input over its slew
# ==========================================================================
#
# One corner a session (CORNER), on the routed tile with its extracted
# parasitics (DESIGN_ODB, DESIGN_SPEF). Each data input launches at the ideal
# clock edge with a given transition at the pin, and its worst paths into the
# tile give the constraint that the tile's Liberty view states for it:
#
#   setup = period - worst max-path slack      hold = - worst min-path slack
#
# with the tile's own clock tree, on-chip variation derates and parasitics in
# the paths, and without clock uncertainty, which the top's constraints apply
# to the check. The lines "CONSTRAINT pin check edge slew value" are read by
# flow/fit_tile/constraint_view.py, which writes them into the view as tables
# over the pin's transition. A worst path that ends anywhere but at a register's
# data pin, or a search that finds none where another slew found one, stops
# the session without its closing line.

set corner_lib [dict get {
  slow sg13g2_stdcell_slow_1p08V_125C.lib
  typ  sg13g2_stdcell_typ_1p20V_25C.lib
  fast sg13g2_stdcell_fast_1p32V_m40C.lib
} $::env(CORNER)]
read_liberty $::env(FLOW_HOME)/platforms/ihp-sg13g2/lib/$corner_lib
read_db $::env(DESIGN_ODB)

# The tile as its view is written, but with no driving cell on the data
# inputs, since a driving cell takes precedence over set_input_transition.
set ::env(TIMING_VIEW) 1
set ::clock_tree_built 1
set source [open constraints/fit_tile.func.sdc]
set text [read $source]
close $source
set kept {}
set dropped 0
foreach line [split $text "\n"] {
  if {[regexp {^\s*set_driving_cell .*\$data_inputs\s*$} $line]} {
    incr dropped
    continue
  }
  lappend kept $line
}
if {$dropped != 1} {
  puts "constraint_tables: expected one set_driving_cell line on the data inputs, found $dropped"
  exit 1
}
set sdc [file join [file dirname $::env(TABLE_LOG)] fit_tile_tables_$::env(CORNER).sdc]
set sink [open $sdc w]
puts $sink [join $kept "\n"]
close $sink
read_sdc $sdc
set_propagated_clock [all_clocks]
read_spef $::env(DESIGN_SPEF)
set_clock_latency -source 0 [all_clocks]
set_clock_uncertainty -setup 0 [all_clocks]
set_clock_uncertainty -hold 0 [all_clocks]
set period [get_property [get_clocks core_clk] period]

# Data inputs that the view constrains; the reset keeps its own arc.
set inputs {}
foreach port [get_ports -filter "direction == input" {job_* fetch_* region_* result_* scan_in*}] {
  lappend inputs $port
  set_input_delay 0 -clock core_clk $port
}
if {![llength $inputs]} {
  puts "constraint_tables: no data input found"
  exit 1
}

set slews [split $::env(TABLE_SLEWS) ","]
set found_any [dict create]
foreach slew $slews {
  set_input_transition $slew $inputs
  foreach port $inputs {
    set name [get_full_name $port]
    foreach {check side} {setup max hold min} {
      foreach edge {rise fall} {
        set paths [find_timing_paths -path_delay $side -${edge}_from $port -group_path_count 1]
        set key "$name $check $edge"
        if {![llength $paths]} {
          if {[dict exists $found_any $key]} {
            puts "constraint_tables: $key has a path at one slew and none at $slew"
            exit 1
          }
          puts "CONSTRAINT $name $check $edge $slew none"
          continue
        }
        set path [lindex $paths 0]
        set end [get_property $path endpoint]
        if {[get_property $end is_port]} {
          puts "constraint_tables: the worst $side path from $name ends at port [get_full_name $end]"
          exit 1
        }
        dict set found_any $key 1
        set slack [get_property $path slack]
        set value [expr {$check eq "setup" ? $period - $slack : -$slack}]
        puts "CONSTRAINT $name $check $edge $slew [format %.5f $value]"
      }
    }
  }
}
puts "constraint_tables: done"
