.. ==========================================================================
.. routing.rst : clock tree, routing and sign-off runs of the tile
.. ==========================================================================

====================================
Fitting tile, first routed runs
====================================

1 Runs
======

Run 7 took the placed database of run 6 (the earlier RTL) through the clock
tree, global and detailed routing, fill and GDS, to prove the stages before
the RTL of run 8 was ready. Run 8 is the full flow on the RTL that meets the
size limit, from synthesis to the hand-off views, with ``make -C
flow/fit_tile views``. Both ran detailed routing on 8 threads and placement
on 4. Slacks are at the slow corner in mode ``func`` with 5% OCV and the
specification's uncertainty.

2 Run 7, clock tree
===================

The first tree gave a worst setup slack of -2.525 ns. The path was not a
data path but the test enable of a clock gate, fed from ``scan_en`` with the
top's 3.0 ns input budget counted from the mean clock arrival, while the
gate itself sits near the root:

.. code-block:: text

   Startpoint: scan_en (input port clocked by core_clk)
   Endpoint: u_solver_gate.u_cell (rising clock gating-check end-point clocked by core_clk)
      3.000    5.298 ^ input external delay
      1.288    9.665 ^ input5088/X (sg13g2_buf_1)
      0.226    9.891 ^ u_solver_gate.u_cell/SCE (sg13g2_slgcp_1)
                                    -2.525   slack (VIOLATED)

The flow leaves ``scan_en`` and ``test_mode`` free so that the shift paths
get hold repair. Both are static at the functional period and change only
between 50 ns shift cycles, so the flow SDC now gives them no setup budget
outside the tile. Sign-off holds them by case analysis in each mode, so its
constraints are unchanged.

With that fixed, repair after the tree over 10% of the failing endpoints
stayed at -1.050 ns for 700 passes while it kept inserting buffers, because
the worst paths of that RTL are too deep in logic. It was stopped and rerun
on the worst endpoint alone. Between the two setup passes 210 rebuffer cells
in single-fanout chains were removed.

.. table:: Run 7 after the clock tree

   ============================  ==========
   Figure                        Value
   ============================  ==========
   WNS before repair             -1.382 ns
   WNS after repair              -1.005 ns
   hold slack after repair       +0.050 ns
   hold buffers                  40
   ============================  ==========

3 Run 7, routing
================

Global routing ran with layer adjustments of 0.65, 0.50, 0.15 and 0.15 on
Metal2 to Metal5, set only before the global route so that the placer does
not read them. It finished with no overflow in 36 s:

.. code-block:: text

   Metal2          153640         95989           62.48%             0 /  0 /  0
   Metal3          269400        140119           52.01%             0 /  0 /  0
   Metal4          364670         95364           26.15%             0 /  0 /  0
   Metal5          432686         50173           11.60%             0 /  0 /  0

Detailed routing took 41 minutes on 8 threads. Its violations fell from
9,337 to 4,103, 3,835, 71 and then 0. Two rounds of antenna repair (7, then 1
violation) each rerouted the design, for 82 minutes in the routing stage.
The routed wire length is 2.79 m, and the core is at 60% with the repair
cells.

4 Run 7, sign-off
=================

``signoff run signoff/fit_tile.toml`` was run on run 7's GDS. The sources
had moved on by then (the RTL of run 8 and its benches), so the checks that
compare the layout with the RTL or simulate the netlist against the bench
could not pass, and their verdicts say nothing about the layout. Routing,
LVS, grid, antenna, placement, corners, parasitics, clocks, SDC, constraints
and exceptions passed. The layout findings that changed the flow are
listed below.

.. table:: Run 7 sign-off findings

   =========================  ===========================================  ==========================================
   Check                      Finding                                      Change for run 8
   =========================  ===========================================  ==========================================
   equiv                      70 registers differ, all fed by the last     The RTL tie cells left on the scan output
                              flop of a chain                              nets by the DFT pass are removed
   structure                  scan_out driven twice                        as above
   electrical (port buffers)  scan ports meet flops directly               Buffers placed at the scan ports
   electrical (slew)          41 pins over the slow limit, worst 3.84 ns   Slew repair after the tree
   slack (hold, fast)         -0.008 ns from result_ready                  Hold margin raised to 0.10 ns
   slack (setup, slow)        -1.977 ns in the lane multipliers            The RTL of run 8
   =========================  ===========================================  ==========================================

