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

![Localizer after routing, top run 19f](runs/localizer/routed.png)

The design is **not signed off**. Both levels are routed to GDS and have
been through a full `signoff run`. Tile run 11 passes every check but setup
at the slow corner (-0.058 ns on 3 endpoints), the `rtl` register pairing
and the mutant score; its DRC and LVS are clean. Top run 19 was rebuilt
with the two-stage pass masks of commit 7d97bf1 and signed off at -0.217 ns
before its repair on the routed database. The repaired run 19f, whose
clock buffers leave macro clock pins alone, nearly meets hold (-0.011 ns
on one endpoint) and recovery (-0.009 ns) and cuts the electrical misses
from 113 and 69 pins to 22 and 20, but reads -1.013 ns of setup on 8
endpoints behind a placement buffer that drives 493 fF, and breaks the
antenna rule on 118 rerouted nets. Run 19e, with a clock buffer on the
tiles' and a spot SRAM's clock net, had read -0.277 ns and -0.279 ns. RTL freeze is declared at
commit 9f566b6, with two later changes for a failing test and a sign-off
report (0c62ff3, 7d97bf1).

## Targets and results

Each figure names its run. Tile run 11 and top run 19 were built from
commit 7d97bf1 with the flow of the commits that follow it: the top is
implemented against the tile's routed views before repair (run 11's
`views_route`) and repaired and signed off against its hand-off views
(run 11, second repair round). Run 19e is run 19 repaired on its routed
database by `flow/localizer/eco_timing.tcl` (19f with the script of this
commit, 19e with the one before it).

