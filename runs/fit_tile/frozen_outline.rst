.. ==========================================================================
.. frozen_outline.rst : tile runs on the frozen outline
.. ==========================================================================

====================================
Fitting tile on the frozen outline
====================================

1 Runs 12 and 13
================

The frozen outline takes the tile from 1,320.00 x 1,320.48 um to
1,315.20 x 1,312.92 um, with all 243 signal pins from 20.16 to 381.60 um of
the north edge at three Metal4 tracks. A script after global placement moves
the 138 registers behind the pins into a strip under them, at half density in
pin order, before the chains are stitched. Two changes came from run 11's
failing path, where the operand selects' ``a221oi_1`` cells (the only size
of that cell in the kit) left 0.81 ns of slew that the library's 2.5 ns limit
let pass: the flow's SDC holds data slew to 0.75 ns, a tenth of the period,
and repair aims at 0.20 ns of setup slack, because sign-off's parasitics read
about 0.4 ns worse than the flow's on run 11.

Run 12 was built with run 11's synthesis script, run 13 with the script that
maps arrays to one register per element before ``synth``, which keeps the
RTL's register names (the ``rtl`` check read 0 of 6,087 registers differing
on its synthesized netlist, against 120).

.. table:: Runs 12 and 13 before repair

   ==========================================  ===========  ===========  ===========
   Figure                                      Run 11       Run 12       Run 13
   ==========================================  ===========  ===========  ===========
   placed setup, slow (ns)                     -0.039       +0.023       -0.094
   accumulate loop, placed (ns)                +0.921       +0.807       +0.974
   after the tree's repair (ns)                             +0.179       -0.057
   global route overflow                       0            0            0
   flow's setup after global route (ns)                     -0.006       -0.538
   routed cell area (um2)                      968,975      964,163
   sign-off parasitics before repair (ns)      -0.431                    -0.363
   ==========================================  ===========  ===========  ===========

Run 12's routed cells fill 58% of the new core. Run 13's repair at global
route reached +0.077 ns against its 0.20 ns margin, and the flow's report
after the incremental route of the repaired nets read -0.538 ns.

2 Repair rounds of run 13
=========================

The repair script's legalization had no bound in run 11, where the padding
moved one resized cell 151 um. With a bound of 30 um, run 13's first round
stopped with ``DPL-0036`` on 97 cells, and with 90 um on 34. The bound now
widens from 30 to 90 um and is then lifted, and the largest move is
reported: 154.62 um for a hold buffer (``hold27067``). Padding only the new
cells, so that resized ones stay near their place, stopped the route with
``DRT-1231`` at another cell's input pin, so every new and resized cell is
padded again.

Without the jumper insertion that the repair script had gained for the top
(antennas mended in the guides before detailed routing), the first round
routed to no marker; with it, the same round had stopped twice with
``DRT-1231`` at the same untouched pin (``_063615_/A1``). The antenna round
after routing then failed the placement check (``DPL-0011``, padding check
failed on 27 cells), because the padding was still set when the antenna
round placed its diodes. The padding is now cleared after legalization.

3 Sign-off of run 13
====================

The full sign-off of the second round (``build/signoff/fit_tile``, with
``--record``) read:

.. code-block:: text

   fail setup/func/slow_1p08V_125C: -5.391 ns (at least 0),
   u_frontend.u_jacobian_multiplier.partial[2]$_DFF_P_/Q to
   u_frontend.u_jacobian_multiplier.product[9]$_DFF_P_/D; 25 of 11148 endpoints miss
   fail setup/func/typ_1p20V_25C: -0.22085 ns, 2 of 11148 endpoints miss

The path runs through 41 ``buf_1`` cells in a row (``rebuffer27225`` to
``rebuffer27265``) that the first round's setup repair had strung on one side
path. The repair placed them at one point, where its own estimate saw no
wire, and legalization then spread them. The first round read -0.235 ns before routing, and the second round's start
read -0.655 ns from the first round's extraction. Everything else passed:
hold +0.094 ns, electrical limits, clocks, antennas, DRC (0), LVS,
equivalence, gate-level simulation, IR drop (0.075% at 65.6 mW), the
planted faults (7 of 7) and the ``rtl`` check, which now pairs every register
(it failed only on its stale pending row). The mutants stay at 23 of 30.
Cell area is 963,552 um2, 57.7% of the core by sign-off's measure, and the
die 1,726,752 um2 against the goal of 1,730,000 um2.

The repair script now removes the rebuffer chains that its own round made,
whose nets are all new, and repairs the rest by sizing and pin swaps. Run 13r
is run 13's routed database repaired again with it: the first round removed
44 chain cells and the second 79. Each round's estimate before routing was
+0.158 and +0.153 ns, and the extraction after each read -0.401 ns (start of
the second round) and, at sign-off, -0.186 ns. Sign-off of run 13r
(``build/signoff/fit_tile_13r``, layout and timing checks only, without the
bench, coverage, mutant, gate-level and planted-fault checks of run 13,
whose RTL is the same) read:

.. code-block:: text

   fail setup/func/slow_1p08V_125C: -0.18554 ns (at least 0),
   u_frontend.u_jacobian_multiplier.partial[3]$_DFF_P_/Q to
   u_frontend.u_jacobian_multiplier.product[5]$_DFF_P_/D; 2 of 11148 endpoints miss
   fail port_skew/func/slow_1p08V_125C/core_clk: 0.3084 ns (at most 0.3),
   u_control.result_crb_x[15]$_DFFE_PP_/CLK at 2.386, mean 2.078; 4 of 340 port registers over

