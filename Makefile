# ==========================================================================
# Makefile : localizer build, test and hand-off targets
# ==========================================================================

.PHONY: ci test model-test vectors function xcheck reset-skew synth place views route-views signoff-views top-route gds signoff handoff formal images clean

# continuous integration
ci:
	python3 scripts/ci.py

test: ci

# reference model
model-test:
	python3 -m pytest tests -q

# bench vectors from the model
vectors:
	python3 tests/gen_fit_cases.py
	python3 tests/gen_frames.py

# testbench, RTL only
function:
	signoff run signoff/fit_tile.toml --only lock,design,bench --out build/signoff/fit_tile_function
	signoff run signoff/localizer.toml --only lock,design,bench --out build/signoff/localizer_function

# four-state reset check
xcheck:
	python3 scripts/xcheck.py

# core reset of the result path with skew
reset-skew:
	python3 scripts/reset_skew.py

# implementation, tile first
# The top is placed against the tile's routed views when they exist, and against
# stand-in views before that.
synth:
	$(MAKE) -C flow/fit_tile synth
	$(MAKE) -C flow/localizer synth

place:
	$(MAKE) -C flow/fit_tile place
	$(MAKE) -C flow/localizer place

# tile hand-off views: LEF, Liberty at three corners, GDS and netlist
# They wait for the routed tile's views, so that make -j2 never runs two makes of the
# tile's flow in its folder at once.
views: route-views
	$(MAKE) -C flow/fit_tile views

# The top is implemented against the routed tile's views while the tile's repair
# rounds run (make -j2 gds runs both at once), and repaired against the hand-off views.
route-views:
	$(MAKE) -C flow/fit_tile route-views

top-route: route-views
	$(MAKE) -C flow/localizer final

gds: views top-route
	$(MAKE) -C flow/localizer eco8

# the tile's sign-off views, which the top's sign-off reads (see signoff/localizer.toml)
signoff-views: views
	$(MAKE) -C flow/fit_tile signoff-views

# full sign-off of both levels, with the project's own checks
# The steps run side by side. A step that fails leaves a mark and lets the others
# go on, so that one run shows every remaining miss, and the target fails at the
# end if any step did. The top's sign-off reads the tile's verdict, the tile's
# loop slack its parasitics, flat timing and the clock levels both sign-offs'
# parasitics, and the boundary check the hand-off views. The heavier checks wait
# for the tile's sign-off: beside both sign-offs at once, the machine's 47 GB ran
# out and the top's sign-off was stopped.
SIGNOFF_JOBS ?= 3
STEPS_DIR = build/signoff_steps
run_step = @mkdir -p $(STEPS_DIR) && rm -f $(STEPS_DIR)/$@.failed && echo '== $@: $(1)' && \
	{ $(1) || { echo "FAILED: $@"; touch $(STEPS_DIR)/$@.failed; }; }

SIGNOFF_STEPS = signoff-tile signoff-top check-xcheck check-reset-skew check-scan-shift \
                check-flat-timing check-flat-clocks check-floorplan-tile check-floorplan-top check-antenna-tile \
                check-antenna-top check-handoff check-boundary
.PHONY: $(SIGNOFF_STEPS)

signoff: gds signoff-views
	rm -rf $(STEPS_DIR)
	$(MAKE) -j$(SIGNOFF_JOBS) --output-sync=target $(SIGNOFF_STEPS)
	@if ls $(STEPS_DIR)/*.failed >/dev/null 2>&1; then \
	  echo "failed steps: $$(cd $(STEPS_DIR) && ls *.failed | sed 's/\.failed$$//' | tr '\n' ' ')"; exit 1; \
	fi; echo "every step passed"

# A sign-off step passes only on SIGNOFF PASS: the command also ends without an
# error on SIGNOFF OPEN.
signoff-tile:
	$(call run_step,signoff run signoff/fit_tile.toml -j 8 --record --out build/signoff/fit_tile 2>&1 | \
	  tee $(STEPS_DIR)/$@.log; grep -q "^SIGNOFF PASS" $(STEPS_DIR)/$@.log)
signoff-top: signoff-tile
	$(call run_step,signoff run signoff/localizer.toml -j 8 --record --out build/signoff/localizer 2>&1 | \
	  tee $(STEPS_DIR)/$@.log; grep -q "^SIGNOFF PASS" $(STEPS_DIR)/$@.log)
check-xcheck:
	$(call run_step,python3 scripts/xcheck.py)
check-reset-skew:
	$(call run_step,python3 scripts/reset_skew.py)
check-scan-shift: signoff-tile
	$(call run_step,python3 scripts/scan_shift.py)
check-flat-timing: signoff-top
	$(call run_step,python3 scripts/flat_run.py timing)
check-flat-clocks: check-flat-timing
	$(call run_step,python3 scripts/flat_run.py clocks)
check-floorplan-tile: signoff-tile
	$(call run_step,$(MAKE) -C flow/fit_tile check-floorplan check-floorplan-final loop-slack loop-slack-routed)
check-floorplan-top: signoff-tile
	$(call run_step,$(MAKE) -C flow/localizer check-floorplan check-floorplan-final)
check-antenna-tile:
	$(call run_step,python3 scripts/antenna_strict.py --level fit_tile)
check-antenna-top: signoff-tile
	$(call run_step,python3 scripts/antenna_strict.py --level localizer)
check-handoff: signoff-tile
	$(call run_step,$(MAKE) handoff)
check-boundary: check-handoff
	$(call run_step,python3 scripts/boundary_timing.py)

# hand-off views of both levels from their final databases, into build/handoff;
# the manifest names the runs of runs/runs.rst that made the databases
TILE_RUN ?= 15
TOP_RUN  ?= 29r8
handoff: gds
	python3 scripts/handoff.py --tile-run $(TILE_RUN) --top-run $(TOP_RUN)

# equivalence proofs of surviving tile mutants, and one that must fail
formal:
	$(MAKE) -C tests/formal equivalence fault

# Small pictures of the routed layouts for runs/, from the flow's own pictures
# of the sign-off variants
IMAGE = convert $(1) -resize 700x700 -colors 32 PNG8:$(2)
images:
	$(call IMAGE,build/fit_tile/reports/ihp-sg13g2/fit_tile/base_eco2/final_all.webp.png,runs/fit_tile/fit_tile_routed.png)
	$(call IMAGE,build/localizer/reports/ihp-sg13g2/localizer/base_eco8/final_all.webp.png,runs/localizer/routed.png)

clean:
	rm -rf build/*
