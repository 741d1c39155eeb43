.. ==========================================================================
.. placement.rst : first placements of the fitting tile
.. ==========================================================================

====================================
Fitting tile, first placements
====================================

1 Runs
======

The full tile RTL (LANES = 3) was taken through synthesis, floorplan, power
grid, scan insertion and placement with ``make -C flow/fit_tile place`` on 4
threads. The runs are listed in the table of runs. No clock tree, timing
repair after the tree or routing has been run, so every slack here is taken
with ideal clocks and placement parasitics at the slow corner (1.08 V,
125 C) in mode ``func``, with 5% OCV and 0.22 ns setup uncertainty. The
picture ``fit_tile_place.png`` shows run 5, with the signal pins along the
north edge.

2 Synthesis by module
=====================

The first flat synthesis left the 40-bit running sums far from the period.
The loop path of the flat runs held over 50 cells, a long alternation of
``a21oi`` and ``o21ai`` stages, and in run 1 a ``nand3`` in it drove a
1.17 ns slew:

.. code-block:: text

   Startpoint: u_accumulator.sum_reg[3][120]$_DFFE_PP_
   Endpoint: u_accumulator.sum_reg[3][131]$_DFFE_PP_
     4    0.085    1.168    1.025    5.708 v _189713_/Y (sg13g2_nand3_1)
   FIGURE loop_setup_slack_ns -5.189

The same ``accumulator`` module mapped alone by the same ABC script closed
its loop in 3.7 ns without wires, so the flat mapping was the cause. The
synthesis script now keeps every module through ABC and flattens the
netlist afterwards. The figures of the synthesized netlist before placement
are compared below. The two netlists differ only in the exponential table's
RTL, and their ``accumulator`` is the same.

.. table:: Flat and module-wise mapping

   ===================================  ============  ============
   Figure                               Flat          By module
   ===================================  ============  ============
   cell area, ABC buffers included      1.387 mm2     0.819 mm2
   sum loop arrival, no wires           11.92 ns      4.06 ns
   ===================================  ============  ============

Mapped by module, the whole netlist missed the period by only 0.12 ns
without wires. Runs 2 to 5 also repair the worst path once after resizing
(``repair_timing -repair_tns 0``), which takes five to six minutes. Before
that repair, unbuffered high-fanout selects dominated the report.

3 Outline
=========

The core is sized from the synthesized area at the specification's 58%
utilization, with a 10 um margin on every side. The figures are those of
run 4's synthesis.

.. table:: Outline derivation

   ==================================================  ======================
   Step                                                Value
   ==================================================  ======================
   synthesized logic, ABC buffers and ties removed     0.779 mm2
   scan flops (5,040 at 14.5 um2 over a plain flop)    +0.073 mm2
   clock tree and timing repair, +15%                  +0.128 mm2
   expected final cell area                            0.979 mm2
   core at 58%                                         1.689 mm2
   core, rounded to 2,708 sites and 344 rows           1299.84 x 1300.32 um
   die with the 10 um margin                           1320.00 x 1320.48 um
   ==================================================  ======================

