# ==========================================================================
# cts_repair.tcl : timing repair after the top's clock tree
# ==========================================================================

source $::env(LEVEL_DIR)/../common/buffer_chains.tcl

# Port budgets count from the built tree's mean arrival, so the SDC is read again once the
# tree exists. The flow has unset SDC_FILE by this stage.
set ::clock_tree_built 1
read_sdc $::env(LEVEL_SDC)
set_propagated_clock [all_clocks]
source $::env(LEVEL_DIR)/clock_wire_rc.tcl
estimate_parasitics -placement
source $::env(LEVEL_DIR)/clock_branches.tcl

# scan_en and test_mode were constant until now, so their trees are built here.
repair_design_helper
detailed_placement
estimate_parasitics -placement
report_worst_slack -max -digits 3

# setup
repair_timing_helper -setup
remove_buffer_chains
estimate_parasitics -placement
repair_timing_helper -setup -sequence "unbuffer,sizeup,swap,clone"

# hold
repair_timing_helper -hold

detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
