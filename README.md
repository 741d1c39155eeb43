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

![Fitting tile after routing, tile run 8](runs/fit_tile/fit_tile_routed.png)

The design is **not signed off**. The fitting tile is routed to GDS and has
been through a full `signoff run`, which failed on setup, slew and the RTL
comparison. The top level has its clock tree but does not route yet. RTL
freeze is declared at commit 9f566b6 (see Status).

## Targets and results

Each figure names the run that produced it and the commit of the sources.
Tile run 8 was built from commit 2257aab (RTL of 020d2b2); its sign-off ran
on the sources of db61b60, whose RTL differs from the run's by the rewrite
of 9f566b6, meant to be equivalent. The sign-off check `rtl` fails on that
run (see Open), so the equivalence is not proven.

| Target | Specification | Measured | Run, commit |
|---|---|---|---|
| Core clock, tile, signed-off setup | 7.52 ns, slack >= 0 | -1.938 ns (602 endpoints); -1.392 ns (437 endpoints) after the repair on the routed database | tile run 8; db61b60 |
| Core clock, tile, hold | slack >= 0 | met at every corner and mode | tile run 8 sign-off; db61b60 |
| Tile placed timing | WNS >= -0.38 ns | -0.505 ns (TNS -119 ns); -0.025 ns after the tree | tile run 8; 2257aab |
| Top placed timing | WNS >= -0.38 ns | -0.234 ns; -0.802 ns after the tree | top run 11; 2da12cf |
| Accumulate loop setup slack | >= 0 ns | +0.066 ns at placement | tile run 8; 2257aab |
| Input accepted at two pixels per cycle | 0 stall cycles | 0 | `localizer` bench, test=workload; eef2442 |
| Longest iteration | <= 400 cycles | 383 at the tile's ports, 386 in the records | `fit_tile` and `localizer` benches; eef2442 |
| Spots dropped, sustained run | stated and reported | 0 of 48 | `localizer` bench, test=workload; eef2442 |
| Every candidate fitted or counted | no silent loss | met in every bench run; rows an overrun leaves unjudged are lost uncounted, as the stream front states | `localizer` bench, test=full_rate_errors; d3195a5 |
| Tile size (synthesized logic cells) | 36,000 x 1.5 | 53,395 (passes) | tile run 8 sign-off, size; db61b60 |
| Top size (own logic cells) | 30,000 x 1.5 | 32,836 | top run 7; b07e103 |
| Tile utilization | 58% | 57% after routing (55.0% placed) | tile run 8; 2257aab |
| Top utilization (plan's definition) | 52% | 37.0% | top run 8; check_floorplan.py |
| Die | L of 6.73 mm2 bounding box (estimate) | 4.567 x 3.413 mm, 15.6 mm2 | top run 11 |
| Channel between tiles | <= 30 um | 20.0 um | top run 8; check_floorplan.py |
| Static IR drop, tile | 1.0% | 0.076% (0.91 mV) at 69.6 mW, fed over all its straps | tile run 8 sign-off; db61b60 |
| Static IR drop, top | 1.9% | not run | |
| DRC and LVS, tile | clean | DRC 0 violations, LVS clean | tile run 8 sign-off; db61b60 |
| Coverage, lines and branches | 90% | tile 99.3% / 98.7% (tile run 8 sign-off, db61b60); top 97.6% / 96.2% (eef2442) | `signoff`, coverage |
| Mutants caught, all modules | 26 of 30 | tile 22 (tile run 8 sign-off, db61b60); top 27 (eef2442) | `signoff`, mutants |
| Mutants caught, control logic | 14 of 20 | tile 18 (db61b60); top 18 (eef2442) | `signoff`, mutants |
| Four-state check after reset | no unknown control output | passes at both levels | `scripts/xcheck.py`; 9f566b6 |
| Scan shift through every chain | every chain | passes at both levels once the tie-cell short (fixed since) is removed | `scripts/scan_shift.py` on tile run 7 and top run 9 |

The runs are listed in `runs/runs.rst`, with their records beside it.

## Status

Closed:
- Specification, interface, design review table, bit-exact reference model.
- Full RTL of both levels at LANES = 3, bit-exact with the model in both
  benches, all of whose runs pass. Coverage passes at both levels and runs
  in CI.
- The tile's size is under the limit, and the tile is routed to GDS with no
  overflow, no routing or antenna violation, LVS clean, and the tile's
  sign-off checks of function, logic, grid, power, IR drop, clocks and
  constraints passing (tile run 8).
- Constraints by mode, flows through GDS at both levels with content-hashed
  stages, `make signoff`, and the project's own scripts: the floorplan
  check (both levels), the four-state check, the scan shift simulation,
  flat timing and clock levels across the hierarchy.

RTL freeze: the RTL of commit 9f566b6 is frozen. Later changes need a
reason from a report, a review or a failing test.

Open (the misses with figures are rows of `signoff/pending`):
- Tile setup at sign-off: -1.938 ns on tile run 8, -1.392 ns after the
  first repair on the routed database, because extraction finds long
  single-fanout wires behind weak cells on the lane operand selects that
  placement parasitics put short. The same wires give 41 slew misses. The
  repair on the routed database cannot buffer those nets with extracted
  parasitics (RSZ-0075), so it only resizes; buffering them needs another
  approach.
- The sign-off check `rtl` finds 393 registers whose next states differ from
  the RTL and 19 RTL registers removed by synthesis; not yet traced.
- The top level is not routed: its global route overflows at the east ends
  of the line SRAM pin channels in runs 9 to 11, whatever the channel width,
  because each pair funnels its whole buses to one mouth on Metal3 and
  Metal5. The SRAMs must be turned so that their pin edges face the row
  buffer logic. No top sign-off has run, so the top's timing, IR drop, DRC
  and LVS are unknown.
- The tile's mutant score is 22 of 30 on the frozen RTL, below the bar of
  26; the survivors are argued in the verification document.
- The tile misses the placed-timing allowance (-0.505 ns against -0.38 ns).
- The top's utilization (37% against 52%) and die (about 15 mm2 against the
  6.73 mm2 estimate) follow from the tile's size and the upper arm's stack.
- Flat timing and clock levels have only run on clock-tree databases with
  estimated parasitics. They show the tiles' registers clocked about 2 ns
  after the top's, and the SRAMs leading their registers by 0.05 to 0.72 ns
  rather than the 0.6 ns that the design review asks for.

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