Run 5 placed 74,192 instances (0.928 mm2) at 55.1% of this core. Its
synthesis held 62,518 logic cells (0.764 mm2) and 5,108 flip-flops, against
the plan's 18,000 cells and 2,400 flip-flops. The logic count is above the
54,000 cells that sign-off allows in the synthesized netlist (1.5 times the
specification's 36,000), and the tile is 1.65 times the planned 800 um
width.

4 Timing
========

Run 5 misses the specification's bound of -0.38 ns at placement. The worst
groups of failing endpoints, from ``build/fit_tile/reports/critical_paths.txt``,
are shown below.

.. code-block:: text

   worst setup slack       -3.870 ns
   total negative slack  -2610.135 ns
   worst hold slack         0.228 ns

    worst ns  levels  endpoints  start -> end
      -3.870      70        118  u_solver.step_hot -> u_lanes.g_multiplier.u_multiplier.partial
      -3.611      72        142  u_solver.column_hot -> u_lanes.g_multiplier.u_multiplier.partial
      -3.500      56         16  u_solver.phase -> u_solver.reciprocal_seed
      -3.424      30         40  u_solver.normalise_count -> u_solver.normalise_value_reg
      -3.150      33        170  u_solver.mac_sum -> u_solver.upper

The lane multipliers select their operands and form a partial product in
one cycle, and the solver's sequencing registers drive wide selects without
a register between. Both are RTL matters. The accumulate loop itself meets
the period in run 5 (``FIGURE loop_setup_slack_ns 0.205``).

5 Checks
========

The results of the project's checks on run 5 are listed below.

.. table:: Checks on run 5

   =================================================  ===========================================
   Check                                              Result
   =================================================  ===========================================
   three SDCs read strictly, ``check_setup``          clean after synthesis and after placement
   supply pins and ``check_power_grid``               clean on VDD and VSS
   ``check_placement``                                no violation
   ``scripts/check_floorplan.py``                     16 items, none failed
   scan chains                                        2 x 2,553 flops, synchronizer left out
   ``signoff run --early``                            SIGNOFF PARTIAL: lock, constrained, sdc and
                                                      exceptions passed
   synthesis and placement time                       13.2 minutes on 4 threads
   =================================================  ===========================================

Each check was also seen to fail on a deliberately wrong input: the SDC
check on an unmatched port and on missing output delays, the floorplan check
on a targets file with south pins, three chains and Metal4 as the top layer
(5 items failed), and the loop slack script on a register name that matches
nothing and on an SDC without a clock.

6 Not checked
=============

Hold, clock skew, routing, congestion and wiring above Metal5 are not judged
before the tree and the router have run, so the check that no signal wire
lies above Metal5 passes trivially here. The timing views in
``build/fit_tile/views`` come from this placed database with ideal clocks
and are estimates for the top's first floorplan.

7 Run 6, registered solver selects
==================================

Run 5's worst paths started at the solver's step and column counters
(``step_hot`` and ``column_hot``), which were decoded into the lane operand
selects, the parameter updates and the MAC tags in the same cycle as the
data moved, at -3.870 ns.

The sequencer now computes its next state and keeps one-hot phase, step and
column registers, and the lane operand selects are registered from that next
state. The MAC's subtractions are carry-save with one final adder, and the
normaliser select, reciprocal source, step shifts and chi-square comparison
each moved one cycle earlier into slack that the schedule already had. The
iteration length did not change. The figures before and after are given
below, from ``build/fit_tile/reports/critical_paths.txt`` and
``loop_slack.txt``.

.. table:: Run 5 against run 6

   ==================================  ==========  ==========
   Figure                              Run 5       Run 6
   ==================================  ==========  ==========
   worst setup slack (ns)              -3.870      -1.142
   total negative slack (ns)           -2610.1     -198.3
   accumulate loop slack (ns)          +0.205      -0.046
   worst hold slack (ns)               0.228       0.228
   synthesized logic cells             62,518      61,438
   utilization over the core           55.1%       52%
   ==================================  ==========  ==========

The worst groups of run 6 are listed below.

.. code-block:: text

    worst ns  levels  endpoints  start -> end
      -1.142      50         70  u_solver.select_a -> u_lanes.g_multiplier.u_multiplier.partial
      -0.986      42         27  u_solver.select_b -> u_lanes.g_multiplier.u_multiplier.partial
      -0.940      32          6  u_solver.step_hot -> u_solver.update_floor

The worst paths of run 6 run from the registered selects ``select_a`` and
``select_b`` through the operand AND-OR into the multipliers' first partial
product stage (-1.142 ns), from ``step_hot`` into ``update_floor``
(-0.940 ns) and from the sums into ``gradient_length``. The remaining cost
is mostly the 19 x 5 partial product after the operand select. In earlier
placed reports, paths that close before placement lost 2 to 5 ns to chains
of 20 to 40 ``buf_1`` cells inserted by the placement repair, which the next
run must look at. The
accumulate loop lost 0.25 ns, most likely because the load select now
follows the adder.
