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

![Localizer top run 26r3, after its third repair round, frozen outline](runs/localizer/routed.png)

The design is **not signed off**. The outline was frozen at RTL freeze
(tile die at most 1,730,000 um2 and square, top bounding rectangle at most
13,720,000 um2) and both levels were rebuilt on it from an empty build
folder. The tile (run 14) passes every sign-off check but the mutant score
(23 of 30 against 26). The top (run 26r3, after three repair rounds on the
routed database) passes setup (+0.082 ns), hold (+0.051 ns), clocks and port
skew, DRC, LVS, antennas, IR drop, the bench, gate-level simulation,
coverage, mutants, crossings, equivalence and rtl pairing, the planted faults (8 of 8), and misses
the slew limit at 9 pins and the capacitance limit at 1 pin at the slow
corner. The slew misses are on nets from tile 2's result outputs that the
first repair round routed again in detours of 2.1 to 2.9 mm. Of the own checks, flat timing misses the test-mode reset path in
shift mode by 0.695 ns, two raw SRAMs lead their registers by more than
0.80 ns at the slow corner, and the top's utilization is 0.04 points below
its tolerance. RTL
freeze is declared at commit 9f566b6, with two later changes for a failing
test and a sign-off report (0c62ff3, 7d97bf1).

## Targets and results

