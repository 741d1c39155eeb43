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

![Localizer after routing, top run 17](runs/localizer/routed.png)

The design is **not signed off**. Both levels are routed to GDS and have
been through a full `signoff run`. The fitting tile (run 9f) passes every
check but setup at the slow corner (-0.032 ns on one endpoint), the mutant
score and the `rtl` comparison. The top level routes without violations.
Its full sign-off (run 15) missed setup, hold, slew, capacitance and
gate-level simulation; run 17, rebuilt with repair on global-route
parasitics, halved the timing and electrical misses in a partial sign-off. RTL freeze is declared at commit 9f566b6.

## Targets and results

Each figure names its run. Tile runs 9 to 9f were built from the frozen RTL
with the flow of commit 6b77207 and the repair script of this commit; top
runs 14 and 15 with the floorplan of commits 0477b37 and cb27aae.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Tile setup, signed off | slack >= 0 at 7.52 ns | -0.032 ns, 1 of 11,148 endpoints (run 8: -1.938 ns) | tile run 9f sign-off |
| Tile hold, signed off | slack >= 0 | +0.100 ns | tile run 9f sign-off |
| Tile slew, capacitance, fanout | kit and SDC limits | met | tile run 9f sign-off |
| Tile placed timing | WNS >= -0.38 ns | -0.077 ns (run 8: -0.505 ns) | tile run 9 |
| Accumulate loop setup slack | >= 0 ns | +0.850 ns placed, +0.789 ns routed with extracted parasitics | tile runs 9 and 9f |
| Tile DRC, LVS, antennas | clean | clean | tile run 9f sign-off |
| Tile IR drop | 1.0% | 0.127% at 71.8 mW, fed over its Metal5 pins | tile run 9e sign-off |
| Tile utilization | 58% | 57.4% after routing | tile run 9f |
| Top setup, signed off | slack >= 0 | -2.205 ns, 210 endpoints (run 15: -3.728 ns) | top run 17 partial sign-off |
| Top hold, signed off | slack >= 0 | -0.268 ns, 20 endpoints (SRAM inputs) | top run 17 partial sign-off |
| Top routing | no violation | 0 markers, no global overflow | top runs 15 and 17 |
| Top IR drop | 1.9% | passes, fed at a chip TopMetal2 grid of 200 um per net (tile power from Liberty only, so an estimate) | top run 15 sign-off |
| Top utilization (plan's definition) | 52% | 35.6% placed | top run 14 |
| Die | L outline | 4.567 x 3.421 mm bounding box, 15.6 mm2 | top run 14 |
| Channel between tiles | <= 30 um | 20.0 um | top run 14, check_floorplan.py |
| Input accepted at two pixels per cycle | 0 stall cycles | 0 | `localizer` bench, test=workload |
| Longest iteration | <= 400 cycles | 383 at the tile's ports, 386 in the records | both benches |
| Spots dropped, sustained run | stated and reported | 0 of 48 | `localizer` bench, test=workload |
| Coverage, lines and branches | 90% | tile 99.3% / 98.7%, top 97.6% / 96.2% | sign-off, coverage |
| Mutants, all modules | 26 of 30 | tile 23, top passes | tile run 9f and top run 15 sign-off |
| Scan shift through every chain | every chain | passes at both levels | `scripts/scan_shift.py` on tile run 9f and top run 15 |
| Four-state check after reset | no unknown control output | passes at both levels | `scripts/xcheck.py` |

The runs are listed in `runs/runs.rst`, with their records beside it.

## Status

RTL freeze: the RTL of commit 9f566b6 is frozen. Later changes need a
reason from a report, a review or a failing test.

Open (each miss is a row of `signoff/pending`):
- Top timing and electrical limits: run 17 reads -2.205 ns setup, -0.268 ns
  hold, 146 slew and 109 capacitance misses. A repair on the routed top with
  sign-off's parasitics, as the tile has, is the next step. Run 17's DRC,
  LVS, IR drop, gate-level and equivalence checks have not run.
- Top gate-level simulation: every bench run fails on the top's synthesized
  and final netlists with wrong fit records; not yet traced.
- The `rtl` and `equiv` comparisons at both levels: synthesis merges the
  accumulator sums and the result FIFO storage into wide words, so register
  names do not pair, and the tile scan inputs are stitched after synthesis.
- Top LVS treats the tile as a black box until the tile is signed off.
- Tile setup (-0.032 ns) and the tile mutant score (23 of 30).
- Flat timing and clock levels across the hierarchy have only run on
  clock-tree databases; utilization is below the specification's at both
  levels because the tile's size and the upper arm's stack set the outline.

## Building and testing

The test command is

    make ci

which runs `scripts/ci.py`: the model tests, the four-state reset check in
Icarus, `signoff run --only lock,design,bench,coverage,mutants` at both levels, the
tile flow through placement, `signoff run --early` at both levels and the
floorplan check. It needs the installed tools `signoff`, OpenROAD with
OpenROAD-flow-scripts (`$FLOW_HOME`), Yosys with `read_slang`, Verilator,
Icarus Verilog, KLayout, the IHP SG13G2 kit (`$PDK_ROOT`) and Python 3 with
pytest. `.ci/run` installs pytest and calls `make ci`.

Other targets: `make model-test`, `make xcheck`, `make vectors` (regenerates
the bench vectors from the model), `make function`, `make place`, `make
views` (the tile through routing, its timing repair on the routed database
and its hand-off views), `make gds` (both levels) and `make signoff`, which
rebuilds both levels to GDS and runs `signoff run` at both levels and every
own check, and takes hours. Build outputs go to `build/`.

The sign-off command `signoff` is a tool that the project needs: only its
SIGNOFF PASS counts as signed off.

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
