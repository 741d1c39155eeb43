# Aurillac-SML single-molecule localizer

The localizer is the spot-fitting block of a localization-microscopy camera
processor. It takes corrected 16-bit pixels at two per cycle, finds bright
isolated spots with a box-filter detector and non-maximum suppression, and
fits a symmetric Gaussian to each 7x7 region by Levenberg-Marquardt in one of
four hardened fitting tiles (`fit_tile`). Each spot leaves as a three-beat
record with its sub-pixel position, width, amplitude, background and
Cramer-Rao bounds. The process is IHP SG13G2, the core clock 133 MHz
(7.52 ns) at the slow corner, and the flow OpenROAD-flow-scripts with the
project's own hook scripts.

![Top level after placement](runs/localizer/placed.png)

The design is **not signed off**. Both levels are placed at full size, and
neither is routed yet.

## Targets and results

Each figure names the run that produced it and the commit of the sources.

| Target | Specification | Measured | Run, commit |
|---|---|---|---|
| Core clock, slow corner, tile | 7.52 ns (placed WNS >= -0.38 ns) | placed WNS -1.142 ns, TNS -198 ns, no clock tree | tile run 6; 6fd8715 |
| Core and fabric clocks, top | 7.52 ns and 10.0 ns (placed WNS >= -0.38 ns) | placed WNS +0.044 ns, TNS 0, tile by its placed views | top run 8; 6fd8715 |
| Accumulate loop setup slack | >= 0 ns | -0.046 ns at placement | tile run 6; 6fd8715 |
| Input accepted at two pixels per cycle | 0 stall cycles | 0 | `localizer` bench, test=workload; f11ef0d |
| Longest iteration | <= 400 cycles | 383 at the tile's ports, 386 in the records | `fit_tile` and `localizer` benches; f11ef0d |
| Spots dropped, sustained run | stated and reported | 0 of 48 | `localizer` bench, test=workload; f11ef0d |
| Tile size (synthesized logic cells) | 36,000 x 1.5 | 61,438 | tile run 6; 6fd8715 |
| Top size (own logic cells) | 30,000 x 1.5 | 32,836 | top run 7; b07e103 |
| Tile utilization | 58% | 52% over a 1,320 um core | tile run 6; 6fd8715 |
| Top utilization (plan's definition) | 52% | 36.5% | top run 7; b07e103 |
| Die | L of 6.73 mm2 bounding box (estimate) | 4.567 x 3.364 mm, 15.4 mm2 | top run 8; 6fd8715 |
| Channel between tiles | <= 30 um | 20 um by construction | top floorplan script |
| Static IR drop | tile 1.0%, top 1.9% | not run | |
| Mutants caught, all modules | 26 of 30 | tile 24; top 26 before the failing run below was added | `signoff --only mutants`; f11ef0d |
| Mutants caught, control logic | 14 of 20 | tile 19; top 16 | `signoff --only mutants`; f11ef0d |
| Every candidate fitted or counted | no silent loss | one of six lost at full rate after short lines | `localizer` bench, test=full_rate_errors |

The runs are listed in `runs/runs.rst`, with their records beside it.

## Status

Closed:
- Specification, interface, design review table, bit-exact reference model.
- Full RTL of both levels at LANES = 3, bit-exact with the model in both
  benches. The tile bench passes through `signoff run --only
  lock,design,bench`, and the top bench passes every run but one.
- Constraints by mode, the flow through placement at both levels on a
  floorplan computed from the data flow, and `signoff run --early` passing
  at both levels.

Open (the misses with figures are rows of `signoff/pending`):
- The tile is over three times the planned size (61,438 logic cells against
  18,000 planned and 54,000 allowed) and misses placed timing by 0.76 ns
  beyond the allowance, so the tile (1,320 um square) and the die
  (15.4 mm2 against 6.73 mm2 estimated) are far larger than the plan.
- The accumulate loop is 46 ps short at placement.
- Short lines, a line cut by a start of frame or an 8-pixel frame at the
  full rate with no idle cycle make the stream front overrun and lose a
  candidate without counting it (top bench run `full_rate_errors`, a listed
  miss). While that run fails, the top's mutant check cannot pass.
- The tile's mutant score is 24 of 30, below the bar of 26. The six
  survivors are analysed in the verification document.
- Clock trees, routing, GDS, hand-off views from a routed tile, and every
  sign-off check past placement.
- The scan shift simulation, flat timing across the hierarchy and the clock
  checks across levels are not written yet.

## Building and testing

The test command is

    make ci

which runs `scripts/ci.py`: the model tests, the four-state reset check in
Icarus, `signoff run --only lock,design,bench,mutants` at both levels, the
tile flow through placement, `signoff run --early` at both levels and the
floorplan check. It needs the installed tools `signoff`, OpenROAD with
OpenROAD-flow-scripts (`$FLOW_HOME`), Yosys with `read_slang`, Verilator,
Icarus Verilog, KLayout, the IHP SG13G2 kit (`$PDK_ROOT`) and Python 3 with
pytest. `.ci/run` installs pytest and calls `make ci`.

Other targets: `make model-test`, `make xcheck`, `make vectors` (regenerates
the bench vectors from the model), `make function`, and `make -C
flow/fit_tile place views` and `make -C flow/localizer place` for the
implementation, tile first. Build outputs go to `build/`.

## Contents

| Path | Contents |
|---|---|
| `doc/` | specification, interface, arithmetic, stream front, fitting tile, clocking, design review, verification |
| `model/` | bit-exact reference model |
| `rtl/` | SystemVerilog of both levels and the common wrappers |
| `tb/`, `tests/` | benches, vector generators and generated vectors |
| `constraints/` | SDC by level and mode |
| `flow/` | synthesis, floorplan, grid, scan and placement scripts per level |
| `signoff/` | sign-off configurations, locked limits and the pending list |
| `runs/` | run records and layout pictures |
