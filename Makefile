# ==========================================================================
# Makefile : localizer build, test and hand-off targets
# ==========================================================================

.PHONY: ci test model-test vectors function xcheck synth place views gds signoff clean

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
views:
	$(MAKE) -C flow/fit_tile views

gds: views
	$(MAKE) -C flow/localizer final

# full sign-off of both levels, tile first, with the project's own checks
signoff: gds
	signoff run signoff/fit_tile.toml --out build/signoff/fit_tile
	signoff run signoff/localizer.toml --out build/signoff/localizer

clean:
	rm -rf build/*
