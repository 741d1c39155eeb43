# ==========================================================================
# timing_report.tcl : slow-corner critical paths after placement
# ==========================================================================

set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
define_corners slow fast
read_liberty -corner slow $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib
read_liberty -corner fast $platform/lib/sg13g2_stdcell_fast_1p32V_m40C.lib
read_db $::env(DESIGN_ODB)
read_sdc constraints/fit_tile.func.sdc
source $platform/setRC.tcl
source $::env(LAYER_PARASITICS_FILE)
estimate_parasitics -placement

set report [open $::env(REPORT) w]
puts $report "fit_tile critical paths, mode func, slow corner 1.08 V 125 C, placement parasitics"
puts $report "database $::env(DESIGN_ODB)"
puts $report ""
puts $report [format "worst setup slack     %8.3f ns" [sta::worst_slack -max]]
puts $report [format "total negative slack  %8.3f ns" [sta::total_negative_slack -max]]
puts $report [format "worst hold slack      %8.3f ns" [sta::worst_slack -min]]
puts $report ""

# worst endpoints by register group
# Bit indices and the flop suffix are dropped, so one line stands for a bus of endpoints.
proc register_group {pin} {
  regsub -all {\[[0-9]+\]} [get_full_name $pin] {} name
  regsub {\$_.*$} $name {} name
  return $name
}

set groups [dict create]
foreach path [find_timing_paths -path_delay max -group_path_count 5000 -endpoint_path_count 1 \
    -slack_max 0.0 -sort_by_slack] {
  set key "[register_group [get_property $path startpoint]] -> [register_group [get_property $path endpoint]]"
  if { ![dict exists $groups $key] } {
    set levels 0
    foreach point [get_property $path points] {
      if { [get_property [get_property $point pin] direction] eq "output" } {
        incr levels
      }
    }
    dict set groups $key [list [get_property $path slack] $levels 0]
  }
  dict set groups $key [lreplace [dict get $groups $key] 2 2 [expr {[lindex [dict get $groups $key] 2] + 1}]]
}

puts $report "Failing endpoints by start and end register group (at most 5000 endpoints)"
puts $report [format "%9s  %6s  %9s  %s" "worst ns" levels endpoints "start -> end"]
dict for {key values} $groups {
  lassign $values slack levels count
  puts $report [format "%9.3f  %6d  %9d  %s" $slack $levels $count $key]
}
puts $report ""
close $report

# worst paths in full
report_checks -path_delay max -group_path_count 3 -fields {fanout cap slew} -digits 3 \
  >> $::env(REPORT)
puts "wrote $::env(REPORT)"
