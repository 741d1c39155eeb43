# ==========================================================================
# Makefile : fitting tile flow, synthesis to GDS and views
# ==========================================================================

ROOT      := $(abspath ../..)
VARIANT   ?= base
NUM_CORES := 4
ROUTE_CORES := 8
BUILD     := $(ROOT)/build/fit_tile
RESULTS   := $(BUILD)/results/ihp-sg13g2/fit_tile/$(VARIANT)
REPORTS   := $(BUILD)/reports/$(VARIANT)
VIEWS     := $(BUILD)/views
OPENROAD  := openroad -no_init -threads $(NUM_CORES) -exit

export TILE_FLOW := flow/fit_tile

# Largest legalization move of a repair round (um)
export ECO_MAX_DISPLACEMENT := 30
# Unchanged cells this close to a new or resized one may move in its legalization (um)
export ECO_NEIGHBOUR_RADIUS := 10

# Wire RC fitted to sign-off's extraction, for the scripts that run outside the flow
export LAYER_PARASITICS_FILE := $(ROOT)/flow/common/layer_parasitics.tcl

SHELL       := /bin/bash
.SHELLFLAGS := -o pipefail -c

# The flow runs one target at a time: under make -j its do-finish and do-gds ran side
# by side, and the GDS merge found no 6_final.def (top run 19).
# ORFS runs from the project root, so that every path in the configuration and the SDC
# is the same for the flow and for sign-off.
ORFS = cd $(ROOT) && $(MAKE) --no-print-directory -j1 -f $(FLOW_HOME)/Makefile \
       DESIGN_CONFIG=flow/fit_tile/config.mk WORK_HOME=build/fit_tile \
       FLOW_VARIANT=$(VARIANT) NUM_CORES=$(NUM_CORES)

# --------------------------------------------------------------------------
# content stamps
# --------------------------------------------------------------------------

# A stage reruns when the content of its inputs changes. Each stamp is named after a hash of
# the inputs and of the stage before, and lives beside the results, so a clean removes both.
hash = $(shell cd $(ROOT) && (echo '$(2)'; cat $(1)) | sha256sum | cut -c1-16)

RTL       := $(shell $(ORFS) -s print-VERILOG_FILES | sed -n 's/^VERILOG_FILES: //p')
SDC       := constraints/fit_tile.func.sdc constraints/fit_tile.shift.sdc flow/fit_tile/fit_tile.sdc
TOOLS     := $(shell yosys -V; openroad -version)

synth_hash     := $(call hash,$(RTL) $(SDC) flow/fit_tile/config.mk flow/common/layer_parasitics.tcl flow/fit_tile/synth.tcl \
                    flow/fit_tile/check_constraints.tcl flow/fit_tile/setup_check.tcl,$(VARIANT) $(TOOLS))
floorplan_hash := $(call hash,$(addprefix flow/fit_tile/,floorplan.tcl pins.tcl pdn.tcl \
                    supply_check.tcl tracks.tcl fastroute.tcl),$(synth_hash))
place_hash     := $(call hash,$(addprefix flow/fit_tile/,scan_stitch.tcl port_registers.tcl port_register_list.tcl port_buffers.tcl place_repair.tcl place_check.tcl \
                    timing_report.tcl) scripts/loop_slack.tcl flow/common/buffer_chains.tcl,$(floorplan_hash))

cts_hash       := $(call hash,$(addprefix flow/fit_tile/,cts_repair.tcl) flow/common/buffer_chains.tcl,$(place_hash))
route_hash     := $(call hash,flow/fit_tile/grt_layers.tcl,$(cts_hash))
final_hash     := $(call hash,$(addprefix flow/fit_tile/,eco.tcl write_lef.tcl write_lib.tcl),$(route_hash))
eco_hash       := $(call hash,flow/fit_tile/eco_timing.tcl flow/fit_tile/input_diodes.tcl flow/fit_tile/port_register_list.tcl flow/common/eco_legalize.tcl,$(final_hash) $(ECO_MAX_DISPLACEMENT) $(ECO_NEIGHBOUR_RADIUS))
eco2_hash      := $(call hash,flow/fit_tile/eco_timing.tcl flow/fit_tile/input_diodes.tcl,second $(eco_hash))

