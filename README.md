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
been through a full `signoff run`. The tile's clock gate enables now reset
to 1 (commit 0c62ff3), which cured the top's gate-level simulation, and the
tile was rebuilt with that RTL (run 10). Tile run 10 passes every check run
so far but setup at the slow corner (-0.164 ns on 16 endpoints) and the
mutant score. The top level routes without violations; its repair on the
routed database (run 17e) met hold and cut the slew misses from 146 to 17,
and its setup misses stand at -2.617 ns in the row buffer's pass logic.
RTL freeze is declared at commit 9f566b6, with one later change (0c62ff3)
for a failing test.

## Targets and results

Each figure names its run. Tile runs 9 to 9g were built from the frozen RTL
of commit 9f566b6, tile run 10 from commit 0c62ff3. Top run 17 was built
from commit ece917d against the views of tile run 9f, and run 17e is its
repair on the routed database with the first version of
`flow/localizer/eco_timing.tcl` (commit 6cf8d75 holds the second). A
rebuild from this commit places the top against tile run 10's views.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Tile setup, signed off | slack >= 0 at 7.52 ns | -0.164 ns, 16 of 11,148 endpoints (run 9g: -0.002 ns on the frozen RTL) | tile run 10 sign-off |
| Tile hold, signed off | slack >= 0 | met | tile run 10 sign-off |
| Tile slew, capacitance, fanout | kit and SDC limits | met | tile run 10 sign-off |
| Tile placed timing | WNS >= -0.38 ns | -0.039 ns | tile run 10 |
| Accumulate loop setup slack | >= 0 ns | +0.921 ns placed (run 10), +0.789 ns routed with extracted parasitics (run 9f) | tile runs 10 and 9f |
| Tile DRC, LVS, antennas | clean | clean (run 9f); antennas clean (run 10) | tile run 9f and 10 sign-off |
| Tile IR drop | 1.0% | 0.127% at 71.8 mW, fed over its Metal5 pins | tile run 9e sign-off |
| Tile utilization | 58% | 57.4% after routing | tile run 9f |
| Top setup, signed off | slack >= 0 | -2.617 ns, 234 endpoints (run 17: -2.205 ns) | top run 17e sign-off |
| Top hold, signed off | slack >= 0 | +0.007 ns (run 17: -0.268 ns) | top run 17e sign-off |
| Top slew and capacitance | kit and SDC limits | 17 slew and 73 capacitance pins over (run 17: 146 and 109) | top run 17e sign-off |
| Top gate-level simulation, equivalence, rtl | pass | pass | top run 17e sign-off; equivalence and rtl on run 17 |
| Top routing | no violation | 0 markers, no global overflow | top runs 17 and 17e |
| Top IR drop | 1.9% | passes, fed at a chip TopMetal2 grid of 200 um per net (tile power from Liberty only, so an estimate) | top run 17e sign-off |
| Top DRC | clean | not run to the end on any top run | |
| Top utilization (plan's definition) | 52% | 35.6% placed | top run 14 |
| Die | L outline | 4.567 x 3.421 mm bounding box, 15.6 mm2 | top run 14 |
| Channel between tiles | <= 30 um | 20.0 um | top run 14, check_floorplan.py |
| Input accepted at two pixels per cycle | 0 stall cycles | 0 | `localizer` bench, test=workload |
| Longest iteration | <= 400 cycles | 383 at the tile's ports, 386 in the records | both benches |
| Spots dropped, sustained run | stated and reported | 0 of 48 | `localizer` bench, test=workload |
| Coverage, lines and branches | 90% | tile 99.3% / 98.7%, top 97.6% / 96.2% | sign-off, coverage |
| Mutants, all modules | 26 of 30 | tile 23, top passes | tile on commit 0c62ff3, top run 15 sign-off |
| Scan shift through every chain | every chain | passes at both levels | `scripts/scan_shift.py` on tile run 9f and top run 15 |
| Flat timing across levels | slack >= 0 | setup -2.205 ns (the top's own path), hold -0.336 ns into the tiles' scan inputs | `scripts/flat_run.py timing`, top run 17 with tile run 9f |
| Four-state check after reset | no unknown control output | passes at both levels | `scripts/xcheck.py` |

The runs are listed in `runs/runs.rst`, with their records beside it.

## Status

RTL freeze: the RTL of commit 9f566b6 is frozen. Commit 0c62ff3 changed
the tile's gate enables for the failing gate-level simulation at the top.
Later changes need a reason from a report, a review or a failing test.

Open (each miss is a row of `signoff/pending`):
- Top setup: the row buffer's pass-mask and pass-word paths cross the SRAM
  column (-2.617 ns on run 17e). The second version of the repair script
  (placement estimates under the extraction, long-wire buffering) read
  -0.158 ns before routing on run 17 in its first try.
- Top electrical limits, clock-pin slew at the line SRAM read registers
  (316 ps against 150 ps), four antenna nets after run 17e's reroute.
- Top DRC has never finished, and top LVS needs a tile sign-off with DRC
  and LVS on the same GDS.
- Tile setup (-0.164 ns on run 10) and the tile mutant score (23 of 30).
- Flat timing and clock levels across the hierarchy (routed figures in the
  pending rows); utilization is below the specification's at both levels
  because the tile's size and the upper arm's stack set the outline.
- Weakness: the benches check two handshake outputs at the first clock edge,
  before an edge-driven reset has acted, so RTL runs from a random start
  fail there (the sign-off's RTL bench starts from zeros).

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
