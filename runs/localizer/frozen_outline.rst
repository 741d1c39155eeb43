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
views (tile run 13), with the synthesis of the rtl pairing fix.