Each figure names its run. Tile run 14 and top runs 23 to 26 were built
from the RTL of commit 7d97bf1; the flow of each is the commit that its
record names. "Top run 26" is the routed top before its repair rounds on the
routed database, and "top run 26r", "26r2" and "26r3" the database after
the first, second and third; sign-off judges the third.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Tile outline | square, at most 1,315.3 um a side, 1,730,000 um2 | 1,315.20 x 1,312.92 um, 1,726,752 um2 | tile run 14 sign-off (goal passes) |
| Tile pins | within 445 um of the west end of the north edge | 20.16 to 381.60 um | tile run 13, check_floorplan.py |
| Tile setup, signed off | slack >= 0 at 7.52 ns | +0.123 ns | tile run 14 sign-off |
| Tile hold, signed off | slack >= 0 | +0.104 ns | tile run 14 sign-off |
| Tile port skew | 0.3 ns | 0.166 ns, 0 of 339 port registers over | tile run 14 sign-off |
| Tile slew, capacitance, fanout, clocks | kit and SDC limits | met | tile run 14 sign-off |
| Tile placed timing | WNS >= -0.38 ns | +0.095 ns | tile run 14 |
| Tile DRC, LVS, antennas | clean | clean | tile run 14 sign-off |
| Tile IR drop | 1.0% | 0.0715% at 65.2 mW | tile run 14 sign-off |
| Tile utilization | 58% | 57.5% of the core after routing | tile run 14 sign-off |
| Tile rtl register pairing | pass | every register pairs | tile run 14 sign-off |
| Planted faults of the review findings | caught | tile 7 of 7, top 8 of 8 | tile run 14 sign-off; top run 26r3 sign-off |
| Top outline | at most 13,720,000 um2 | 4,550.88 x 3,012.66 um, 13,710,254 um2 | top run 20, check_floorplan.py |
| Top placed timing | WNS >= -0.38 ns | +0.112 ns | top run 26 |
| Top setup and hold at global route | slack >= 0 | +0.009 ns and +0.050 ns, overflow 13 | top run 26 |
| Top routing | no violation | 0 markers after both detailed routes and the three repair rounds' | top run 26r3 sign-off (routing passes) |
| Top setup and hold, signed off | slack >= 0 | +0.082 ns and +0.051 ns; after the second round +0.069 and +0.043 ns; after the first -0.309 ns (7 endpoints) and -0.158 ns (7); before the rounds -0.105 ns (2) and -0.003 ns (1) | top run 26r3 sign-off; top run 26r2 sign-off; top runs 26r and 26, sign-off's timing |
| Top slew, capacitance, clocks | kit and SDC limits | 9 slew pins and 1 capacitance pin over at the slow corner, none at typical and fast; port buffers met; clock slew met; port skew 0.389 ns at most, 0 of 60 port registers over | top run 26r3 sign-off |
| Top antennas | clean | clean | top run 26r3 sign-off |
| Top IR drop | 1.9% | 0.42% (VSS) and 0.66% (VDD) from the chip's feed points, at 397.8 mW | top run 26r3 sign-off |
| Top rtl pairing, equivalence, gate-level simulation | pass | pass | top run 26r3 sign-off |
| Top DRC | clean | clean | top run 26r3 sign-off |
| Top LVS | clean | clean | top run 26r3 sign-off |
| Clock levels | tiles at the top's mean within 0.25 ns, SRAMs 0.40 to 0.80 ns early (0.15 to 0.80 at fast) | tiles +0.022 to +0.156 ns from the top's mean at slow and -0.079 to -0.019 ns at fast; SRAM leads 0.489 to 0.857 ns at slow and 0.191 to 0.435 ns at fast, raw lines 4 and 7 at 0.821 and 0.857 ns over the band | top run 26r3, `flat_run.py clocks` |
| Flat timing across the tile boundary | slack >= 0 | boundary setup +1.527 ns (func) and -0.695 ns (shift, the test-mode reset path) at slow, boundary hold +0.037 ns at fast | top run 26r3 with tile run 14, `flat_run.py timing` |
| Top utilization (plan's definition) | 52% +/- 0.5 | 51.46% | top run 26r3, check_floorplan.py |
| Channel between tiles | <= 30 um | 20.0 um | top run 20, check_floorplan.py |
| Input accepted at two pixels per cycle | 0 stall cycles | 0 in 147,456 cycles at the rated load | `localizer` bench, test=workload |
| Longest iteration | <= 400 cycles | 383 at the tile's ports, 386 in the records | both benches |
| Rated load and spots dropped | stated and reported | 998 spots per frame at five iterations; 15 of 248 dropped with every slot full | `localizer` bench, test=workload |
| Coverage, lines and branches | 90% | tile 99.8% / 99.5%, top 98.7% / 98.1% | tile run 13 sign-off, top `--only coverage` |
| Mutants, all modules | 26 of 30 | tile 23 (one more proved equivalent), top passes | tile run 14 sign-off, top run 26r3 sign-off |
| Four-state check after reset | no unknown control output | passes at both levels | `scripts/xcheck.py` |

The runs are listed in `runs/runs.rst`, with their records beside it.

## Status

RTL freeze: the RTL of commit 9f566b6 is frozen. Commit 0c62ff3 changed
the tile's gate enables for the failing gate-level simulation at the top,
and commit 7d97bf1 the row buffer's pass masks for top run 17's worst
setup path. Later changes need a reason from a report, a review or a
failing test.

Open (each miss is a row of `signoff/pending`):
- Top electrical limits. Run 26 repairs to a 1.0 ns transition limit with
  20% margins in the flow, which took setup before the repair rounds from
  -0.770 to -0.105 ns and the slew and capacitance pins from 124 and 62 to
  11 and 3; after three repair rounds setup and hold pass. Left are 9 slew
  pins on seven nets from tile 2's result outputs to wire buffers 140 to
  205 um from the pins, which the first repair round routed again in
  detours of 2.1 to 2.9 mm, and raw line 1's SRAM data output at 65.29 fF
  against 64 fF.
- Clock levels: raw lines 4 and 7 lead their registers by 0.821 and 0.857
  ns at the slow corner, against at most 0.80 ns; the taps are chosen on
  the flow's estimate, which reads the raw lines' registers 0.15 to 0.2 ns
  early.
- Flat timing in shift mode: the test-mode reset path from `core_rst_n`
  through tile 0's reset bypass misses the 6.0 ns bound by 0.695 ns; the
  tile's functional-mode timing view does not show its 3.33 ns reset path
  to the top.
- Utilization: 51.46% at the top (52% +/- 0.5) and 57.5% in the tile (58%).
- The tile mutant score (23 of 30, one survivor proved equivalent).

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
