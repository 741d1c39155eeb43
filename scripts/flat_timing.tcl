# ==========================================================================
# flat_timing.tcl : worst setup and hold across the hierarchy
# ==========================================================================

source [file dirname [info script]]/flat_setup.tcl

# --------------------------------------------------------------------------
# Annotation
# --------------------------------------------------------------------------

report_parasitic_annotation

# --------------------------------------------------------------------------
# Worst paths
# --------------------------------------------------------------------------

set boundary [get_pins -of_objects [get_cells $tiles]]

foreach side {max min} {
  set kind [dict get {max setup min hold} $side]
  set paths [find_timing_paths -path_delay $side -group_path_count 1 -sort_by_slack]
  if {[llength $paths] == 0} {
    flat_fail "no $kind path was found"
  }
  set slack [get_property [lindex $paths 0] slack]
  report_checks -path_delay $side -group_path_count 1 -format full_clock_expanded \
    -fields {fanout cap slew} -digits 3
  puts "FIGURE flat_${kind}_slack_ns_${mode}_$corner [format %.3f $slack]"

  # paths that enter or leave a tile
  set crossing [find_timing_paths -path_delay $side -through $boundary -group_path_count 1 \
    -sort_by_slack]
  if {[llength $crossing] == 0} {
    flat_fail "no $kind path crosses a tile boundary"
  }
  set slack [get_property [lindex $crossing 0] slack]
  report_checks -path_delay $side -through $boundary -group_path_count 1 \
    -format full_clock_expanded -fields {fanout cap slew} -digits 3
  puts "FIGURE flat_boundary_${kind}_slack_ns_${mode}_$corner [format %.3f $slack]"
}

puts "flat: done"
