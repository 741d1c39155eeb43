# ==========================================================================
# config.mk : ORFS settings of the localizer top level
# ==========================================================================

export PLATFORM        = ihp-sg13g2
export DESIGN_NAME     = localizer
export DESIGN_NICKNAME = localizer

PROJECT_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../..)
export LEVEL_DIR     := $(PROJECT_ROOT)/flow/localizer
export LEVEL_BUILD   := $(PROJECT_ROOT)/build/localizer
export LEVEL_REPORTS := $(LEVEL_BUILD)/reports
SRAM_DIR     := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
SRAM_NAMES   := RM_IHPSG13_1P_256x64_c2_bm_bist RM_IHPSG13_2P_256x32_c2_bm_bist

export NUM_CORES = 4

# ==========================================================================
# Views of the SRAMs and the fitting tile
# ==========================================================================

# The tile's own views replace the provisional ones as soon as they exist. The
# stages up to GDS read its implementation views (views_route, the routed tile
# before its repair rounds), and the repaired variants its hand-off views.
TILE_VIEW_SET    ?= views
TILE_VIEWS       := $(PROJECT_ROOT)/build/fit_tile/$(TILE_VIEW_SET)
TILE_PROVISIONAL := $(LEVEL_BUILD)/provisional
export TILE_LEF  ?= $(firstword $(wildcard $(TILE_VIEWS)/fit_tile.lef) $(TILE_PROVISIONAL)/fit_tile.lef)
TILE_LIBS        := $(foreach corner,slow typ fast,$(TILE_VIEWS)/fit_tile_$(corner).lib)
TILE_LIB_DIR     := $(if $(filter 3,$(words $(wildcard $(TILE_LIBS)))),$(TILE_VIEWS),$(TILE_PROVISIONAL))
TILE_GDS         := $(wildcard $(TILE_VIEWS)/fit_tile.gds)

export ADDITIONAL_LEFS      = $(foreach name,$(SRAM_NAMES),$(SRAM_DIR)/lef/$(name).lef) $(TILE_LEF)
export ADDITIONAL_GDS       = $(foreach name,$(SRAM_NAMES),$(SRAM_DIR)/gds/$(name).gds) $(TILE_GDS)
export ADDITIONAL_SLOW_LIBS = $(foreach name,$(SRAM_NAMES),$(SRAM_DIR)/lib/$(name)_slow_1p08V_125C.lib) \
                              $(TILE_LIB_DIR)/fit_tile_slow.lib
export ADDITIONAL_FAST_LIBS = $(foreach name,$(SRAM_NAMES),$(SRAM_DIR)/lib/$(name)_fast_1p32V_m55C.lib) \
                              $(TILE_LIB_DIR)/fit_tile_fast.lib
export ADDITIONAL_TYP_LIBS  = $(foreach name,$(SRAM_NAMES),$(SRAM_DIR)/lib/$(name)_typ_1p20V_25C.lib) \
                              $(TILE_LIB_DIR)/fit_tile_typ.lib
export ADDITIONAL_LIBS      = $(ADDITIONAL_SLOW_LIBS)

# Synthesis maps against the slow corner, and the flow repairs slow and fast.
export LIB_FILES = $(SLOW_LIB_FILES)
export CORNERS   = slow fast

# ==========================================================================
# Synthesis
# ==========================================================================

