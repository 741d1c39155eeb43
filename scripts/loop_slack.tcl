# ==========================================================================
# loop_slack.tcl : worst setup slack of the accumulate loop
# ==========================================================================

set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
read_liberty $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib
read_db $::env(DESIGN_ODB)

# Parasitics come from SPEF when one is given, with the built tree's clocks,
# else from placement estimates with ideal clocks.
if { [info exists ::env(SPEF)] } {
  set ::clock_tree_built 1
}
read_sdc $::env(SDC)
source $platform/setRC.tcl
if { [info exists ::env(SPEF)] } {
  set_propagated_clock [all_clocks]
  read_spef $::env(SPEF)
} else {
  estimate_parasitics -placement
}

# loop registers
set registers {}
foreach cell [all_registers -cells] {
  if { [string match u_accumulator.sum_reg* [get_full_name $cell]] } {
    lappend registers $cell
  }
}
if { [llength $registers] == 0 } {
  puts "loop_slack: no register matches u_accumulator.sum_reg*"
  exit 1
}
puts "loop_slack: [llength $registers] registers in u_accumulator.sum_reg*"

set paths [find_timing_paths -path_delay max -from $registers -to $registers \
  -group_path_count 1 -sort_by_slack]
if { [llength $paths] == 0 } {
  puts "loop_slack: no timed path starts and ends on the loop registers"
  exit 1
}

# Take the slack before reporting, which frees the path objects.
set slack [get_property [lindex $paths 0] slack]
report_checks -path_delay max -from $registers -to $registers -format full_clock_expanded \
  -fields {fanout slew cap} -digits 3
puts "FIGURE loop_setup_slack_ns [format %.3f $slack]"
