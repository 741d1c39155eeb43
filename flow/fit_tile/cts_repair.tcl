# ==========================================================================
# cts_repair.tcl : timing repair after the clock tree
# ==========================================================================

source flow/common/buffer_chains.tcl

# Port budgets count from the built tree's mean arrival, so the SDC is read again once the
# tree exists. The flow has unset SDC_FILE by this stage.
set ::clock_tree_built 1
read_sdc $::env(TILE_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement
report_worst_slack -max -digits 3

# tree as built
set tree_report $::env(REPORTS_DIR)/cts_tree.txt
report_clock_skew -digits 3 > $tree_report
report_checks -path_delay max -format full_clock_expanded -digits 3 >> $tree_report
report_checks -path_delay min -format full_clock_expanded -digits 3 >> $tree_report

# slew and capacitance
repair_design_helper
detailed_placement
estimate_parasitics -placement

# setup
repair_timing_helper -setup
remove_buffer_chains
estimate_parasitics -placement
repair_timing_helper -setup -sequence "sizeup,swap,clone"
repair_design_helper

# hold
repair_timing_helper -hold

detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
