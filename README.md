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

![Localizer top run 20 after placement, frozen outline](runs/localizer/placed.png)

The design is **not signed off**. The outline was frozen at RTL freeze
(tile die at most 1,730,000 um2 and square, top bounding rectangle at most
13,720,000 um2) and both levels were rebuilt on it. Tile run 13 went to GDS
through two repair rounds and a full `signoff run`: every check passes but
setup, where a chain of 41 buffers that its first repair round made read
-5.391 ns, and the mutant score. Repaired again by rounds that remove their
own buffer chains (run 13r), it reads -0.186 ns of setup on 2 endpoints and
0.308 ns of port skew against 0.3 ns. Top run 20, on the redrawn floorplan, was
stopped in detailed routing with 7 Metal4 markers at the pins of T0 and T1,
so the top has no routed database or sign-off on the frozen outline. RTL
freeze is declared at commit 9f566b6, with two later changes for a failing
test and a sign-off report (0c62ff3, 7d97bf1).

## Targets and results

Each figure names its run. Tile run 13 and top run 20 were built from the
RTL of commit 7d97bf1 with the flow of commit 775575d and the fixes that
followed it, which the run records name. Figures of tile run 11 and top
runs 19e and 19f are on the outline before the freeze.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Tile outline | square, at most 1,315.3 um a side, 1,730,000 um2 | 1,315.20 x 1,312.92 um, 1,726,752 um2 | tile run 13 sign-off (goal passes) |
| Tile pins | within 445 um of the west end of the north edge | 20.16 to 381.60 um | tile run 13, check_floorplan.py |
| Tile setup, signed off | slack >= 0 at 7.52 ns | -0.186 ns, 2 of 11,148 endpoints (run 13: -5.391 ns through a 41-buffer repair chain; run 11: -0.058 ns) | tile run 13r sign-off (layout and timing checks) |
| Tile port skew | 0.3 ns | 0.308 ns at 4 of 340 port registers moved by the repair's legalization (run 13: met) | tile run 13r sign-off |
| Tile hold, signed off | slack >= 0 | +0.094 ns | tile run 13 sign-off |
| Tile slew, capacitance, fanout, clocks | kit and SDC limits | met | tile run 13 sign-off |
| Tile placed timing | WNS >= -0.38 ns | -0.094 ns | tile run 13 |
| Accumulate loop setup slack | >= 0 ns | +0.974 ns placed | tile run 13 |
| Tile DRC, LVS, antennas | clean | clean | tile run 13 sign-off |
| Tile IR drop | 1.0% | 0.075% at 65.6 mW | tile run 13 sign-off |
| Tile utilization | 58% | 57.7% of the core after routing | tile run 13 sign-off |
| Tile rtl register pairing | pass | every register pairs (run 11: 120 differ) | tile run 13 sign-off |
| Planted faults of the review findings | caught | tile 7 of 7, top 8 of 8 | tile run 13 sign-off; top `--only lock,design,bench,faults` on top run 19's database |
| Top outline | at most 13,720,000 um2 | 4,550.88 x 3,012.66 um, 13,710,254 um2 | top run 20, check_floorplan.py |
| Top placed timing | WNS >= -0.38 ns | -0.156 ns | top run 20 |
| Top setup and hold at global route | slack >= 0 | -0.207 ns and +0.020 ns, overflow 88 | top run 20 |
| Top routing | no violation | stopped: 7 markers after the first pass, 21 in the second | top run 20 |
| Top sign-off | SIGNOFF PASS | not run on the frozen outline (run 19f on the old one: setup -1.013 ns, hold -0.011 ns, 118 antenna nets, 3 NW.b1 DRC markers on 19e) | top runs 19e and 19f |
| Top utilization (plan's definition) | 52% | no final database; 52% is reached at 1,008,709 um2 of the top's cells | top run 20 |
| Clock levels | tiles at the top's mean within 0.25 ns, SRAMs 0.40 to 0.80 ns early | tiles 0.030 to 0.093 ns early, 14 of 18 SRAM pins 0.48 to 0.68 ns early, 4 at 0.26 to 0.39 ns (flow's estimate after the tree) | top run 20 |
| Channel between tiles | <= 30 um | 20.0 um | top run 20, check_floorplan.py |
| Input accepted at two pixels per cycle | 0 stall cycles | 0 in 147,456 cycles at the rated load | `localizer` bench, test=workload |
| Longest iteration | <= 400 cycles | 383 at the tile's ports, 386 in the records | both benches |
| Rated load and spots dropped | stated and reported | 998 spots per frame at five iterations; 15 of 248 dropped with every slot full | `localizer` bench, test=workload |
| Coverage, lines and branches | 90% | tile 99.8% / 99.5%, top 98.7% / 98.1% | tile run 13 sign-off, top `--only coverage` |
| Mutants, all modules | 26 of 30 | tile 23 (one more proved equivalent), top 27 | tile run 13 sign-off, top `--only mutants` |
| Four-state check after reset | no unknown control output | passes at both levels | `scripts/xcheck.py` |

The runs are listed in `runs/runs.rst`, with their records beside it.

## Status

RTL freeze: the RTL of commit 9f566b6 is frozen. Commit 0c62ff3 changed
the tile's gate enables for the failing gate-level simulation at the top,
and commit 7d97bf1 the row buffer's pass masks for top run 17's worst
setup path. Later changes need a reason from a report, a review or a
failing test.

Open (each miss is a row of `signoff/pending`):
- Tile setup (-0.186 ns on run 13r) and port skew (0.308 ns): the repair's
  legalization moves resized port registers out of their strip, and the
  extraction after each round reads 0.4 to 0.55 ns worse than its estimate.
- Top routing on the frozen outline: the Metal4 markers between
  neighbouring pin wires at the tile pins of T0 and T1 (MX), whose cause is
  not traced, and the flow's antenna rounds after detailed routing, each a
  full detailed route. Nothing after global routing has run on the frozen
  outline at the top, so its slack, electrical limits, clocks, antennas, DRC,
  rtl pairing, utilization, flat timing and clock levels are open.
- The tile mutant score (23 of 30, one survivor proved equivalent).
- Weakness: the port register strip leaves the tile's repair little room,
  so its legalization bound (30, then 90 um) is lifted in every round, and
  a resized port register moved 204 um in tile run 13.
- Weakness: the top's repair script (driver upsizing, marker nets routed
  again, bounded legalization) has not run since these changes.

## Building and testing

The test command is

    make ci

which runs `scripts/ci.py`: the model tests, the four-state reset check in
Icarus, `signoff run --only lock,design,bench,coverage,mutants` at both levels, the
tile flow through placement, the top's floorplan with its floorplan check
and faulted copies, `signoff run --early` at both levels and the tile's
floorplan check. It needs the installed tools `signoff`, OpenROAD with
OpenROAD-flow-scripts (`$FLOW_HOME`), Yosys with `read_slang`, Verilator,
Icarus Verilog, KLayout, the IHP SG13G2 kit (`$PDK_ROOT`) and Python 3 with
pytest. `.ci/run` installs pytest and calls `make ci`.

Other targets: `make model-test`, `make xcheck`, `make vectors` (regenerates
the bench vectors from the model), `make function`, `make place`, `make
views` (the tile through routing, its two timing repair rounds on the routed
database and its hand-off views), `make -j2 gds` (both levels, the top's
implementation beside the tile's repair), `make images` (the routed pictures), `make handoff` (the hand-off views of
both levels, with a checksum list, into `build/handoff/`), `make formal` (the
equivalence proof of a surviving tile mutant, and one that must fail) and
`make signoff`, which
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
