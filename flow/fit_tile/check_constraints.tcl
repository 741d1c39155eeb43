# ==========================================================================
# check_constraints.tcl : strict reading of one mode's SDC
# ==========================================================================

source $::env(TILE_FLOW)/setup_check.tcl
read_liberty $::env(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_slow_1p08V_125C.lib
read_db $::env(DESIGN_ODB)

# While the SDC is read, every timing warning is an error, so a name that matches nothing
# stops the flow instead of dropping its constraint.
rename ::sta::sta_warn ::sta::sta_warn_reported
proc ::sta::sta_warn {id msg} {
  utl::error STA $id $msg
}
read_sdc $::env(MODE_SDC)
rename ::sta::sta_warn {}
rename ::sta::sta_warn_reported ::sta::sta_warn

check_timing_setup $::env(MODE_SDC)