SYNTH_STAMP     := $(RESULTS)/synth.$(synth_hash).stamp
FLOORPLAN_STAMP := $(RESULTS)/floorplan.$(floorplan_hash).stamp
PLACE_STAMP     := $(RESULTS)/place.$(place_hash).stamp
CTS_STAMP       := $(RESULTS)/cts.$(cts_hash).stamp
ROUTE_STAMP     := $(RESULTS)/route.$(route_hash).stamp
FINAL_STAMP     := $(RESULTS)/final.$(final_hash).stamp
ECO_RESULTS     := $(BUILD)/results/ihp-sg13g2/fit_tile/$(VARIANT)_eco
ECO_STAMP       := $(ECO_RESULTS)/eco.$(eco_hash).stamp
ECO2_RESULTS    := $(BUILD)/results/ihp-sg13g2/fit_tile/$(VARIANT)_eco2
ECO2_STAMP      := $(ECO2_RESULTS)/eco.$(eco2_hash).stamp
VIEWS_STAMP     := $(ECO2_RESULTS)/views.$(eco2_hash).stamp
ROUTE_VIEWS     := $(BUILD)/views_route
ROUTE_VIEWS_STAMP := $(RESULTS)/route_views.$(final_hash).stamp
signoff_views_hash := $(call hash,flow/fit_tile/constraint_tables.tcl flow/fit_tile/constraint_view.py \
                        flow/handoff/write_views.tcl,$(eco2_hash))
SIGNOFF_VIEWS   := $(BUILD)/views_signoff
SIGNOFF_VIEWS_STAMP := $(ECO2_RESULTS)/signoff_views.$(signoff_views_hash).stamp

# The routing stages run on more threads than placement. Detailed routing repeats exactly
# only at a fixed thread count, so both counts are pinned here.
ORFS_ROUTE = $(subst NUM_CORES=$(NUM_CORES),NUM_CORES=$(ROUTE_CORES),$(ORFS))
ORFS_ECO   = $(subst FLOW_VARIANT=$(VARIANT),FLOW_VARIANT=$(VARIANT)_eco,$(ORFS_ROUTE))
ORFS_ECO2  = $(subst FLOW_VARIANT=$(VARIANT),FLOW_VARIANT=$(VARIANT)_eco2,$(ORFS_ROUTE))

.PHONY: synth floorplan place cts route final eco eco2 views route-views signoff-views early check-floorplan check-floorplan-final loop-slack loop-slack-routed ci-check \
        image clean

synth: $(SYNTH_STAMP)
floorplan: $(FLOORPLAN_STAMP)
place: $(PLACE_STAMP)
cts: $(CTS_STAMP)
route: $(ROUTE_STAMP)
final: $(FINAL_STAMP)
eco: $(ECO_STAMP)
eco2: $(ECO2_STAMP)
views: $(VIEWS_STAMP)
route-views: $(ROUTE_VIEWS_STAMP)
signoff-views: $(SIGNOFF_VIEWS_STAMP)

# --------------------------------------------------------------------------
# synthesis
# --------------------------------------------------------------------------

