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

![Localizer top run 26r7, after its fifth repair round and two antenna rounds, frozen outline](runs/localizer/routed.png)

The design is **not signed off**. Release 1.0 is commit 223526f: a clean
checkout of it rebuilt both levels on the outline frozen at RTL freeze and
ran `make -j2 signoff` once, and its databases equal tile run 14's and top
run 26r5's to the byte (*Localizer release 1.0*). Since then the top has
had two antenna rounds. Top run 26r6 puts a diode beside ten macro
inputs where the kit's antenna deck, run over the merged GDS without
diode credit from higher metals, had found gates at ratios of 201.6 to
227.5 against 200, and top run 26r7 puts one beside 15 tile inputs whose
diodes joined only on Metal5; the deck now finds none (*Localizer top
level on the frozen outline*, sections 12 and 13). The tile passes every
sign-off check but the mutant score (23 of 30 against 26), and its verdict
is SIGNOFF OPEN. The top passes every sign-off check, among them setup
(+0.082 ns), hold (+0.044 ns against the tile's sign-off views), the
electrical limits, DRC and LVS, and is open only on the level check, since
the tile is open. `--release` failed at both levels on those items on the
release databases, and was not run on top runs 26r6 and 26r7. Of the
own checks, flat timing, the clock levels, the scan shift, the strict
antenna check, the top's utilization (51.5015%) and the comparison of the
tile's hand-off views with flat timing at every tile pin pass; the tile's
utilization is 0.04 points under its tolerance (57.46%). The hand-off now
holds an early view of the tile at each corner, with the earliest
clock-to-output, for `read_liberty -min`. The top's sign-off reads one
view a corner, so its hold at the tile output `region_ready` is read
against the latest arrival and is up to 0.24 ns optimistic there; flat
timing covers that path and passes. The hand-off
views and integration notes are in `build/handoff/` (not committed) and
*Localizer integration notes*. RTL freeze is declared at commit 9f566b6,
with two later changes for a failing test and a sign-off report (0c62ff3,
7d97bf1).

## Targets and results

Each figure names its run. Tile run 14 and top runs 23 to 26 were built
from the RTL of commit 7d97bf1; the flow of each is the commit that its
record names. "Top run 26" is the routed top before its repair rounds on the
routed database, and "top run 26r" to "26r5" the database after the first
to fifth. The fourth and fifth are the targeted round of
`flow/localizer/eco_targets.tcl`. The release run rebuilt tile run 14 and
top run 26r5 from a clean checkout, and its sign-off and own checks gave
the same figures. "Top run 26r5v" is the same database signed off against
the tile's sign-off views, which have setup and hold tables over the input
slew. "Top run 26r6" is run 26r5 after the antenna round of
`flow/localizer/eco_antennas.tcl`, ten diodes and eight nets routed again.
"Top run 26r7" is run 26r6 after the second antenna round of
`flow/localizer/eco_tile_antennas.tcl`, 15 diodes at tile inputs and their
nets routed again with Metal5 kept off each pin and its diode, and
sign-off judges it against the tile's sign-off views.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Synthesized cells | estimates: tile about 18,000, top about 15,000 of its own, about 87,000 in all | tile 57,958, top 43,339 of its own, 275,171 in all with four tiles (3.2, 2.9 and 3.2 times the estimates), buffers and ties included; the sign-off size check, which leaves buffers and ties aside, passes at both levels | tile run 14 sign-off; top run 26r7 sign-off |
| Accumulate loop setup slack, routed | slack >= 0, reported on its own | +0.704 ns (+0.796 ns placed) | tile run 14, `scripts/loop_slack.tcl` in the release run (*Localizer release 1.0*) |
| Tile outline | square, at most 1,315.3 um a side, 1,730,000 um2 | 1,315.20 x 1,312.92 um, 1,726,752 um2 | tile run 14 sign-off (goal passes) |
| Tile pins | within 445 um of the west end of the north edge | 20.16 to 381.60 um | tile run 13, check_floorplan.py |
| Tile setup, signed off | slack >= 0 at 7.52 ns | +0.123 ns | tile run 14 sign-off |
| Tile hold, signed off | slack >= 0 | +0.104 ns | tile run 14 sign-off |
| Tile port skew | 0.3 ns | 0.166 ns, 0 of 339 port registers over | tile run 14 sign-off |
| Tile slew, capacitance, fanout, clocks | kit and SDC limits | met | tile run 14 sign-off |
| Tile placed timing | WNS >= -0.38 ns | +0.095 ns | tile run 14 |
| Tile DRC, LVS, antennas | clean | clean | tile run 14 sign-off |
| Tile IR drop | 1.0% | 0.0715% at 65.2 mW | tile run 14 sign-off |
| Tile utilization | 58% +/- 0.5 | 57.46% of the core after routing | tile run 14 sign-off |
| Tile rtl register pairing | pass | every register pairs | tile run 14 sign-off |
| Planted faults of the review findings | caught | tile 7 of 7, top 8 of 8 | tile run 14 sign-off; top run 26r7 sign-off |
| Top outline | at most 13,720,000 um2 | 4,550.88 x 3,012.66 um, 13,710,254 um2 | top run 20, check_floorplan.py |
| Top placed timing | WNS >= -0.38 ns | +0.112 ns | top run 26 |
| Top setup and hold at global route | slack >= 0 | +0.009 ns and +0.050 ns, overflow 13 | top run 26 |
| Top routing | no violation | 0 markers after both detailed routes and every repair round's | top run 26r7 sign-off (routing passes) |
| Top setup and hold, signed off | slack >= 0 | +0.082 ns and +0.044 ns against the tile's sign-off views; after the first antenna round +0.084 and +0.049 ns; before it +0.084 and +0.046 ns (+0.052 ns against the flow's views); after the third round +0.082 and +0.051 ns; before the rounds -0.105 ns (2 endpoints) and -0.003 ns (1) | top run 26r7 sign-off; top run 26r6 sign-off; top run 26r5v sign-off; top run 26r5 sign-off; top run 26r3 sign-off; top run 26, sign-off's timing |
| Top slew, capacitance, clocks | kit and SDC limits | met at every corner (9 slew and 1 capacitance pins over after the third round); port buffers, clock slew (122.8 ps) and port skew (0.387 ns at most) met | top run 26r7 sign-off |
| Top antennas | clean | clean in sign-off; with the kit's deck over the merged GDS and no credit for diodes that only a higher metal joins, no gate over 200 (before the antenna rounds 22 gate shapes at 201.6 to 227.5); tile clean | top run 26r7 sign-off; top runs 26r7, 26r6 and 26r5 and tile run 14, `antenna_strict.py` |
| Top IR drop | 1.9% | 0.41% (VSS) and 0.66% (VDD) from the chip's feed points, at 397.7 mW | top run 26r7 sign-off |
| Top rtl pairing, equivalence, gate-level simulation | pass | pass | top run 26r7 sign-off |
| Top DRC | clean | clean | top run 26r7 sign-off |
| Top LVS | clean | clean | top run 26r7 sign-off |
| Clock levels | tiles at the top's mean within 0.25 ns, SRAMs 0.40 to 0.80 ns early (0.15 to 0.80 at fast) | tiles +0.045 to +0.160 ns from the top's mean at slow and -0.070 to -0.014 ns at fast; SRAM leads 0.489 to 0.775 ns at slow and 0.191 to 0.393 ns at fast | top run 26r7, `flat_run.py clocks` |
| Flat timing across the tile boundary | slack >= 0 | boundary setup +1.964 ns (func) and +0.177 ns (shift, the test-mode reset path) at slow, boundary hold +0.044 ns at fast | top run 26r7 with tile run 14, `flat_run.py timing` |
| Top utilization (plan's definition) | 52% +/- 0.5 | 51.5015% (51.4996% before the second antenna round) | top run 26r7 (top run 26r6), check_floorplan.py |
| Tile views against flat timing at every tile pin | within 0.05 ns | hand-off views with the early views read with `-min`: 0 of 1,792 checks a corner over, at most +0.048 ns (slow) and -0.025 ns (fast), paths from or to a top port apart; without the early views 4 checks over at each corner, all hold at `region_ready` (up to +0.237 ns); the scalar views of release 1.0: 563 and 360 over | top run 26r7 with tile run 14, `boundary_timing.py` on the hand-off; top runs 26r7 and 26r6 before the early views; release run |
| Channel between tiles | <= 30 um | 19.68 um | top run 26r7, check_floorplan.py on the final database |
| Input accepted at two pixels per cycle | 0 stall cycles | 0 in 147,456 cycles at the rated load | `localizer` bench, test=workload |
| Longest iteration | <= 400 cycles | 383 at the tile's ports, 386 in the records | both benches |
| Rated load and spots dropped | stated and reported | 994 spots per frame at five iterations, from about 2,140 cycles a spot (*Single-molecule localizer*, section 1.1); 15 of 248 dropped with every slot full | `localizer` bench, test=workload; *Fitting tile*, section 4 |
| Coverage, lines and branches | 90% | tile 99.8% / 99.5%, top 98.7% / 98.1% | release run's sign-off of both levels |
| Mutants, all modules | 26 of 30 | tile 23 (one more proved equivalent), top passes | tile run 14 sign-off, top run 26r7 sign-off |
| Four-state check after reset | no unknown control output | passes at both levels | `scripts/xcheck.py` |

The runs are listed in `runs/runs.rst`, with their records beside it.

## Status

RTL freeze: the RTL of commit 9f566b6 is frozen. Commit 0c62ff3 changed
the tile's gate enables for the failing gate-level simulation at the top,
and commit 7d97bf1 the row buffer's pass masks for top run 17's worst
setup path. Later changes need a reason from a report, a review or a
failing test.

Open (each miss is a row of `signoff/pending`):
- Tile utilization: 57.46%, against 58% with a tolerance of 0.5 points. The
  outline was frozen on an earlier run's routed cell area, and the tile now
  routes in less; no cell is added only to raise the figure. The top meets
  its target on top run 26r7 (51.5015%).
- The tile mutant score (23 of 30, one survivor proved equivalent), which
  also leaves the top's level check open.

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
implementation beside the tile's repair, then the top's five repair rounds and its two antenna rounds), `make images` (the routed pictures), `make handoff` (the hand-off views of
both levels into `build/handoff/`, with a manifest of each file's checksum,
source run, commit and tool; `TILE_RUN` and `TOP_RUN` name the runs),
`make formal` (the
equivalence proof of a surviving tile mutant, the properties of the lanes'
clock gate and the solver's sequencer, and a changed copy of each that must
fail) and
`make signoff`, which
rebuilds both levels to GDS and runs `signoff run` at both levels and every
own check, and takes hours. Its own checks include the strict antenna
check of both levels' GDS (`scripts/antenna_strict.py`; the top's
antenna rounds end with `scripts/antenna_joins.py`, which checks in seconds
that each of their diodes joins the net before the pin reaches more wire
than it allows), `make handoff`
and the comparison of the tile's views, with its early views for the hold
checks, with flat timing at every tile pin (`scripts/boundary_timing.py`). The top's sign-off reads the tile's
sign-off views (`make -C flow/fit_tile signoff-views`), whose setup and
hold arcs are tables over the input slew, written by
`flow/fit_tile/constraint_view.py`; the hand-off Liberty views are the
same. `scripts/derate_view.py` writes the earlier derated views for the
comparison only. Build outputs go to `build/`.

The sign-off command `signoff` is a tool that the project needs: only its
SIGNOFF PASS counts as signed off.

## Contents

| Path | Contents |
|---|---|
| `doc/` | specification, interface, arithmetic, stream front, fitting tile, clocking, design review, verification, integration notes, release notes |
| `model/` | bit-exact reference model |
| `rtl/` | SystemVerilog of both levels and the common wrappers |
| `tb/`, `tests/` | benches, vector generators and generated vectors |
| `constraints/` | SDC by level and mode |
| `flow/` | synthesis, floorplan, grid, scan and placement scripts per level |
| `signoff/` | sign-off configurations, locked limits and the pending list |
| `runs/` | run records and layout pictures |
