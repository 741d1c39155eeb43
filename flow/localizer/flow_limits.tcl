# ==========================================================================
# flow_limits.tcl : transition limit for the flow's repair, tighter than the kit's
# ==========================================================================

# Sourced before the repair at placement (PRE_RESIZE_TCL) and at the end of the flow
# SDC, so that the tree, global route and repair rounds keep it. Sign-off holds the
# kit's and the SRAMs' limits, not this one.
#
# In top run 25 the worst setup paths and the reset path to the tiles crossed the SRAM
# column on weak drivers with transitions of 1.2 to 1.7 ns at the slow corner, which the
# kit's 2.5 ns limit allows: a buf_2 drove 467 fF of pass-mask select net, and a buf_2
# drove 451 fF of core_rst_n to tile 0 (1.73 ns). On such nets the wire is most of the
# delay, and sign-off's extraction read them 0.6 ns later than the flow's estimate.
# A 1.0 ns limit makes repair_design buffer or size them, which cuts the wire's share
# of the delay and with it the estimate's error.
set_max_transition 1.0 [current_design]
