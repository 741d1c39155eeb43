# ==========================================================================
# localizer.sdc : flow constraints, functional with test inputs free
# ==========================================================================

source $::env(PROJECT_ROOT)/constraints/localizer.func.sdc

# The flow frees scan_en and test_mode after the clock tree, so that the shift and reset
# bypass paths are buffered and repaired for hold. Sign-off holds them in each mode.
# Both are static in functional mode and change only between 50 ns shift cycles, so only
# their hold is timed here.
unset_case_analysis $test_controls
unset_input_delay $test_controls
set_input_delay {*}$core_outside -max 0.0 $test_controls
set_input_delay {*}$core_outside -min 0.0 $test_controls
set_false_path -setup -from $test_controls

source $::env(PROJECT_ROOT)/flow/localizer/flow_limits.tcl
