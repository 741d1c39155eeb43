.. ==========================================================================
.. frozen_outline.rst : top level runs on the frozen outline
.. ==========================================================================

=========================================
Localizer top level on the frozen outline
=========================================

1 Trial placements
==================

The frozen outline (4,550.88 x 3,012.66 um) cannot hold the arrangement of
runs 11 to 19, so the floorplan was drawn again: T0 and T1 in MX over the band
above the notch, T2 and T3 in MY facing the corner region, each spot SRAM
facing its tile's pins, and the row buffer in the corner region. Before the
first run against the tile's own views, the floorplan was tried with the
stand-in tile views (same size and pin positions as the tile) and the top
netlist of run 19, through placement, the clock tree and global routing. The
clock tree stage used the routed tile's slow view for the tile's insertion.

Trial 1 had the row buffer in two columns of facing pairs with 110 um
channels, three raw pairs in column A and the fourth with the filter pair in
column B. Its placement read -2.009 ns at every tile chain's ``scan_out``
port, which stood on the top edge between the columns, 4.8 mm from T0.
Global routing then overflowed:

.. code-block:: text

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   Metal2          287865        113556           39.45%             0 /  2 / 548
   Metal4          697656         92464           13.25%             0 /  8 / 2134
   TopMetal1       105591         15265           14.46%             0 /  2 / 744
   Total          3072258        774690           25.22%             3 / 14 / 3463

Nearly all of it was vertical, between y = 2,200 and 2,600 um across the whole
corner region. The SRAMs block Metal2 and Metal4, and with five pairs in two
columns the three 94 um mouths were the only vertical tracks there. The
repair at global route stopped at -3.21 ns on the detector's filter, behind
the detours, and the trial was ended.

Trial 2 put the four raw pairs in column A with 80 um channels, which the
corner's height allows only at a reader gap of 100 um, and left column B with
the filter pair alone at the top edge. The tile chains' ports moved to the
left edge beside T0 and the right edge beside T3. Placement then read
-0.685 ns, again at ``scan_out``, which the clock tree's port budgets take
up (+0.025 ns after the tree's repair), and global routing overflowed by 116
at the mouths of column A's channels.

.. table:: Trials on the frozen outline

   ==========================  =============  =============
   Figure                      Trial 1        Trial 2
   ==========================  =============  =============
   placed setup, slow (ns)     -2.009         -0.685
   after the tree (ns)         +0.030         +0.025
   global route overflow       3,463          116
   ==========================  =============  =============

The clock branches of ``flow/localizer/clock_branches.tcl`` were first tried
on run 19's placed database. A delay chain at a tile pin was built with all
its buffers at one point, and the script compared positions to find the last
one, so every buffer drove the pin's net. The chain is now built by count.
On trial 2 the tiles' registers came to -0.077 to +0.021 ns of the top's
mean and the SRAM clock pins led their registers by 0.19 to 0.66 ns.

2 Run 20
========

Run 20 is the first top run on the frozen outline against the tile's own
views before repair (tile run 13's ``views_route``), with the synthesis that
keeps the RTL's register names. It was built with the floorplan of trial 2.

.. table:: Run 20 by stage

   ==========================================  ==============================
   Stage                                       Figure
   ==========================================  ==============================
   placement, setup, slow (ns)                 -0.156 (core_clk), -0.030
                                               (fabric_clk), TNS -1.196
   after the tree's repair, setup / hold (ns)  +0.012 / +0.026
   global route overflow                       88 (Metal3 20, Metal4 32,
                                               Metal5 30, TopMetal1 5)
   after repair at global route (ns)           -0.207 / +0.020
   detailed route, first pass                  7 markers after 64 iterations
   ==========================================  ==============================

The clock branches put the tiles' registers 0.030 to 0.093 ns before the
top's mean at the slow corner, by the flow's estimate. Fourteen of the 18
SRAM clock pins led their registers by 0.48 to 0.68 ns. The write port of
spot2 (0.357 ns), the read port of spot0 (0.387 ns) and raw lines 4 and 5
(0.263 and 0.259 ns) were short of the 0.40 ns floor, because no tree net
within reach of them arrived early enough.

The worst path at global route is the detector's 5x5 column sum
(``u_stream_front.u_detector.u_filter.column5[0][16]``). The global route's
antenna repair first stopped the stage with ``GRT-0232`` (congestion too
high), because the flow reroutes the nets it gives diodes without
``-allow_congestion``. The repair now gets that option, as every global
route of this level does, and 195 diodes were placed.

Detailed routing ended its first pass with 7 markers, all on Metal4 between
neighbouring pin wires at the tile pins of T0 and T1 (MX), within 0.5 um of
the tiles' south edges, and unchanged over the last 40 iterations:

.. code-block:: text

   violation type: Short
     srcs: net:link\[0\].u_result_slices.in_data\[14\] net:link\[0\].u_result_slices.in_data\[15\]
     bbox = (322.1400, 1687.8800) - (322.1800, 1688.0800) on Layer Metal4
   violation type: Metal Spacing
     srcs: net:link\[0\].u_job_slices.out_data\[24\] net:link\[0\].u_job_slices.out_data\[25\]
     bbox = (91.9400, 1687.8800) - (92.0600, 1688.0800) on Layer Metal4

T2 and T3 (MY), whose pins have the same pitch, have none, and the cause
was not traced further. The flow's antenna rounds after detailed routing
(up to five, each a full detailed route) then found 4 antenna nets, and the
second detailed route stayed at 21 markers from its 50th iteration on, at
several minutes an iteration. The run was stopped there, in the second
antenna round, and has no routed database. The top's repair script now
routes again every net that the route stage leaves in a marker, so a routed
database with these markers can be repaired, but it has not run.

.. table:: Run 20 against run 19

   ==========================================  ===========  ===========
   Figure                                      Run 19       Run 20
   ==========================================  ===========  ===========
   bounding rectangle (mm2)                    15.62        13.71
   placed setup (ns)                           +0.109       -0.156
   after the tree (ns)                         -0.063       +0.012
   setup at global route (ns)                  -0.237       -0.207
   global route overflow                       0            88
   detailed route markers                      0            7, then 21
   ==========================================  ===========  ===========
