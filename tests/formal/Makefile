# ==========================================================================
# Makefile : equivalence proofs of surviving tile mutants
# ==========================================================================

OUT ?= ../../build/formal

.PHONY: all equivalence fault

all: equivalence

# mutants that must be proved equivalent
equivalence:
	python3 prove.py --out $(OUT)

# mutants that change the tile, each of whose proofs must fail
fault:
	python3 prove.py --fault --out $(OUT)