The equivalence failure was a real short. The DFT pass moves each
``scan_out`` port onto its chain's last flip-flop but leaves the RTL's tie
cell on a dangling net of the port's name, and the netlist writer then joins
that tie to the chain output. The scan shift simulation found the same
fault.

5 Run 8
=======

Run 8 is the RTL of 53,395 logic cells with the flow fixes above. The
placement read -0.505 ns (TNS -119 ns) with the accumulate loop at
+0.066 ns. After the tree, slew repair and the two setup passes gave
-0.025 ns, with 155 hold buffers and +0.099 ns of hold. Global routing had no
overflow (Metal2 at 60.9%), and detailed routing converged in 38 minutes
(9,180, 4,474, 4,178, 126, 3 and 0 violations), followed by one antenna
round of 12 violations.

The full ``signoff run`` on run 8 (49 minutes, 6 cores) passed 24 checks,
among them routing, antenna, DRC (0), LVS, grid, power, IR drop, gate-level
simulation, equivalence, structure, crossings, clocks, SDC and coverage.
Its figures are in ``runs/signoff.csv``.

.. table:: Run 8 sign-off figures

   ==============================  ==================
   Figure                          Value
   ==============================  ==================
   setup slack, func, slow         -1.938 ns
   setup slack, shift, slow        +0.779 ns
   hold slack, fast                +0.018 ns
   clock latency, slow             2.07 ns
   clock skew                      0.371 ns
   cell area                       961,558 um2 (57.1%)
   wire length                     2.76 m
   power on the workload           69.6 mW
   static IR drop                  0.076% (0.91 mV)
   DRC violations                  0
   ==============================  ==================

The setup miss was not in the flow's figures. Extraction found long
single-fanout wires behind weak cells on the lane operand selects, which
placement parasitics had put short:

.. code-block:: text

     1  117.9505    2.3243    1.5393    5.1501 ^ _088136_/Y (sg13g2_a221oi_1)
     1   62.1898    1.4298    1.8801    7.0303 v _088144_/Y (sg13g2_nand4_1)
                                       -1.9383   slack (VIOLATED)

The same wires give the 41 slew misses (3.67 ns against 2.51 ns). The
``rtl`` check found 393 registers whose next states differ from the RTL and
19 RTL registers without a partner, which synthesis removed; this is not
traced yet. The mutant draw on the frozen RTL caught 22 of 30.

6 Run 8, repair on the routed database
======================================

``flow/fit_tile/eco_timing.tcl`` reads run 8's routed database with
sign-off's extracted parasitics at the slow and fast corners, repairs slew,
setup and hold, legalizes, removes the wires of the 2,281 nets whose pins
were added, moved or resized, and routes them again. Its own reading before
the repair equalled sign-off's (-1.938 ns). Resizing alone took the worst
slack to -0.960 ns with 41 endpoints left, because the resizer could not
buffer the long nets (``RSZ-0075 makeBufferedNet failed``). The reroute
converged in four passes and one antenna round. The flow finished the
result as the variant ``base_eco``, which the tile's sign-off configuration
now judges.

7 Run 9
=======

Run 9 rebuilt the tile from the frozen RTL of commit 9f566b6 with two
changes to the flow, both aimed at run 8's setup miss. Global placement is
timing driven, and the flow repairs slew, fanout and setup with
global-route parasitics before detailed routing, which run 8 skipped. The
repair at global route took the worst slack from the tree's +0.001 ns to
-0.049 ns, with 54 buffers and 92 resized cells:

.. code-block:: text

   [INFO RSZ-0094] Found 357 endpoints with setup violations.
       final |       2 |      92 |       54 |      0 |    65 |    +0.1% |   -0.049 |       -5.4 |
   [INFO GRT-0096] Final congestion report:
   Total          1220396        354804           29.07%             0 /  0 /  0

Detailed routing converged to no violation in 36 minutes on 8 threads. On
sign-off's extracted parasitics the routed tile read -0.302 ns before its
repair on the routed database (run 8: -1.938 ns). That repair resized 14
cells, added 7 fanout buffers and 73 hold buffers and rerouted 394 nets.
The first version of the repair script stopped in ``remove_buffer_chains``
with ``GRT-0703`` (no segment connects to the pin), because it removed
buffers from routed nets; the chain removal was taken out of it.

