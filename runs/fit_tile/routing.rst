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
