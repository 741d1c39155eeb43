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

![Localizer top run 29r8, after its last repair round, frozen outline](runs/localizer/routed.png)

The design is **not signed off**. Release 1.0 is commit 223526f: a clean
checkout of it rebuilt both levels on the outline frozen at RTL freeze and
ran `make -j2 signoff` once (*Localizer release 1.0*). Since then the top's
RTL has changed for five failing tests. The stream front makes no pass over
the first four lines of a frame and holds the input after short lines, so
that the detector stays in step and every candidate of a legal frame is
fitted or counted. The pass of a line of three words or less releases it as
it starts, so that lines of L pixels at the full rate are never held, and a
write to a raw line that a running or waiting pass reads waits until that
pass has made its last read. The packer and the FIFO's core side are cleared
on a clock edge (*Stream front*, sections 1, 9.1 and 10; *Clocks, resets and
crossings*, section 4.1). Top run 28 laid out that RTL on the frozen
outline, and top run 28r8, its routed database after its repair rounds,
was signed off with tile run 14 as SIGNOFF OPEN (30 checks passed; open:
levels, only because the tile's sign-off is open on its mutant score).

The strict antenna check of run 28r8's GDS, which measures the top's wires
with the gates inside the tiles and SRAMs, found 18 gate shapes over the
ratio of 200 (up to 223.9). The flow now puts an antenna diode at every
macro input: in the tile beside each gate that a tile input drives, at the
top beside each SRAM input from the route stage, and in the last repair
round at each macro input whose net lost its diode or whose diode the
router joins too late (*Localizer integration notes*, section 3.3). Tile
run 15 is tile run 14 with those diodes, signed off OPEN on its mutant
score alone as before. Top run 29 is the top laid out again with them
(the RTL of run 28), and top run 29r8 its final database: the strict check
of its GDS passes, with no gate of the top, a tile or an SRAM over the
ratio. Its sign-off with tile run 15 ends **SIGNOFF FAIL** on one check,
`macros`: the tile's first repair round routed a diode's branch 0.48 um
from the tile's west edge, so the tile's sign-off abstract has an
obstruction 0.96 um wider than the one that the top was laid out with.
Every other check of the top passes (29 passed, DRC, LVS and the planted
faults among them), and the level check is open on the tile
(*Localizer top level, diodes at every macro input (runs 15 and 29)*,
section 5).

## Targets and results

Each figure names its run. Tile runs 14 and 15 were built from the RTL of
commit 7d97bf1 and top runs 28 and 29 from that of commit 312c4a8; runs 14
and 28 with the flow of commit 8b42945 (run 28's last round's antenna list
traced from run 28's own strict checks), and runs 15 and 29 with the flow
of commit 789f379, whose diodes are recorded in *Localizer top level,
diodes at every macro input (runs 15 and 29)*. The records of earlier runs name
their commits. "Top run 29" is
the routed top before its repair rounds on the routed database, "top run
29r" to "29r5" the database after the first to fifth, and "29r7" and "29r8"
the database after the last round (`flow/localizer/eco_final.tcl`) on run
29r5 and again on run 29r7 (the same names serve run 28). The fourth and
fifth are the targeted round of `flow/localizer/eco_targets.tcl`. The
top's sign-off judges run 29r8 against the tile's sign-off views of tile
run 15, which have setup and hold tables over the input slew. The figures
of run 29r8 come from its sign-off and from its own checks, each run alone
with the command that `make signoff` gives it; `make signoff` was not run
as one command on it. Where a row names run 28r8, it was not measured
again on run 29r8. Figures of the runs before run 28 are in their records.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Synthesized cells | estimates: tile about 18,000, top about 15,000 of its own, about 87,000 in all | by the sign-off size check, buffers and ties aside: tile 52,993, top 34,464 of its own, 246,436 in all with four tiles (2.9, 2.3 and 2.8 times the estimates); with buffers and ties 57,958, 44,346 and 276,178 | tile run 15 sign-off; top run 29r8 sign-off |
| Accumulate loop setup slack, routed | slack >= 0, reported on its own | +0.704 ns (+0.796 ns placed) | tile run 15, `make -C flow/fit_tile loop-slack loop-slack-routed` |
| Tile outline | square, at most 1,315.3 um a side, 1,730,000 um2 | 1,315.20 x 1,312.92 um, 1,726,752 um2 | tile run 15 sign-off (goal passes) |
| Tile pins | within 445 um of the west end of the north edge | 20.16 to 381.60 um | tile run 13, check_floorplan.py |
| Tile setup, signed off | slack >= 0 at 7.52 ns | +0.155 ns | tile run 15 sign-off |
| Tile hold, signed off | slack >= 0 | +0.104 ns | tile run 15 sign-off |
| Tile port skew | 0.3 ns | 0.162 ns, 0 of 339 port registers over | tile run 15 sign-off |
| Tile slew, capacitance, fanout, clocks | kit and SDC limits | met | tile run 15 sign-off |
| Tile placed timing | WNS >= -0.38 ns | +0.095 ns | tile run 14 |
| Tile DRC, LVS, antennas | clean | clean; the strict antenna check of its GDS passes too | tile run 15 sign-off; `antenna_strict.py` |
| Tile IR drop | 1.0% | 0.072% at 65.2 mW | tile run 15 sign-off |
| Tile utilization | 58% +/- 0.5 | 57.49% of the core after routing (open) | tile run 15 sign-off |
| Tile rtl register pairing | pass | every register pairs | tile run 14 sign-off |
| Planted faults of the review findings | caught | tile 7 of 7, top 8 of 8 | tile run 15 sign-off; top run 29r8 sign-off |
| Top outline | at most 13,720,000 um2 | 4,550.88 x 3,012.66 um, 13,710,254 um2 | top run 20, check_floorplan.py |
| Top placed timing | WNS >= -0.38 ns | +0.30 ns | top run 28, the flow after detailed placement |
| Top setup and hold at global route | slack >= 0 | -0.349 ns setup on the flow's estimate (the detector's box filter; +0.29 ns after the flow's extraction), hold repaired to +0.051 ns, overflow 31 | top run 28 |
| Top routing | no violation | 0 markers after the detailed route and every repair round's | top run 29r8 sign-off (routing passes) |
| Top setup and hold, signed off | slack >= 0 | +0.095 ns and +0.051 ns against the tile's sign-off views | top run 29r8 sign-off |
| Top slew, capacitance, clocks | kit and SDC limits | met: every pin within the kit's and the SRAMs' limits at every corner, port buffers, clock slew (137.1 ps) and port skew (0.470 ns at most) | top run 29r8 sign-off |
| Top antennas | clean | clean in sign-off, and with the kit's deck over the merged GDS and no credit for diodes that only a higher metal joins: 0 gate shapes over 200 on run 29r8 (18 on run 28r8, up to 223.9); tile clean the same way | top run 29r8 sign-off; top runs 29r8 and 28r8 and tile run 15, `antenna_strict.py` |
| Top IR drop | 1.9% | 0.77% (VDD; 0.76% VSS) from the chip's feed points, at 397.0 mW | top run 29r8 sign-off |
| Top rtl pairing, equivalence, gate-level simulation | pass | pass | top run 29r8 sign-off |
| Top DRC | clean | clean (0 markers) | top run 29r8 sign-off |
| Top LVS | clean | clean | top run 29r8 sign-off |
| Hardened blocks as laid out | the tile's abstract in the top's database equals the one handed off | **not met**: the obstructions on Metal1 to Metal5 differ (west edge at 1.295 um in the implementation views, 0.335 um in the sign-off views) | top run 29r8 sign-off (macros fails) |
| Clock levels | tiles at the top's mean within 0.25 ns, SRAMs 0.40 to 0.80 ns early (0.15 to 0.80 at fast) | met: tiles +0.110 to +0.204 ns from the top's mean at slow and -0.047 to -0.001 ns at fast; SRAM leads 0.464 to 0.725 ns at slow and 0.172 to 0.408 ns at fast | top run 29r8, `flat_run.py clocks` |
| Flat timing across the tile boundary | slack >= 0 | met: setup +0.095 ns (func) and +0.350 ns (shift) at slow, hold +0.051 ns at fast; boundary setup +1.786 ns (func) at slow, boundary hold +0.060 ns at fast | top run 29r8 with tile run 15, `flat_run.py timing` |
| Top utilization (plan's definition) | 52% +/- 0.5 | 52.2% | top run 29r8, check_floorplan.py |
| Tile views against flat timing at every tile pin | within 0.05 ns | met: hand-off views with the early views read with `-min`, 0 of 1,792 checks over at either corner (largest differences +0.043 ns at slow and -0.021 ns at fast), paths from or to a top port apart | top run 28r8 with tile run 14, `boundary_timing.py` on the hand-off |
| Channel between tiles | <= 30 um | 19.68 um | top run 29r8, check_floorplan.py on the final database |
| Input accepted at two pixels per cycle | 0 stall cycles | 0 in 147,456 cycles at the rated load, and 0 with lines of exactly L pixels at every L from 8 to 64 and at 256 and 1,024; after short lines the input is held for about the cycles they lacked, and after a fall of L to a third or less until the last pass of the frame before ends (5,040 cycles in `full_rate_errors`) | `localizer` bench, test=workload, test=full_lines and test=full_rate_errors |
| Longest iteration | <= 400 cycles | 383 at the tile's ports, 386 in the records | both benches |
| Rated load and spots dropped | stated and reported | 994 spots per frame at five iterations, from about 2,140 cycles a spot (*Single-molecule localizer*, section 1.1); 15 of 248 dropped with every slot full | `localizer` bench, test=workload; *Fitting tile*, section 4 |
| Coverage, lines and branches | 90% | tile 99.8% / 99.5%, top with the tiles' RTL 99.2% / 98.6% | tile run 15 sign-off; top run 29r8 sign-off |
| Mutants, all modules | 26 of 30 | tile 23 (one more proved equivalent), top 26 (18 of 20 in control logic) | tile run 15 sign-off, top run 29r8 sign-off |
| Four-state check after reset | no unknown control output | passes at both levels | `scripts/xcheck.py` |

The runs are listed in `runs/runs.rst`, with their records beside it.

## Status

RTL freeze: the RTL of commit 9f566b6 is frozen. Commit 0c62ff3 changed
the tile's gate enables for the failing gate-level simulation at the top,
and commit 7d97bf1 the row buffer's pass masks for top run 17's worst
setup path. Commits d701749 and f0423ec changed the top's stream front and
result path for the failing tests of `full_rate_errors` and `make
reset-skew`, and commits c521a01 and 312c4a8 its input hold for the failing
tests of `full_lines` and `full_rate_errors`. Later changes need a reason
from a report, a review or a failing test.

Open:
- The tile's abstract (rows of `signoff/pending` do not cover it): top run
  29r8's sign-off fails its macros check, since the tile's repair rounds
  grew the abstract's obstruction on Metal1 to Metal5 at the west edge
  from 1.295 to 0.335 um after the top was laid out against the
  implementation views. The mend, keeping the tile's repair routes out of
  the strips that the implementation abstract leaves open, and the tile's
  and top's sign-offs again, are not done.
- Tile utilization (row of `signoff/pending`): 57.49% on tile run 15,
  against 58% with a tolerance of 0.5 points. The outline was frozen on an
  earlier run's routed cell area, and the tile now routes in less; no cell
  is added only to raise the figure. The top meets its target on top run
  29r8 (52.2%).
- The tile mutant score (row of `signoff/pending`; 23 of 30, one survivor
  proved equivalent), which also leaves the top's level check open.

## Building and testing

The test command is

    make ci

which runs `scripts/ci.py`: the model tests, the four-state reset check in
Icarus, the reset skew check of the result path in Verilator
(`scripts/reset_skew.py`), `signoff run --only lock,design,bench,coverage,mutants` at both levels, the
tile flow through placement, the top's floorplan with its floorplan check
and faulted copies, `signoff run --early` at both levels and the tile's
floorplan check. It needs the installed tools `signoff`, OpenROAD with
OpenROAD-flow-scripts (`$FLOW_HOME`), Yosys with `read_slang`, Verilator,
Icarus Verilog, KLayout, the IHP SG13G2 kit (`$PDK_ROOT`) and Python 3 with
pytest. `.ci/run` installs pytest and calls `make ci`.

Other targets: `make model-test`, `make xcheck`, `make reset-skew`, `make vectors` (regenerates
the bench vectors from the model), `make function`, `make place`, `make
views` (the tile through routing, its two timing repair rounds on the routed
database and its hand-off views), `make -j2 gds` (both levels, the top's
implementation beside the tile's repair, then the top's five repair rounds and the last round twice), `make images` (the routed pictures), `make handoff` (the hand-off views of
both levels into `build/handoff/`, with a manifest of each file's checksum,
source run, commit and tool; `TILE_RUN` and `TOP_RUN` name the runs),
`make formal` (the
equivalence proof of a surviving tile mutant, the properties of the lanes'
clock gate and the solver's sequencer, and a changed copy of each that must
fail) and
`make signoff`, which
rebuilds both levels to GDS and runs `signoff run` at both levels and every
own check, three steps at a time (`SIGNOFF_JOBS`), the top's sign-off after
the tile's. From a clean checkout it takes hours; with the build folder in
place it took 1 hour 50 minutes. Its own checks include the strict antenna
check of both levels' GDS (`scripts/antenna_strict.py`), `make handoff`
and the comparison of the tile's views, with its early views for the hold
checks, with flat timing at every tile pin (`scripts/boundary_timing.py`). The top's sign-off reads the tile's
sign-off views (`make -C flow/fit_tile signoff-views`), whose setup and
hold arcs are tables over the input slew, written by
`flow/fit_tile/constraint_view.py`; the hand-off Liberty views are the
same. `scripts/derate_view.py` writes the earlier derated views for the
comparison only. Build outputs go to `build/`.

The two antenna rounds of top runs 26r6 and 26r7 (`flow/localizer/eco_antennas.tcl`,
`flow/localizer/eco_tile_antennas.tcl`, their target lists and
`scripts/antenna_joins.py`) named pins of that layout. They are kept in the
tree, outside the build and CI, and run at commit f28190f, where that
commit's targets `eco6` and `eco7` of `flow/localizer` gave them.

The sixth repair round (`make -C flow/localizer eco6`, with
`flow/localizer/eco_closing.tcl` sourced by `eco_targets.tcl`, commit
d506bee) gives top run 27r6, which is not adopted. It is outside `make gds` and CI. The last
round (`flow/localizer/eco_final.tcl`) runs on the fifth round's database
as `eco7` and on its own result as `eco8`, which `make gds` ends with. It
gives a diode to each macro input that has none near its pin, and a second
one to each SRAM input whose diode `scripts/antenna_joins.py
--all-macro-inputs` finds joined too late. Its list of standard-cell gates
that get a diode, `flow/localizer/antenna_final_targets.txt`, is written by
`scripts/antenna_targets.py` from the strict antenna check of top run 29r.
The lists of runs 27r5 and 28
(`flow/localizer/antenna_final_targets_27r5.txt`, and the list of runs 28
and 28r3, read at commit ae4893f) named cells of those layouts; the first
is kept outside the build, and the round read it at commit c73a796.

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