export VERILOG_FILES      = $(sort $(wildcard $(PROJECT_ROOT)/rtl/common/*.sv)) \
                            $(sort $(wildcard $(PROJECT_ROOT)/rtl/localizer/*.sv))
export SDC_FILE           = $(PROJECT_ROOT)/constraints/localizer.func.sdc
export SYNTH_HDL_FRONTEND = slang
export SYNTH_SCRIPT       = $(LEVEL_DIR)/synth.tcl
export ABC_AREA           = 1

# ==========================================================================
# Floorplan
# ==========================================================================

# The outline is computed from the netlist and the macro sizes in the
# floorplan hook, which sets DIE_AREA and CORE_AREA before initialization.
export PRE_FLOORPLAN_TCL   = $(LEVEL_DIR)/outline.tcl
export POST_FLOORPLAN_TCL  = $(LEVEL_DIR)/post_floorplan.tcl
export IO_CONSTRAINTS      = $(LEVEL_DIR)/pins.tcl
export MAKE_TRACKS         = $(LEVEL_DIR)/tracks.tcl
export FASTROUTE_TCL       = $(LEVEL_DIR)/fastroute.tcl
export REMOVE_ABC_BUFFERS  = 1
export TIE_SEPARATION      = 5

export MACRO_PLACEMENT_TCL = $(LEVEL_DIR)/macros.tcl
export MACRO_PLACE_HALO    = 40 40
export PDN_TCL             = $(LEVEL_DIR)/pdn.tcl

# ==========================================================================
# Placement
# ==========================================================================

export PLACE_DENSITY                   = 0.60
export GPL_ROUTABILITY_DRIVEN          = 1
export GPL_TIMING_DRIVEN               = 1
export CELL_PAD_IN_SITES_GLOBAL_PLACEMENT = 1
export CELL_PAD_IN_SITES_DETAIL_PLACEMENT = 0
export POST_GLOBAL_PLACE_TCL           = $(LEVEL_DIR)/post_global_place.tcl
export PRE_RESIZE_TCL                  = $(LEVEL_DIR)/flow_limits.tcl
export POST_RESIZE_TCL                 = $(LEVEL_DIR)/repair_setup.tcl
export POST_DETAIL_PLACE_TCL           = $(LEVEL_DIR)/critical_paths.tcl

# ==========================================================================
# Clock tree
# ==========================================================================

# The kit's fanout limit of 8 holds on the tree as well. The tiles' and SRAMs' clock pins
# leave the net before the tree is built and get branches of their own after it.
export CTS_CLUSTER_SIZE       = 8
export CTS_BUF_DISTANCE       = 100

# Port budgets follow the built tree, so the flow's own repair is replaced by one that
# reads the SDC again first.
export PRE_CTS_TCL            = $(LEVEL_DIR)/clock_macros.tcl
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL           = $(LEVEL_DIR)/cts_repair.tcl
export PROJECT_ROOT
export LEVEL_SDC              = $(LEVEL_DIR)/localizer.sdc
# Wire RC fitted to sign-off's extraction (see the parasitics document). With it the
# placement estimate of the tile still read 0.23 ns better than sign-off, so placement
# and the tree repair to 0.20 ns. Global routing sets its own (grt_layers.tcl).
export LAYER_PARASITICS_FILE  = $(PROJECT_ROOT)/flow/common/layer_parasitics.tcl
export SETUP_SLACK_MARGIN     = 0.20
export HOLD_SLACK_MARGIN      = 0.05
# Top run 25 signed off with 124 slew and 62 capacitance pins over before its repair
# rounds, on nets that the flow's estimate had within the limits: among them the SRAMs'
# data inputs (0.595 ns at the slow corner), read 0.92 ns after extraction. The flow's
# repair_design keeps 20% from both limits.
export SLEW_MARGIN            = 20
export CAP_MARGIN             = 20

# ==========================================================================
# Routing
# ==========================================================================

# TopMetal2 belongs to the chip.
export MIN_ROUTING_LAYER      = Metal2
export MAX_ROUTING_LAYER      = TopMetal1

# The row buffer column leaves a few gcells beside the SRAMs' Metal5 straps over
# capacity by one to three tracks, which the global router never clears. The detailed
# router takes them up, so the global route stops after ten extra passes.
export PRE_GLOBAL_ROUTE_TCL   = $(LEVEL_DIR)/grt_layers.tcl
export GLOBAL_ROUTE_ARGS      = -congestion_iterations 10 -congestion_report_iter_step 5 \
                                -allow_congestion -verbose

# Antennas are repaired at global route, with a margin (grt_layers.tcl). After detailed
# routing the flow repairs them once more and routes once; top run 20 routed five
# times there, the second time for over an hour without getting below 21 markers.
# What is left goes to the scripted repair on the routed database.
export MAX_REPAIR_ANTENNAS_ITER_DRT = 1

# Repair with global-route parasitics. Without it, top run 15 signed off at -3.73 ns
# setup, -0.46 ns hold and 137 SRAM outputs over their 64 fF limit, all on nets that
# routing made longer than placement estimated.
export SKIP_INCREMENTAL_REPAIR = 0

# ==========================================================================
# Finishing
# ==========================================================================

# Decap cells break Metal1 spacing next to some cells, so only fill cells are used.
export FILL_CELLS = sg13g2_fill_1 sg13g2_fill_2 sg13g2_fill_4 sg13g2_fill_8
