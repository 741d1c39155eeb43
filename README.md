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
| Core clock, slow corner | 7.52 ns | placed WNS tile -3.87 ns, top -0.12 ns (no clock tree) | tile placement run 5, top placement run 7; b07e103 |
| Accumulate loop setup slack | >= 0 ns | +0.205 ns at placement | tile placement run 5; b07e103 |
| Input accepted at two pixels per cycle | 0 stall cycles | 0 | `localizer` bench, test=workload; f389c67 |
| Longest iteration | <= 400 cycles | 383 at the tile's ports, 386 in the records | `fit_tile` and `localizer` benches; f389c67 |
| Spots dropped, sustained run | stated and reported | 0 of 48 | `localizer` bench, test=workload; f389c67 |
| Tile size (synthesized logic cells) | 36,000 x 1.5 | 62,518 | tile placement run 5; b07e103 |
| Top size (own logic cells) | 30,000 x 1.5 | 32,836 | top placement run 7; b07e103 |
| Tile utilization | 58% | 55.1% over a 1,320 um core | tile placement run 5; b07e103 |
| Top utilization (plan's definition) | 52% | 36.5% | top placement run 7; b07e103 |
| Channel between tiles | <= 30 um | 20 um by construction | top floorplan script |
| Static IR drop | tile 1.0%, top 1.9% | not run | |
| Mutants caught, all / control | 26 of 30 / 14 of 20 | tile 23 of 30, top 22 of 30 / control passes | `signoff --only mutants`; f389c67 |

## Status

Closed:
- Specification, interface, design review table, bit-exact reference model.
- Full RTL of both levels at LANES = 3, bit-exact with the model in both
  benches, which pass through `signoff run --only lock,design,bench`.
- Constraints by mode, the flow through placement at both levels on a
  floorplan computed from the data flow, and `signoff run --early` passing
  at both levels.

Open (each is a row of `signoff/pending`):
- The tile is three times the planned size and misses placed timing by
  3.9 ns, so the tile and therefore the die (15.2 mm2 against 6.73 mm2
  planned) are far larger than the plan.
- Mutant scores below the bar at both levels.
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
