# ==========================================================================
# critical_paths.tcl : slow-corner path summary after placement
# ==========================================================================

if {![info exists ::placement_stage]} {
  set ::placement_stage "detailed placement"
}
set corner_args {}
if {[info exists ::env(CORNERS)] && "slow" in $::env(CORNERS)} {
  set corner_args {-corner slow}
}

# The detailed placement step reads the platform's wire RC again.
if {[info exists ::env(LAYER_PARASITICS_FILE)]} {
  source $::env(LAYER_PARASITICS_FILE)
}
estimate_parasitics -placement

file mkdir $::env(LEVEL_REPORTS)
set summary $::env(LEVEL_REPORTS)/critical_paths.txt
set handle [open $summary w]
puts $handle "localizer, $::placement_stage, slow corner, placement parasitics"
puts $handle "tile and SRAM timing from their Liberty views"
puts $handle ""
foreach group {core_clk fabric_clk asynchronous} {
  set path [find_timing_paths -path_delay max -path_group $group -group_path_count 1 {*}$corner_args]
  set slack [expr {[llength $path] ? [format %.3f [get_property [lindex $path 0] slack]] : "none"}]
  puts $handle [format "%-14s worst setup slack %8s ns" $group $slack]
}
puts $handle [format "%-14s worst setup slack %8.3f ns" "all groups" [sta::time_sta_ui [sta::worst_slack_cmd max]]]
puts $handle [format "%-14s %26.3f ns" "TNS" [sta::time_sta_ui [sta::total_negative_slack_cmd max]]]
close $handle

sta::redirect_file_append_begin $summary

puts "\n== Worst endpoints\n"
report_checks -path_delay max -group_path_count 30 -endpoint_path_count 1 -format end {*}$corner_args

puts "\n== Into the tiles\n"
report_checks -path_delay max -group_path_count 10 -format end {*}$corner_args \
  -to [get_pins -of_objects [get_cells u_tile*] -filter "direction == input"]

puts "\n== Out of the tiles\n"
report_checks -path_delay max -group_path_count 10 -format end {*}$corner_args \
  -through [get_pins -of_objects [get_cells u_tile*] -filter "direction == output"]

puts "\n== SRAM read data\n"
report_checks -path_delay max -group_path_count 10 -format end {*}$corner_args \
  -through [get_pins */A_DOUT* -hierarchical]

puts "\n== Worst paths in full\n"
report_checks -path_delay max -group_path_count 5 -fields {fanout cap slew} -digits 3 {*}$corner_args

sta::redirect_file_end
puts "Critical paths written to $summary"