$(SYNTH_STAMP):
	rm -f $(RESULTS)/*.stamp
	$(ORFS) do-yosys-canonicalize do-yosys do-1_synth
	for sdc in $(SDC); do \
	  (cd $(ROOT) && DESIGN_ODB=$(RESULTS)/1_synth.odb MODE_SDC=$$sdc \
	   $(OPENROAD) flow/fit_tile/check_constraints.tcl) || exit 1; \
	done
	touch $@

# --------------------------------------------------------------------------
# floorplan, grid and abstract
# --------------------------------------------------------------------------

$(FLOORPLAN_STAMP): $(SYNTH_STAMP)
	rm -f $(RESULTS)/floorplan.*.stamp $(RESULTS)/place.*.stamp $(RESULTS)/cts.*.stamp \
	  $(RESULTS)/route.*.stamp $(RESULTS)/final.*.stamp $(RESULTS)/views.*.stamp
	$(ORFS) do-floorplan
	touch $@

# --------------------------------------------------------------------------
# placement and reports
# --------------------------------------------------------------------------

$(PLACE_STAMP): $(FLOORPLAN_STAMP)
	rm -f $(RESULTS)/place.*.stamp $(RESULTS)/cts.*.stamp $(RESULTS)/route.*.stamp \
	  $(RESULTS)/final.*.stamp $(RESULTS)/views.*.stamp
	$(ORFS) do-place
	mkdir -p $(REPORTS)
	cd $(ROOT) && DESIGN_ODB=$(RESULTS)/3_place.odb REPORT=$(REPORTS)/critical_paths.txt \
	  $(OPENROAD) flow/fit_tile/timing_report.tcl
	cd $(ROOT) && DESIGN_ODB=$(RESULTS)/3_place.odb SDC=constraints/fit_tile.func.sdc \
	  $(OPENROAD) scripts/loop_slack.tcl > $(REPORTS)/loop_slack.txt
	grep FIGURE $(REPORTS)/loop_slack.txt
	touch $@

# The routed tile, with the parasitics that its sign-off run extracted.
loop-slack-routed:
	cd $(ROOT) && DESIGN_ODB=$(ECO2_RESULTS)/6_final.odb SDC=constraints/fit_tile.func.sdc \
	  SPEF=build/signoff/fit_tile/parasitics/slow_1p08V_125C.spef \
	  $(OPENROAD) scripts/loop_slack.tcl | tee $(BUILD)/reports/loop_slack_routed.txt
	grep -q "FIGURE loop_setup_slack_ns [0-9]" $(BUILD)/reports/loop_slack_routed.txt

# Reports the last placed database as it stands, without rebuilding it.
loop-slack:
	cd $(ROOT) && DESIGN_ODB=$(RESULTS)/3_place.odb SDC=constraints/fit_tile.func.sdc \
	  $(OPENROAD) scripts/loop_slack.tcl | tee $(REPORTS)/loop_slack.txt

# --------------------------------------------------------------------------
# clock tree, routing and GDS
# --------------------------------------------------------------------------

$(CTS_STAMP): $(PLACE_STAMP)
	rm -f $(RESULTS)/cts.*.stamp $(RESULTS)/route.*.stamp $(RESULTS)/final.*.stamp \
	  $(RESULTS)/views.*.stamp
	$(ORFS_ROUTE) do-cts
	touch $@

$(ROUTE_STAMP): $(CTS_STAMP)
	rm -f $(RESULTS)/route.*.stamp $(RESULTS)/final.*.stamp $(RESULTS)/views.*.stamp
	$(ORFS_ROUTE) do-route
	touch $@

$(FINAL_STAMP): $(ROUTE_STAMP)
	rm -f $(RESULTS)/final.*.stamp $(RESULTS)/views.*.stamp
	$(ORFS_ROUTE) do-finish do-gds
	cd $(ROOT) && DESIGN_ODB=$(RESULTS)/6_final.odb DESIGN_NETLIST=$(RESULTS)/6_final.v \
	  $(OPENROAD) flow/fit_tile/eco.tcl
	touch $@

# --------------------------------------------------------------------------
# timing repair on the routed database
# --------------------------------------------------------------------------

# The repair reads the parasitics that sign-off extracts from the routed layout, and
# the flow then finishes the repaired database as its own variant.
$(ECO_STAMP): $(FINAL_STAMP)
	rm -rf $(ECO_RESULTS)
	mkdir -p $(ECO_RESULTS) $(BUILD)/reports/$(VARIANT)_eco
	cd $(ROOT) && signoff run signoff/fit_tile.toml --only parasitics -D variant=$(VARIANT) \
	  --out build/fit_tile/parasitics_$(VARIANT)
	cd $(ROOT) && ROUTED_ODB=$(RESULTS)/5_route.odb TILE_SDC=flow/fit_tile/fit_tile.sdc \
	  SPEF_SLOW=build/fit_tile/parasitics_$(VARIANT)/parasitics/slow_1p08V_125C.spef \
	  SPEF_FAST=build/fit_tile/parasitics_$(VARIANT)/parasitics/fast_1p32V_m40C.spef \
	  ECO_ODB=$(ECO_RESULTS)/5_route.odb ECO_SDC=$(ECO_RESULTS)/5_route.sdc \
	  REPORTS_DIR=$(BUILD)/reports/$(VARIANT)_eco \
	  openroad -no_init -threads $(ROUTE_CORES) -exit flow/fit_tile/eco_timing.tcl
	$(ORFS_ECO) do-finish do-gds
	cd $(ROOT) && DESIGN_ODB=$(ECO_RESULTS)/6_final.odb DESIGN_NETLIST=$(ECO_RESULTS)/6_final.v \
	  $(OPENROAD) flow/fit_tile/eco.tcl
	touch $@

# A second round repairs what routing the first round's nets cost: in tile run 9f one
# endpoint read +0.126 ns before that routing and -0.032 ns at sign-off, and the
# second round of 9g left -0.002 ns. On tile run 10 the second round stopped in
# setup repair with RSZ-0074 (a net whose incremental route no longer reaches
# every pin), from global-route estimates made after the incremental route had
# started; the script now repairs on placement estimates under the extraction.
$(ECO2_STAMP): $(ECO_STAMP)
	rm -rf $(ECO2_RESULTS)
	mkdir -p $(ECO2_RESULTS) $(BUILD)/reports/$(VARIANT)_eco2
	cd $(ROOT) && signoff run signoff/fit_tile.toml --only parasitics -D variant=$(VARIANT)_eco \
	  --out build/fit_tile/parasitics_$(VARIANT)_eco
	cd $(ROOT) && ROUTED_ODB=$(ECO_RESULTS)/5_route.odb TILE_SDC=flow/fit_tile/fit_tile.sdc \
	  SPEF_SLOW=build/fit_tile/parasitics_$(VARIANT)_eco/parasitics/slow_1p08V_125C.spef \
	  SPEF_FAST=build/fit_tile/parasitics_$(VARIANT)_eco/parasitics/fast_1p32V_m40C.spef \
	  ECO_ODB=$(ECO2_RESULTS)/5_route.odb ECO_SDC=$(ECO2_RESULTS)/5_route.sdc \
	  REPORTS_DIR=$(BUILD)/reports/$(VARIANT)_eco2 \
	  openroad -no_init -threads $(ROUTE_CORES) -exit flow/fit_tile/eco_timing.tcl
	$(ORFS_ECO2) do-finish do-gds
	cd $(ROOT) && DESIGN_ODB=$(ECO2_RESULTS)/6_final.odb DESIGN_NETLIST=$(ECO2_RESULTS)/6_final.v \
	  $(OPENROAD) flow/fit_tile/eco.tcl
	touch $@

# --------------------------------------------------------------------------
# hand-off views
# --------------------------------------------------------------------------

# One session a corner, since with several corners loaded every view takes the slow
# corner's clock-to-output.
# arguments: results folder, views folder
define write_views
	mkdir -p $(2)
	cd $(ROOT) && DESIGN_ODB=$(1)/6_final.odb VIEW_LEF=$(2)/fit_tile.lef \
	  $(OPENROAD) flow/fit_tile/write_lef.tcl
	for corner in slow typ fast; do \
	  (cd $(ROOT) && DESIGN_ODB=$(1)/6_final.odb DESIGN_SPEF=$(1)/6_final.spef \
	   CORNER=$$corner VIEW_LIB=$(2)/fit_tile_$$corner.lib \
	   $(OPENROAD) flow/fit_tile/write_lib.tcl) || exit 1; \
	done
	cp $(1)/6_final.gds $(2)/fit_tile.gds
	cp $(1)/6_final.v $(2)/fit_tile.v
endef

# The hand-off views come from the last repair round.
$(VIEWS_STAMP): $(ECO2_STAMP)
	$(call write_views,$(ECO2_RESULTS),$(VIEWS))
	touch $@

# Implementation views of the routed tile before its repair rounds. The top is
# synthesized, placed and routed against them while the tile is repaired, and
# repaired and signed off against the hand-off views. The repair moves no pin
# and leaves the clock tree, so the pins are the same and the clock latencies
# are close; a wire that a round routes nearer the edge grows the abstract's
# obstructions, which the top's sign-off then finds (the macros check).
$(ROUTE_VIEWS_STAMP): $(FINAL_STAMP)
	rm -f $(RESULTS)/route_views.*.stamp
	$(call write_views,$(RESULTS),$(ROUTE_VIEWS))
	touch $@

# Sign-off views of the last repair round, which the top's sign-off reads. The
# Liberty views come from the corner's own parasitics (the hand-off's extraction),
# and flow/fit_tile/constraint_view.py replaces write_timing_model's scalar setup
# and hold values with tables over the input pin's transition, with the tile's
# on-chip variation derates; the clock-to-output arcs stay as written (a second,
# earliest arc was tried and dropped, since OpenSTA read it with the first one's
# delays). The top's flow and repair rounds keep the views above, which its runs
# 26r5 and 26r6 were made with, so that they rebuild unchanged.
$(SIGNOFF_VIEWS_STAMP): $(VIEWS_STAMP)
	rm -f $(ECO2_RESULTS)/signoff_views.*.stamp
	rm -rf $(SIGNOFF_VIEWS) && mkdir -p $(SIGNOFF_VIEWS)/scalar
	cd $(ROOT) && DESIGN_ODB=$(ECO2_RESULTS)/6_final.odb HANDOFF_DIR=$(SIGNOFF_VIEWS) \
	  $(OPENROAD) flow/handoff/write_views.tcl
	for corner in slow typ fast; do \
	  (cd $(ROOT) && DESIGN_ODB=$(ECO2_RESULTS)/6_final.odb DESIGN_SPEF=$(SIGNOFF_VIEWS)/fit_tile_$$corner.spef \
	   CORNER=$$corner VIEW_LIB=$(SIGNOFF_VIEWS)/scalar/fit_tile_$$corner.lib \
	   $(OPENROAD) flow/fit_tile/write_lib.tcl) || exit 1; \
	done
	cd $(ROOT) && python3 flow/fit_tile/constraint_view.py --odb $(ECO2_RESULTS)/6_final.odb \
	  --spef-dir $(SIGNOFF_VIEWS) --views-in $(SIGNOFF_VIEWS)/scalar --out $(SIGNOFF_VIEWS)
	cp $(VIEWS)/fit_tile.lef $(VIEWS)/fit_tile.gds $(SIGNOFF_VIEWS)/
	touch $@

# --------------------------------------------------------------------------
# checks
# --------------------------------------------------------------------------

early: $(PLACE_STAMP)
	cd $(ROOT) && signoff run signoff/fit_tile.toml --early $(RESULTS)/3_place.odb \
	  --out build/fit_tile/early

check-floorplan: $(PLACE_STAMP)
	cd $(ROOT) && openroad -no_init -threads $(NUM_CORES) -exit -python scripts/check_floorplan.py \
	  --odb $(RESULTS)/3_place.odb --targets flow/fit_tile/floorplan_targets.json \
	  --config flow/fit_tile/config.mk

# Utilization is judged on the final database of the last repair round.
check-floorplan-final:
	cd $(ROOT) && openroad -no_init -threads $(NUM_CORES) -exit -python scripts/check_floorplan.py \
	  --odb $(ECO2_RESULTS)/6_final.odb --targets flow/fit_tile/floorplan_targets.json \
	  --config flow/fit_tile/config.mk --stage final

ci-check: early check-floorplan

image: $(PLACE_STAMP)
	cd $(ROOT) && echo "write_def $(BUILD)/fit_tile_place.def" | \
	  openroad -no_init -exit -db $(RESULTS)/3_place.odb
	cd $(ROOT) && klayout -zz -rd layout=$(BUILD)/fit_tile_place.def \
	  -rd image=runs/fit_tile/fit_tile_place.png -r flow/fit_tile/layout_image.py

clean:
	rm -rf $(BUILD)/results/ihp-sg13g2/fit_tile/$(VARIANT) $(BUILD)/logs/ihp-sg13g2/fit_tile/$(VARIANT) \
	  $(BUILD)/objects/ihp-sg13g2/fit_tile/$(VARIANT) $(BUILD)/reports/ihp-sg13g2/fit_tile/$(VARIANT)