Sign-off of the repaired tile (run 9e, ``signoff run signoff/fit_tile.toml
-j 6 --record``, 50 minutes) passed 24 checks and left four open:

.. table:: Sign-off of tile runs 8 and 9e

   ==============================  ====================  ====================
   Figure                          Run 8                 Run 9e
   ==============================  ====================  ====================
   setup slack, func, slow         -1.938 ns (602)       -0.031 ns (3)
   setup slack, shift, slow        +0.779 ns             +2.901 ns
   hold slack, fast                +0.018 ns             +0.100 ns
   slew misses                     41 pins               41 pins
   clock latency, slow             2.07 ns               2.08 ns
   clock skew                      0.371 ns              0.335 ns
   cell area                       961,558 um2 (57.1%)   967,075 um2 (57.4%)
   wire length                     2.76 m                2.61 m
   power on the workload           69.6 mW               71.8 mW
   static IR drop                  0.076%                0.127%
   DRC violations, LVS             0, clean              0, clean
   ==============================  ====================  ====================

The repair had read +0.051 ns before the 394 nets were routed again, so the
reroute cost about 0.08 ns on three paths from the solver's operand selects
into lane 0's multiplier:

.. code-block:: text

   fail setup/func/slow_1p08V_125C: -0.030729 ns (at least 0),
   u_solver.select_b[116]$_DFF_PN0_/Q to u_lanes.g_multiplier[0].u_multiplier.partial[28]$_DFF_P_/D;
   3 of 11148 endpoints miss, by 0.03

The 41 slew misses are the loads of one net, a ``sg13g2_nand3_1`` driving
40 gates with 3.36 ns of slew. Its inputs come from a ``sg13g2_tielo`` and
the accumulator's top sum bit. Synthesis maps each module on its own and
flattens after ABC, so a constant that crosses a module boundary is never
folded, and the timer, which propagates the tie cell's constant, sees no
path through the net. The flow's ``repair_design`` therefore leaves it
alone at every stage, while sign-off holds its slew to the limit.

The ``rtl`` check still finds 393 registers whose next states differ from
the RTL. In the final netlist the accumulator's sum registers are named
``sum_reg[0..3][0..159]``, while the RTL declares twenty 40-bit words
(``sum_reg[0..19][0..39]``), so the check pairs the wrong registers and 126
of them have no partner. The cause is read from the names only: synthesis
has merged the array's write ports into 160-bit words. The ``equiv`` check
(final netlist against the synthesized one) and the gate-level simulation
of the bench both pass.

8 Run 9f, second repair on the routed database
==============================================

The repair script then buffers every net still over the slew limit after
``repair_design`` (one buffer per net, for all its loads), and repairs setup
with a margin of 0.15 ns. It took run 9's routed database to +0.126 ns on
sign-off's parasitics, added one buffer on the constant net and rerouted 465
nets. Sign-off of the result (run 9f, 61 minutes) passed the electrical
check (no slew miss), DRC, LVS, IR drop and gate-level simulation, and read
-0.032 ns on one endpoint of the same solver-to-multiplier paths. Its
verdict was FAIL only because the pending row of the slew misses was still
listed. The accumulate loop reads +0.789 ns on this database with its
extracted parasitics (``make -C flow/fit_tile loop-slack-routed``).

9 Run 9g, a second round on the repaired database
=================================================

A second round of the same script on run 9f's database, with sign-off's
parasitics of that database, read -0.032 ns before the repair, resized five
cells, reported +0.150 ns and rerouted 67 nets. Sign-off's timing checks on
the result (``--only parasitics,slack,electrical,clocks``) then read:

.. code-block:: text

   fail setup/func/slow_1p08V_125C: -0.002229 ns (at least 0),
   u_solver.select_b[115]$_DFF_PN0_/Q to u_lanes.g_multiplier[0].u_multiplier.partial[18]$_DFF_P_/D;
   1 of 11148 endpoints miss, by 0.002229 ns in all

Electrical and clock checks passed. The log of both rounds shows the cause
of the gap between the repair's figure and sign-off's:

.. code-block:: text

   [WARNING EST-0027] no estimated parasitics. Using wire load models.

With only the extracted parasitics loaded, a net whose driver is resized
loses its parasitics and is timed with no wire, so the repair stops short.
The script now estimates every net from the global route first and reads
the extraction over it, so that changed nets are estimated again from
their incremental routes. Run 10 is the first to use it.

