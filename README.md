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

![Localizer top run 25r2, after its second repair round, frozen outline](runs/localizer/routed.png)

The design is **not signed off**. The outline was frozen at RTL freeze
(tile die at most 1,730,000 um2 and square, top bounding rectangle at most
13,720,000 um2) and both levels were rebuilt on it from an empty build
folder. The tile (run 14) passes every sign-off check but the mutant score
(23 of 30 against 26). The top (run 25r2, after its two repair rounds
on the routed database) passes DRC, LVS, antennas, hold, IR drop, the bench,
gate-level simulation, coverage, mutants, crossings, equivalence and rtl
pairing, and misses setup by 0.115 ns at one endpoint, the slew and
capacitance limits at 29 and 6 pins, port buffers at four scan inputs and
port skew at one register. The setup and electrical misses come from the
row buffer's pass-mask select nets and the `raw_data` fanout, which must
reach gates and SRAM pins in several raw line channels across the SRAM
column. RTL
freeze is declared at commit 9f566b6, with two later changes for a failing
test and a sign-off report (0c62ff3, 7d97bf1).

## Targets and results

Each figure names its run. Tile run 14 and top runs 23 to 25 were built
from the RTL of commit 7d97bf1; the flow of each is the commit that its
record names. "Top run 25" is the routed top before its repair rounds on the
routed database, "top run 25r" the database after the first and "top run
25r2" the database after the second, which sign-off judges.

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
| Planted faults of the review findings | caught | tile 7 of 7, top 8 of 8 | tile run 14 sign-off; top run 25r2 sign-off |
| Top outline | at most 13,720,000 um2 | 4,550.88 x 3,012.66 um, 13,710,254 um2 | top run 20, check_floorplan.py |
| Top placed timing | WNS >= -0.38 ns | +0.113 ns | top run 25 |
| Top setup and hold at global route | slack >= 0 | -0.191 ns (1 endpoint) and +0.050 ns, overflow 11 | top run 25 |
| Top routing | no violation | 0 markers after both detailed routes and both repair rounds' | top run 25r2 sign-off (routing passes) |
| Top setup and hold, signed off | slack >= 0 | -0.115 ns (1 of 16,072 endpoints), hold met; after the first round -0.401 ns (4) and -0.094 ns (4); before the rounds -0.770 ns (32) and -0.017 ns (2) | top run 25r2 sign-off; top run 25r sign-off; top run 25, sign-off's timing |
| Top slew, capacitance, clocks | kit and SDC limits | 29 slew and 6 capacitance pins over at the slow corner; port buffers missing at 4 scan inputs; clock slew met; port skew 0.522 ns at 1 of 60 port registers | top run 25r2 sign-off |
| Top antennas | clean | clean | top run 25r2 sign-off |
| Top IR drop | 1.9% | 0.32% (VSS) and 0.93% (VDD) from the chip's feed points, at 396.8 mW | top run 25r2 sign-off |
| Top rtl pairing, equivalence, gate-level simulation | pass | pass | top run 25r2 sign-off |
| Top DRC | clean | clean (run 24: 4 markers of NW.b1 beside SRAM pin edges) | top run 25r2 sign-off |
| Top LVS | clean | clean | top run 25r2 sign-off |
| Clock levels | tiles at the top's mean within 0.25 ns, SRAMs 0.40 to 0.80 ns early (0.15 to 0.80 at fast) | tiles +0.061 to +0.195 ns from the top's mean at slow and -0.070 to -0.007 ns at fast; SRAM leads 0.402 to 0.776 ns at slow and 0.145 to 0.407 ns at fast, spot SRAM 3's port A 0.005 ns under the floor | top run 25r2, `flat_run.py clocks` |
| Flat timing across the tile boundary | slack >= 0 | boundary setup +1.170 ns (func) and -1.197 ns (shift, the test-mode reset path) at slow, boundary hold +0.031 ns at fast | top run 25r2 with tile run 14, `flat_run.py timing` |
| Top utilization (plan's definition) | 52% | 50.7% | top run 25r2, check_floorplan.py |
| Channel between tiles | <= 30 um | 20.0 um | top run 20, check_floorplan.py |
| Input accepted at two pixels per cycle | 0 stall cycles | 0 in 147,456 cycles at the rated load | `localizer` bench, test=workload |
| Longest iteration | <= 400 cycles | 383 at the tile's ports, 386 in the records | both benches |
| Rated load and spots dropped | stated and reported | 998 spots per frame at five iterations; 15 of 248 dropped with every slot full | `localizer` bench, test=workload |
| Coverage, lines and branches | 90% | tile 99.8% / 99.5%, top 98.7% / 98.1% | tile run 13 sign-off, top `--only coverage` |
| Mutants, all modules | 26 of 30 | tile 23 (one more proved equivalent), top passes | tile run 14 sign-off, top run 25r2 sign-off |
| Four-state check after reset | no unknown control output | passes at both levels | `scripts/xcheck.py` |

The runs are listed in `runs/runs.rst`, with their records beside it.

## Status

RTL freeze: the RTL of commit 9f566b6 is frozen. Commit 0c62ff3 changed
the tile's gate enables for the failing gate-level simulation at the top,
and commit 7d97bf1 the row buffer's pass masks for top run 17's worst
setup path. Later changes need a reason from a report, a review or a
failing test.

Open (each miss is a row of `signoff/pending`):
- Top setup and electrical limits. Run 25 keeps the middle of each raw
  line channel free of cells, which took the row buffer's pass-mask logic
  out of the channels, the global route's overflow from 63 to 11 and setup
  before repair from -1.71 to -0.770 ns; two repair rounds on the routed
  database took it to -0.115 ns at one endpoint and cleared hold. What is
  left runs through the pass masks' select nets, whose placement buffers
  still drive gates in two channels (a `buf_2` into 467 fF), and the
  `raw_data` fanout's slews at the raw SRAMs' data inputs.
- Port buffers: the scan chains were stitched to four scan input ports
  beside their input buffers. The stitching is fixed in the flow
  (commit 7153b42) and takes effect from the next placement.
- Port skew 0.522 ns at one port register, against 0.5 ns.
- Clock levels: spot SRAM 3's port A leads its registers by 0.145 ns at
  the fast corner, 0.005 ns under the floor; every other level passes.
- Flat timing in shift mode: the test-mode reset path from `core_rst_n`
  through tile 0's reset bypass misses the 6.0 ns bound by 1.197 ns; the
  tile's functional-mode timing view does not show its 4.19 ns reset tree
  to the top.
- Utilization: 50.7% at the top and 57.5% in the tile, against 52% and 58%.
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