The port skew is new: both rounds' legalization had to lift its bound, and
moved resized port registers 204 and 248 um out of the strip under the pins,
away from the clock leaves there. Electrical limits, antennas, routing, LVS,
the ``rtl`` check and the die-area goal passed.

.. table:: Run 13 against run 11

   ==========================================  ===========  ===========
   Figure                                      Run 11       Run 13
   ==========================================  ===========  ===========
   die (um2)                                   1,743,033    1,726,752
   signed-off setup, slow (ns)                 -0.058       -5.391 (13r: -0.186)
   signed-off hold, fast (ns)                  +0.102       +0.094
   registers that do not pair (rtl)            120          0
   planted faults caught                       --           7 of 7
   mutants caught                              23 of 30     23 of 30
   IR drop                                     0.082%       0.075%
   ==========================================  ===========  ===========

4 Run 14
========

Run 14 reaches the tile's closure before routing. Its flow estimates wire
RC with values fitted to sign-off's extraction (*Wire parasitics*,
section 3). The platform's values read Metal2 to Metal5 resistance up to
six times too high, Metal5 capacitance less than half the extracted, and via
resistance a tenth of it, so the estimate read 0.39 ns better than sign-off
over run 13r's worst endpoints, and 0.23 ns with the fitted values.
Placement and the tree's repair therefore aim at 0.25 ns, and the repair at
global route, whose estimate read worse than sign-off, at 0.

The repair rounds on the routed database leave the port registers and their
buffers as they are, and lock them, because the strip under the pins has no
room for a resized register (8 of them found none within 90 um in a trial
of the new legalization on run 13). Every other unchanged cell within 10 um
of a new or resized one may move, and the nets of every cell that abuts a
changed one are routed again, which removes the cause of the DRT-1231 stops
that the two-site padding had covered.

.. table:: Run 14 through the stages (slow corner)

   ==========================================  ===========
   Stage                                       Setup (ns)
   ==========================================  ===========
   placed, fitted RC                           +0.095
   after the tree's repair                     +0.180
   global route, before and after repair       -0.450, -0.161
   routed, sign-off extraction                 +0.001
   first round (27 cells), extracted           +0.140
   second round (3 cells), sign-off            +0.123
   ==========================================  ===========

Detailed routing ended with no marker, and neither round left one. The
first round's legalization found no room within 30 um for the reset
synchronizer's second stage, and within 90 um moved one fanout buffer by
73 um. Sign-off (``build/signoff/fit_tile14``, ``--record``) passed every
check except the mutants (23 of 30, pending) and the slack and clock rows of
the pending list, which no longer had anything to cover:

.. code-block:: text

   setup/func/slow_1p08V_125C: 0.12253 ns, u_solver.select_a[89]$_DFF_PN0_/Q to
   u_lanes.g_multiplier[0].u_multiplier.partial[13]$_DFF_P_/D
   port_skew/func/slow_1p08V_125C/core_clk: 0.16564 ns (at most 0.3), 0 of 339 over
   drop/VSS: 0.0715 %, drc: 0 markers, lvs: pass, power 65.2 mW

.. table:: Run 14 against run 13r

   ==========================================  ===========  ===========
   Figure                                      Run 13r      Run 14
   ==========================================  ===========  ===========
   signed-off setup, slow (ns)                 -0.186       +0.123
   signed-off hold, fast (ns)                  --           +0.104
   port skew, slow (ns)                        0.308        0.166
   cells changed by the repair rounds          hundreds     27 and 3
   cell area (um2)                             963,552      959,240
   ==========================================  ===========  ===========

The lock check was not applicable in this run, since it ran from a second
working tree without the locked limits beside it; the limits file is the
same. The top's run 22 was placed and routed against run 13's implementation
views (``views_route``), with the same abstract, and its repair round read
run 14's hand-off views.

Run 14 was rebuilt from an empty build folder with the same sources and
thread counts, for the top's run 23. Its stages repeated the figures above
(+0.180 ns after the tree, 27 and 3 cells in the repair rounds, largest
legalization moves 72.78 and 3.36 um), and its full sign-off
(``signoff run signoff/fit_tile.toml --record -j 6``, 26 minutes, out
``build/signoff/fit_tile``) wrote the same figures to ``runs/signoff.csv``:

.. code-block:: text

   setup_slack_ns=0.12253 hold_slack_ns=0.10396 cell_area_um2=9.5924e+05 power_mw=65.172
   SIGNOFF OPEN fit_tile (not signed off): 28 passed; open: mutants; not applicable:
   frozen, macros, rebuilt, levels, record

The lock check passed in this run.

5 Reset tree trial on run 14
============================

Flat timing of top run 26r3 missed the test-mode reset path in shift mode by
0.695 ns, and 3.4 ns of that path lay inside the tile, through a ``buf_1``
input buffer, an ``mux2_1`` and a tree of 80 placement buffers, most of them
``buf_1``. A third repair round on run 14 upsized 77 of those buffers and
the multiplexer and routed 961 nets again with no marker (legalization
needed 53 um, against a bound of 30 um). By the round's estimate the reset
reached the farthest register at 2.37 ns instead of 3.61 ns. Its sign-off
(``-D variant=base_eco3``, out ``build/signoff/fit_tile_eco3``) gave:

.. code-block:: text

   setup_slack_ns=0.12177 hold_slack_ns=0.10348 cell_area_um2=9.5977e+05 power_mw=65.169
   SIGNOFF OPEN fit_tile (not signed off): 29 passed; open: mutants

The top's own reset feed closed the path without it (*Localizer top level on
the frozen outline*, section 9), so the hand-off views stay on the second
round and the trial's round is not part of the flow.
