# ==========================================================================
# fit_tile.sdc : flow constraints, functional with test inputs free
# ==========================================================================

source constraints/fit_tile.func.sdc

# The flow leaves scan_en and test_mode free, so that the scan and reset bypass paths are
# timed at the functional period and repaired for hold. Sign-off holds them in each mode.
# Both are static in functional mode and change only between 50 ns shift cycles, so they
# take no setup budget outside the tile. With the top's 3.0 ns they set a false worst
# path into every clock gate's test enable.
unset_case_analysis [get_ports {scan_en test_mode}]
set_input_delay {*}$outside -max 0.0 [get_ports {scan_en test_mode}]
set_input_delay {*}$outside -min 0.0 [get_ports {scan_en test_mode}]

# Data slew is held to a tenth of the period. The operand selects' a221oi_1 cells have no
# larger size and reached 0.81 ns on run 11, which the library's 2.5 ns left unrepaired.
set_max_transition 0.75 [current_design]
