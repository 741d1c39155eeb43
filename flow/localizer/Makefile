# ==========================================================================
# Makefile : localizer top level, synthesis to GDS
# ==========================================================================

SHELL       := /bin/bash
.SHELLFLAGS := -o pipefail -c

ROOT     := $(abspath ../..)
BUILD    := $(ROOT)/build/localizer
RESULTS  := $(BUILD)/results/ihp-sg13g2/localizer/base
STAMPS   := $(BUILD)/stamps
SRAMS    := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
# The flow runs one target at a time: under make -j its do-finish and do-gds ran side
# by side, and the GDS merge found no 6_final.def (top run 19).
# The stages up to GDS read the tile's implementation views, the repair and
# sign-off its hand-off views (see the tile's Makefile).
TILE     := $(ROOT)/build/fit_tile/views_route
TILE_HANDOFF := $(ROOT)/build/fit_tile/views
ORFS_BASE := $(MAKE) --no-print-directory -j1 -f $(FLOW_HOME)/Makefile \
            DESIGN_CONFIG=$(CURDIR)/config.mk WORK_HOME=$(BUILD)
ORFS     := $(ORFS_BASE) TILE_VIEW_SET=views_route

RTL        = $(sort $(wildcard $(ROOT)/rtl/common/*.sv $(ROOT)/rtl/localizer/*.sv))
SDC        = $(ROOT)/constraints/localizer.func.sdc $(ROOT)/constraints/localizer.shift.sdc
TILE_LIBS  = $(foreach corner,slow typ fast,$(TILE)/fit_tile_$(corner).lib)
TILE_READY = $(filter 3,$(words $(wildcard $(TILE_LIBS))))
TILE_VIEWS = $(if $(TILE_READY),$(TILE_LIBS),$(BUILD)/provisional/fit_tile_*.lib) \
             $(firstword $(wildcard $(TILE)/fit_tile.lef) $(BUILD)/provisional/fit_tile.lef)
SRAM_VIEWS = $(foreach name,RM_IHPSG13_1P_256x64_c2_bm_bist RM_IHPSG13_2P_256x32_c2_bm_bist,\
               $(SRAMS)/lef/$(name).lef $(wildcard $(SRAMS)/lib/$(name)_*.lib))

SYNTH_INPUTS     = config.mk synth.tcl scan_flops.v $(RTL) $(SDC) $(TILE_VIEWS) $(SRAM_VIEWS)
FLOORPLAN_INPUTS = $(STAMPS)/synth config.mk geometry.tcl outline.tcl post_floorplan.tcl notch.tcl \
                   scan_enable.tcl pins.tcl tracks.tcl fastroute.tcl macros.tcl pdn.tcl $(TILE_VIEWS)
PLACE_INPUTS     = $(STAMPS)/floorplan config.mk post_global_place.tcl scan_stitch.tcl flow_limits.tcl repair_setup.tcl \
                   critical_paths.tcl $(TILE_VIEWS)
CTS_INPUTS       = $(STAMPS)/place config.mk clock_macros.tcl clock_branches.tcl clock_wire_rc.tcl ../common/layer_parasitics.tcl geometry.tcl cts_repair.tcl localizer.sdc flow_limits.tcl ../common/buffer_chains.tcl
ROUTE_INPUTS     = $(STAMPS)/cts config.mk grt_layers.tcl tile_antennas.tcl sram_antennas.tcl sram_blockages.tcl
FINAL_INPUTS     = $(STAMPS)/route config.mk fill_window.tcl $(wildcard $(TILE)/fit_tile.gds)
TILE_HANDOFF_LIBS = $(foreach corner,slow typ fast,$(TILE_HANDOFF)/fit_tile_$(corner).lib)
ECO_INPUTS       = config.mk eco_timing.tcl port_clocks.tcl fill_window.tcl ../common/eco_legalize.tcl ../common/layer_parasitics.tcl localizer.sdc flow_limits.tcl fastroute.tcl geometry.tcl $(SDC) $(TILE_HANDOFF_LIBS) \
                   $(TILE_HANDOFF)/fit_tile.gds

# A stage reruns when the content of its inputs changes: the stamp holds
# a hash of every input file's content, without its path, and of the stamp of
# the stage before, so a build folder serves every working tree. The
# lock keeps two targets of this level from building the same stage at once.
define run_stage
	@mkdir -p $(STAMPS)
	@exec 9>$(STAMPS)/lock && flock 9 && \
	hash=$$(sha256sum $(2) | cut -c1-64 | sha256sum | cut -c1-64) || exit 1; \
	if [ -f $(STAMPS)/$(1) ] && [ "$$(cat $(STAMPS)/$(1))" = "$$hash" ] && [ -f $(3) ]; then \
	  echo "$(1): inputs unchanged, $(notdir $(3)) kept"; \
	else \
	  rm -f $(STAMPS)/$(1) && $(ORFS) $(4) && echo $$hash > $(STAMPS)/$(1); \
	fi
endef

.PHONY: all provisional synth floorplan place cts route final eco eco2 eco3 eco4 eco5 eco6 eco7 eco8 image early early-placed \
        check-floorplan check-floorplan-ci check-floorplan-final clean

all: place

# Stand-in tile views until the tile's own exist
provisional:
	$(if $(TILE_READY),,python3 provisional_tile.py $(BUILD)/provisional)

synth: provisional
	$(call run_stage,synth,$(SYNTH_INPUTS),$(RESULTS)/1_synth.odb,do-yosys-canonicalize do-yosys do-1_synth)

floorplan: synth
	$(call run_stage,floorplan,$(FLOORPLAN_INPUTS),$(RESULTS)/2_floorplan.odb,do-floorplan)

place: floorplan
	$(call run_stage,place,$(PLACE_INPUTS),$(RESULTS)/3_place.odb,do-place)

# The routing stages run on eight threads. Detailed routing repeats exactly only at a
# fixed thread count, so it is pinned here.
cts: place
	$(call run_stage,cts,$(CTS_INPUTS),$(RESULTS)/4_cts.odb,NUM_CORES=8 do-cts)

route: cts
	$(call run_stage,route,$(ROUTE_INPUTS),$(RESULTS)/5_route.odb,NUM_CORES=8 do-route)

# Given on the command line, so that the stages before it keep their inputs
FINISH_HOOK = PRE_FINAL_REPORT_TCL=$(CURDIR)/fill_window.tcl

final: route
	$(call run_stage,final,$(FINAL_INPUTS),$(RESULTS)/6_final.gds,NUM_CORES=8 $(FINISH_HOOK) do-finish do-gds)

# Repair on the routed database with sign-off's extracted parasitics, finished by the
# flow as the variant base_eco. A second round (eco2) reads the first one's parasitics
# and gives the variant base_eco2: on top run 25 it took setup from -0.401 to -0.115 ns
# and cleared hold. A third round (eco3) reads the second one's and gives base_eco3:
# on top run 26 it took the slew pins over at the slow corner from 12 to 9 and cleared
# those at the typical and fast corners.
STDCELL_LIB = $(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell
SRAM_LIB    = $(foreach name,RM_IHPSG13_1P_256x64_c2_bm_bist RM_IHPSG13_2P_256x32_c2_bm_bist,$(SRAMS)/lib/$(name))
export ECO_SETUP_MARGIN = 0.20
export ECO_HOLD_MARGIN  = 0.05
export ECO_MAX_DISPLACEMENT = 30
# Unchanged cells this close to a new or resized one may move in its legalization (um)
export ECO_NEIGHBOUR_RADIUS = 10
export LAYER_PARASITICS_FILE = $(ROOT)/flow/common/layer_parasitics.tcl

# The markers that the input variant's detailed routing left: the route stage's for
# the routed database, the repair round's own for a repaired one (the second round
# on top run 25 looked for a route-stage report in the first round's variant)
route_report = $(if $(filter base,$(1)),5_route_drc.rpt,eco_route_drc.rpt)

# stamp name, input variant, output variant, stamp of the round before, script (default
# eco_timing.tcl), further inputs of the script, further environment of the script
define run_eco
	@mkdir -p $(STAMPS)
	@exec 9>$(STAMPS)/lock && flock 9 && \
	hash=$$(sha256sum $(ECO_INPUTS) $(5) $(6) $(STAMPS)/$(4) | cut -c1-64 | sha256sum | cut -c1-64) || exit 1; \
	out=$(BUILD)/results/ihp-sg13g2/localizer/$(3); reports=$(BUILD)/reports/ihp-sg13g2/localizer/$(3); \
	spef=$(BUILD)/parasitics_$(2)/parasitics; \
	if [ -f $(STAMPS)/$(1) ] && [ "$$(cat $(STAMPS)/$(1))" = "$$hash" ] && [ -f $$out/6_final.gds ]; then \
	  echo "$(1): inputs unchanged, 6_final.gds kept"; \
	else \
	  rm -rf $(STAMPS)/$(1) $$out && mkdir -p $$out $$reports && \
	  (cd $(ROOT) && signoff run signoff/localizer.toml --only parasitics -D variant=$(2) \
	     --out build/localizer/parasitics_$(2)) && \
	  (cd $(ROOT) && ROUTED_ODB=$(BUILD)/results/ihp-sg13g2/localizer/$(2)/5_route.odb \
	     LEVEL_SDC=$(CURDIR)/localizer.sdc LEVEL_DIR=$(CURDIR) PROJECT_ROOT=$(ROOT) \
	     LIBS_SLOW="$(STDCELL_LIB)_slow_1p08V_125C.lib $(addsuffix _slow_1p08V_125C.lib,$(SRAM_LIB)) $(TILE_HANDOFF)/fit_tile_slow.lib" \
	     LIBS_TYP="$(STDCELL_LIB)_typ_1p20V_25C.lib $(addsuffix _typ_1p20V_25C.lib,$(SRAM_LIB)) $(TILE_HANDOFF)/fit_tile_typ.lib" \
	     LIBS_FAST="$(STDCELL_LIB)_fast_1p32V_m40C.lib $(addsuffix _fast_1p32V_m55C.lib,$(SRAM_LIB)) $(TILE_HANDOFF)/fit_tile_fast.lib" \
	     SPEF_SLOW=$$spef/slow_1p08V_125C.spef SPEF_TYP=$$spef/typ_1p20V_25C.spef \
	     SPEF_FAST=$$spef/fast_1p32V_m40C.spef \
	     ROUTE_DRC=$(BUILD)/reports/ihp-sg13g2/localizer/$(2)/$(call route_report,$(2)) \
	     ECO_ODB=$$out/5_route.odb ECO_SDC=$$out/5_route.sdc REPORTS_DIR=$$reports $(7) \
	     openroad -no_init -threads 8 -exit flow/localizer/$(or $(5),eco_timing.tcl) \
	     2>&1 | tee $$reports/eco_timing.log) && \
	  $(ORFS_BASE) TILE_VIEW_SET=views FLOW_VARIANT=$(3) NUM_CORES=8 $(FINISH_HOOK) do-finish do-gds && \
	  echo $$hash > $(STAMPS)/$(1); \
	fi
endef

eco: final
	$(call run_eco,eco,base,base_eco,final)

eco2: eco
	$(call run_eco,eco2,base_eco,base_eco2,eco)

eco3: eco2
	$(call run_eco,eco3,base_eco2,base_eco3,eco2)

# A fourth round makes only the edits of eco_targets.tcl: the test-mode reset feed,
# buffers beside macro outputs over a limit, and stages on SRAM clock pins that lead
# too far. It gives the variant base_eco4.
eco4: eco3
	$(call run_eco,eco4,base_eco3,base_eco4,eco3,eco_targets.tcl,$(ROOT)/scripts/detours.py)

# The targeted round again, on the fourth round's extraction: nets that the fourth
# round routed again can come back near an SRAM pin's limit. It gives base_eco5.
eco5: eco4
	$(call run_eco,eco5,base_eco4,base_eco5,eco4,eco_targets.tcl,$(ROOT)/scripts/detours.py)

# A sixth round: the targeted round's edits once more, with those of
# eco_closing.tcl (nets over a limit behind a standard cell, SRAM inputs over
# their slew limit, SRAM clock pins that lead too little, an own reset feed
# for far tiles). It keeps detoured nets that it does not edit, and gives
# base_eco6. It is not part of make gds: its route of moved cells' neighbours
# took two clock nets into detours.
eco6: eco5
	$(call run_eco,eco6,base_eco5,base_eco6,eco5,eco_targets.tcl,$(ROOT)/scripts/detours.py $(CURDIR)/eco_closing.tcl,ECO_EXTRA_TCL=$(CURDIR)/eco_closing.tcl ECO_DETOURS=keep)

# A seventh round on the fifth round's database, with the edits of eco_final.tcl
# alone: nets over a sign-off limit, SRAM clock pins that lead too little, an
# own reset feed for far tiles, and antenna diodes beside the gates of
# antenna_final_targets.txt. Clock cells stay in place, a clock net is routed
# again only where its pins changed or moved, and a detour in the global route
# stops the round. It gives base_eco7.
eco7: eco5
	$(call run_eco,eco7,base_eco5,base_eco7,eco5,eco_final.tcl,$(CURDIR)/antenna_final_targets.txt $(ROOT)/scripts/antenna_joins.py)

# The same round on the seventh round's extraction: its routes of moved cells'
# neighbours can take an SRAM output near its limit or bring a path under its
# hold margin. Gates that have their diode are passed over. It gives base_eco8,
# which sign-off judges.
eco8: eco7
	$(call run_eco,eco8,base_eco7,base_eco8,eco7,eco_final.tcl,$(CURDIR)/antenna_final_targets.txt $(ROOT)/scripts/antenna_joins.py)

# Small picture of the placed layout
image: place
	PLACED_DB=$(RESULTS)/3_place.odb PLACED_IMAGE=$(BUILD)/reports/placed.png \
	  openroad -no_init -exit -python layout_image.py

# Constraint checks, on the synthesized netlist in CI and on the placed
# database once it exists
# The stand-in tile views serve until the tile's own Liberty exists.
EARLY_VARS = -D tile_views=$(if $(TILE_READY),build/fit_tile/views_route,build/localizer/provisional)

early: synth
	cd $(ROOT) && signoff run signoff/localizer.toml --early $(RESULTS)/1_2_yosys.v \
	  $(EARLY_VARS) --out build/localizer/early

early-placed: place
	cd $(ROOT) && signoff run signoff/localizer.toml --early $(RESULTS)/3_place.odb \
	  $(EARLY_VARS) --out build/localizer/early_placed

check-floorplan: place
	cd $(ROOT) && openroad -no_init -threads 4 -exit -python scripts/check_floorplan.py \
	  --odb $(RESULTS)/3_place.odb --targets flow/localizer/floorplan_targets.json \
	  --config flow/localizer/config.mk

# The floorplan in CI, before placement: the check, then the faulted copies it must reject
check-floorplan-ci: floorplan
	cd $(ROOT) && openroad -no_init -threads 4 -exit -python scripts/check_floorplan.py \
	  --odb $(RESULTS)/2_floorplan.odb --targets flow/localizer/floorplan_targets.json \
	  --config flow/localizer/config.mk --stage floorplan
	cd $(ROOT) && openroad -no_init -threads 4 -exit -python scripts/floorplan_faults.py \
	  --odb $(RESULTS)/2_floorplan.odb --targets flow/localizer/floorplan_targets.json \
	  --config flow/localizer/config.mk --stage floorplan --out build/localizer/floorplan_faults

# Utilization is judged on the final database of the repair.
check-floorplan-final:
	cd $(ROOT) && openroad -no_init -threads 4 -exit -python scripts/check_floorplan.py \
	  --odb $(BUILD)/results/ihp-sg13g2/localizer/base_eco8/6_final.odb \
	  --targets flow/localizer/floorplan_targets.json --config flow/localizer/config.mk --stage final

clean:
	rm -rf $(BUILD)/results $(BUILD)/logs $(BUILD)/objects $(BUILD)/reports $(STAMPS)
