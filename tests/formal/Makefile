# ==========================================================================
# Makefile : formal checks of surviving tile mutants
# ==========================================================================

OUT ?= ../../build/formal

.PHONY: all equivalence fault

all: equivalence

# equivalent mutants and properties of the RTL, each of which must hold
equivalence:
	python3 prove.py --out $(OUT)

# changed copies of the RTL, each of whose checks must fail
fault:
	python3 prove.py --fault --out $(OUT)