| Target | Specification | Measured | Run |
|---|---|---|---|
| Tile setup, signed off | slack >= 0 at 7.52 ns | -0.058 ns, 3 of 11,148 endpoints (run 9g: -0.002 ns, run 10: -0.164 ns) | tile run 11 sign-off |
| Tile hold, signed off | slack >= 0 | +0.102 ns | tile run 11 sign-off |
| Tile slew, capacitance, fanout, clocks | kit and SDC limits | met | tile run 11 sign-off |
| Tile placed timing | WNS >= -0.38 ns | -0.039 ns | tile run 11 |
| Accumulate loop setup slack | >= 0 ns | +0.921 ns placed, +0.668 ns routed with extracted parasitics | tile run 11, `make -C flow/fit_tile loop-slack-routed` |
| Tile DRC, LVS, antennas | clean | clean | tile run 11 sign-off |
| Tile IR drop | 1.0% | 0.082% at 72.2 mW, fed over its Metal5 pins | tile run 11 sign-off |
| Tile utilization | 58% | 52.5% placed, 57.5% after routing | tile run 11 |
| Top setup, signed off | slack >= 0 | -1.013 ns, 8 of 16,075 endpoints (run 19 before repair: -0.217 ns, 26; run 19e: -0.277 ns, 6) | top run 19f sign-off |
| Top hold, signed off | slack >= 0 | -0.011 ns, 1 endpoint (run 19: -0.119 ns; run 19e: -0.279 ns at spot SRAM addresses) | top run 19f sign-off |
| Top recovery, shift mode | slack >= 0 | -0.009 ns, 16 endpoints (run 19e: -0.199 ns) | top run 19f sign-off |
| Top slew and capacitance | kit and SDC limits | 22 slew and 20 capacitance pins over at the slow corner (run 19: 113 and 69) | top run 19f sign-off |
| Top clock-pin slew | 150 ps | 314 ps at 5 pins (run 19: 232 ps at 7; run 19e: 201 ps at 3) | top run 19f sign-off |
| Top antennas | clean | 118 nets over (run 19: clean) | top run 19f sign-off |
| Top gate-level simulation, equivalence | pass | pass | top run 19f sign-off |
| Top rtl register pairing | pass | 535 of 7,410 registers' next states differ from the RTL, led by the result FIFO | top run 19f sign-off |
| Top routing | no violation | 0 markers, no global overflow | top runs 19, 19e and 19f |
| Top IR drop | 1.9% | 0.26% at 425 mW, fed at a chip TopMetal2 grid (tile power from its own run) | top run 19f sign-off |
| Top DRC | clean | 3 markers of NW.b1 (PWell width between NWell regions of different nets, 1.8 um) on run 19e, in 63 minutes; not run on 19f | top run 19e sign-off |
| Top LVS | clean | passes, the tile and SRAMs as black boxes (the tile's own LVS passes) | top runs 19e and 19f, tile run 11 sign-off |
| Top utilization (plan's definition) | 52% | 35.8% placed | top run 19 |
| Die | L outline | 4.567 x 3.421 mm bounding box, 15.6 mm2 | top run 19 |
| Channel between tiles | <= 30 um | 20.0 um | top run 19, check_floorplan.py |
| Input accepted at two pixels per cycle | 0 stall cycles | 0 | `localizer` bench, test=workload |
| Longest iteration | <= 400 cycles | 383 at the tile's ports, 386 in the records | both benches |
| Spots dropped, sustained run | stated and reported | 0 of 48 | `localizer` bench, test=workload |
| Coverage, lines and branches | 90% | tile 99.3% / 98.7%, top passes | tile run 11 and top run 19e sign-off (RTL) |
| Mutants, all modules | 26 of 30 | tile 23, top passes | tile run 11 and top run 19e sign-off |
| Scan shift through every chain | every chain | passes at both levels | `scripts/scan_shift.py` on tile run 11 and top run 19e |
| Flat timing across levels | slack >= 0 | setup -1.013 ns (the top's own path), boundary setup +0.207 ns, boundary hold +0.005 ns (run 19e: -0.095 ns) | `scripts/flat_run.py timing`, top run 19f with tile run 11 |
| Clock levels | tiles' insertion allowed for | tile registers 1.30 to 1.81 ns after the top's mean at the slow corner; SRAM clocks lead by 0.19 to 0.60 ns | `scripts/flat_run.py clocks`, top run 19e with tile run 11 |
| Four-state check after reset | no unknown control output | passes at both levels | `scripts/xcheck.py` |

The runs are listed in `runs/runs.rst`, with their records beside it.

## Status

RTL freeze: the RTL of commit 9f566b6 is frozen. Commit 0c62ff3 changed
the tile's gate enables for the failing gate-level simulation at the top,
and commit 7d97bf1 the row buffer's pass masks for top run 17's worst
setup path. Later changes need a reason from a report, a review or a
failing test.

Open (each miss is a row of `signoff/pending`):
- Top setup after the repair on the routed database (run 19f): the
  extractor's row pixels behind a placement buf_1 into 493 fF, which the
  repair left; one hold and 16 recovery endpoints within 0.011 ns. Runs
  19e and 19f, whose scripts differ only in the clock buffers, read
  -0.277 ns and -1.013 ns from the same extract line register.
- Top antennas after the repair: its antenna round after detailed routing
  stops with DRT-0352, and diodes before it stopped the tile's route with
  DRT-1231. Top electrical limits and clock-pin slew (see the table).
- Top DRC: run 19e's ended with 3 markers of NW.b1, not yet traced; 19f
  has no DRC run. Top LVS passes on runs 19e and 19f, with
  the tile a black box that its own sign-off checked (tile run 11).
- Tile setup (-0.058 ns on run 11), the `rtl` register pairing at both
  levels and the tile mutant score (23 of 30).
- Flat timing and clock levels across the hierarchy; utilization is below
  the specification's at both levels because the tile's size and the upper
  arm's stack set the outline.
- Weakness: the benches check two handshake outputs at the first clock edge,
  before an edge-driven reset has acted, so RTL runs from a random start
  fail there (the sign-off's RTL bench starts from zeros).
- Weakness: the repair scripts pad new cells by two sites, which moved one
  resized tile cell by 151 um (tile run 11, second round).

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
views` (the tile through routing, its two timing repair rounds on the routed
database and its hand-off views), `make -j2 gds` (both levels, the top's
implementation beside the tile's repair), `make images` (the routed pictures) and `make signoff`, which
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