10 Run 10, gate enables reset to 1
==================================

Run 10 rebuilt the tile from commit 0c62ff3, whose gate enables reset to 1
(see *Localizer top level, first routing*, section 9), with the flow of this
commit. It placed at -0.039 ns with the accumulate loop at +0.921 ns, read
+0.003 ns and +0.099 ns after the tree, and routed to no marker in 46
minutes. Sign-off's parasitics of the routed database read -0.431 ns before
the first repair round, which then used global-route estimates under the
extraction (the committed script uses placement estimates). The second
round stopped in setup repair:

.. code-block:: text

   [ERROR RSZ-0074] Failed to build tree from global routes for pin '_086129_/Y'
   and net '_032387_' at grid (1047600, 1134000): found route to 1 pins, expected 5

The first round's database carries global routes of the nets it rerouted
that no longer reach every pin, and rebuffering builds its trees from them.
The views therefore still come from the first round. Sign-off of that
round (``build/signoff/fit_tile_run10``, without ``--record``) read:

.. code-block:: text

   fail setup/func/slow_1p08V_125C: -0.16353 ns (at least 0),
   u_solver.select_b[100]$_DFF_PN0_/Q to u_lanes.g_multiplier[0].u_multiplier.partial[18]$_DFF_P_/D;
   16 of 11148 endpoints miss, by 0.8381 ns in all

Hold, electrical, clocks, antennas, LVS, IR drop, gate-level simulation and
equivalence passed. Its DRC and mutant checks had not ended when the build
machine was replaced, which removed the build folder, so they have no
result. The ``rtl`` check still finds 119 registers that do not
pair. The worst paths are those of run 9, from the solver's operand selects
into lane 0's multiplier.

11 Run 11, rebuilt with two repair rounds
=========================================

Run 11 rebuilt the tile from the committed RTL and flow after the build
machine had been replaced; it repeats run 10 exactly up to the routed
database (placed -0.039 ns, accumulate loop +0.921 ns), whose detailed
route took 22 minutes on 8 threads to no marker. Sign-off's parasitics of
it read -0.431 ns, as in run 10.

The first repair round stopped three times in detailed routing:

.. code-block:: text

   [ERROR DRT-1231] Pin u_frontend.first_stage\[7\]$_DFF_PN0_/SCD does not have access point
   [ERROR DRT-1231] Pin u_solver.accepted_width\[3\]$_DFFE_PP_/SCD does not have access point
   [ERROR DRT-1231] Pin u_solver.select_a\[96\]$_DFF_PN0_/SCD does not have access point

A second detailed route in the same session, with every signal wire
removed, stayed at 3,718 markers for 64 passes, and the script wrote that
database out. Locking the unchanged cells and padding the new ones by two
sites did not remove the stop. Leaving out the antenna repair on the
global route did: the incremental route then converged to no marker in
four passes, and antennas are repaired after it, in rounds. The script
now also stops the stage whenever a route leaves markers.

The second round read -0.146 ns from the first round's parasitics, and its
setup repair reached +0.080 ns before it stopped in the second
``repair_design`` with the ``RSZ-0074`` of run 10 on the same net
(``_032387_``). That message is now caught, keeping the repair made. The
hand-off views come from the second round (``base_eco2``); its abstract is
the same as that of the routed database before repair.

Sign-off of the second round (``build/signoff/fit_tile``, with
``--record``) read:

.. code-block:: text

   fail setup/func/slow_1p08V_125C: -0.057892 ns (at least 0),
   u_solver.select_b[103]$_DFF_PN0_/Q to u_lanes.g_multiplier[0].u_multiplier.partial[18]$_DFF_P_/D;
   3 of 11148 endpoints miss, by 0.1087 ns in all

The path is that of runs 9 and 10: the operand select's multiplexer
(``a221oi_1`` cells at 0.81 ns and 0.67 ns of slew) into lane 0's
multiplier. The repair reported ``RSZ-0075 makeBufferedNet failed`` at one
of its drivers (``_075067_``), and the padding moved one of the second
round's eleven resized cells by 151 um in legalization; neither was traced
further. Hold, electrical limits, clocks, antennas,
LVS, IR drop, gate-level simulation, equivalence and coverage passed; the
``rtl`` check finds 120 registers that do not pair, and the mutant check
catches 23 of 30, as before.
