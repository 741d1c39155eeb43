# ==========================================================================
# Makefile : localizer build, test and hand-off targets
# ==========================================================================

.PHONY: ci test model-test vectors function xcheck synth place views clean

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
synth:
	$(MAKE) -C flow/fit_tile synth
	$(MAKE) -C flow/localizer synth

place:
	$(MAKE) -C flow/fit_tile place views
	$(MAKE) -C flow/localizer place

# tile views for the top
views:
	$(MAKE) -C flow/fit_tile views

clean:
	rm -rf build/*
