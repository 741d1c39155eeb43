# ==========================================================================
# repair_setup.tcl : setup repair on the placed netlist
# ==========================================================================

# The stock flow only fixes slew and fanout here. Long fanout trees across
# the row buffer column need sizing and rebuffering for setup as well.
repair_timing_helper -setup
