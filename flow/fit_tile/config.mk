# ==========================================================================
# config.mk : ORFS settings of the fitting tile
# ==========================================================================

export DESIGN_NAME              =  fit_tile
export PLATFORM                 =  ihp-sg13g2
export TILE_FLOW                =  flow/fit_tile

# The stage metrics cost about a minute each at this size and are not read.
export SKIP_REPORT_METRICS      =  1

# --------------------------------------------------------------------------
# synthesis
# --------------------------------------------------------------------------

export VERILOG_FILES            ?= rtl/common/clock_gate.sv \
                                   rtl/common/reset_sync.sv \
                                   rtl/common/sync_bits.sv \
                                   $(sort $(wildcard rtl/fit_tile/*.sv))
export SDC_FILE                 =  $(TILE_FLOW)/fit_tile.sdc
export SYNTH_SCRIPT             =  $(TILE_FLOW)/synth.tcl

export SYNTH_HDL_FRONTEND       =  slang
export SYNTH_HIERARCHICAL       =  0
export ABC_CLOCK_PERIOD_IN_PS   =  7520

# ABC's area script still maps against the period (map -B 0.9, then buffering and sizing).
export ABC_AREA                 =  1

# Map against the slow corner, where the period is specified.
export LIB_FILES                =  $(FLOW_HOME)/platforms/$(PLATFORM)/lib/sg13g2_stdcell_slow_1p08V_125C.lib

# --------------------------------------------------------------------------
# timing corners
# --------------------------------------------------------------------------

export CORNERS                  =  slow fast
export HOLD_SLACK_MARGIN        =  0.10

# Wire RC fitted to sign-off's extraction (see the parasitics document). With it the
# placement estimate still reads 0.23 ns better than sign-off on average over tile
# run 13r's worst endpoints, against 0.39 ns with the platform's values, so placement
# and the tree repair to that margin. Global routing sets its own (grt_layers.tcl).
export LAYER_PARASITICS_FILE    =  $(abspath flow/common/layer_parasitics.tcl)
export SETUP_SLACK_MARGIN       =  0.25

# --------------------------------------------------------------------------
# floorplan
# --------------------------------------------------------------------------

# The outline frozen at RTL freeze: the routed cell area of tile run 11 at 58%, in a square
# of at most 1,315.3 um with a 10 um ring margin. The core is 2,698 sites by 342 rows.
export DIE_AREA                 =  0 0 1315.20 1312.92
export CORE_AREA                =  10.08 10.08 1305.12 1302.84

export MAKE_TRACKS              =  $(TILE_FLOW)/tracks.tcl
export FASTROUTE_TCL            =  $(TILE_FLOW)/fastroute.tcl
export MIN_ROUTING_LAYER        =  Metal2
export MAX_ROUTING_LAYER        =  Metal5

export REMOVE_ABC_BUFFERS       =  1
export POST_FLOORPLAN_TCL       =  $(TILE_FLOW)/floorplan.tcl
export PDN_TCL                  =  $(TILE_FLOW)/pdn.tcl
export POST_PDN_TCL             =  $(TILE_FLOW)/supply_check.tcl

# --------------------------------------------------------------------------
# placement
# --------------------------------------------------------------------------

export PLACE_DENSITY            =  0.66
# Timing-driven global placement: the worst paths of tile run 8 cross from the solver's
# operand selects to the lanes' multipliers over 200 to 300 um.
export GPL_TIMING_DRIVEN        =  1
export GPL_ROUTABILITY_DRIVEN   =  1
export POST_GLOBAL_PLACE_TCL    =  $(TILE_FLOW)/scan_stitch.tcl
export POST_RESIZE_TCL          =  $(TILE_FLOW)/place_repair.tcl
export POST_DETAIL_PLACE_TCL    =  $(TILE_FLOW)/place_check.tcl

# --------------------------------------------------------------------------
# clock tree
# --------------------------------------------------------------------------

# The kit's fanout limit of 8 holds on the tree as well.
export CTS_CLUSTER_SIZE         =  8
export CTS_BUF_DISTANCE         =  100

# Port budgets follow the built tree, so the flow's own repair is replaced by one that
# reads the SDC again first.
export SKIP_CTS_REPAIR_TIMING   =  1
export POST_CTS_TCL             =  $(TILE_FLOW)/cts_repair.tcl
export TILE_SDC                 =  $(TILE_FLOW)/fit_tile.sdc

# Repair after the tree drives the worst fifth of the failing endpoints. Past that it
# only strings buffers onto paths whose logic is too deep.
export TNS_END_PERCENT          =  20

# --------------------------------------------------------------------------
# routing
# --------------------------------------------------------------------------

export PRE_GLOBAL_ROUTE_TCL     =  $(TILE_FLOW)/grt_layers.tcl

# Repair with global route parasitics. Without it (tile run 8) the flow read -0.025 ns
# after the tree and sign-off -1.938 ns: single-load nets that routing made long, behind
# weak cells (a221oi_1 into 118 fF), and one nand3_1 into 41 loads, were never seen by
# a repair that ran on placement estimates.
export SKIP_INCREMENTAL_REPAIR  =  0

# --------------------------------------------------------------------------
# finishing
# --------------------------------------------------------------------------

# Decap cells break Metal1 spacing next to some cells, so only fill cells are used.
export FILL_CELLS               =  sg13g2_fill_1 sg13g2_fill_2 sg13g2_fill_4 sg13g2_fill_8
