.. ==========================================================================
.. placement.rst : first placements of the localizer top level
.. ==========================================================================

====================================
Localizer top level, first placement
====================================

1 Result
========

The top level was taken from synthesis through detailed placement with the
four tiles and the fourteen SRAMs placed by ``flow/localizer/macros.tcl``. At
the slow corner (1.08 V, 125 C) with placement parasitics, the worst setup
slack is -0.120 ns against the specification's allowance of -0.38 ns at this
stage, and the total negative slack is -0.129 ns. The tiles are timed by
the tile flow's own Liberty views, so paths into and out of the tiles
count, and the figures are estimates until those views come from a routed
tile.

.. image:: placed.png

The picture shows the placed design: tiles in blue, line SRAMs in green,
spot SRAMs in orange, standard cell density in grey, the notch blockage in
light grey and the signal pins in red.

2 Outline
=========

The outline is computed in the floorplan hook from the synthesized netlist
and the measured macro sizes. The figures of this run are given below
(``build/localizer/reports/outline.txt``).

.. table:: Outline derivation

   ==========================================  ============
   Item                                        Value
   ==========================================  ============
   tile width x height (um)                    1310.40 x 1312.92
   corridor wires (two tiles)                  486
   corridor routing width, Metal3 and Metal5   158.0 um
   corridor register slices                    22.1 um
   corridor width                              181.44 um
   top cell area after 18% repair growth       820,927 um2
   top SRAM area                               1,316,872 um2
   H from area at 52%                          2885.7 um
   H from the upper arm stack                  3350.4 um
   H from the right column                     3004.2 um
   W = (2 w + 20 + 2 g) / 0.6, g = 40 um       4535.04 um
   H                                           3352.86 um
   notch, 0.4 W x 0.4 H                        1814.40 x 1341.90 um
   ==========================================  ============

The tile is 1.64 times as wide as planned, so the die is 15.2 mm2 against
the 6.73 mm2 of the first estimate. The upper arm stack sets H, so the top
utilization as the plan defines it (top cells and SRAMs over the L-shaped
core less the tile footprints) comes out at 36.5% after placement, well
under the 52% target. The netlist has 7,258 flip-flops and 43,089 cells,
32,836 of them without buffers, against the 15,000 cells planned.

3 Blocks
========

The blocks are placed as listed below. Every SRAM pair faces its pins into
a shared 50 um channel, and the 40 um gaps between non-pin edges carry hard
placement blockages.

.. table:: Block placement

   ===================================  =======================  ======
   Instance                             Lower left (um)          Orient
   ===================================  =======================  ======
   ``u_tile0``                          40.00, 2028.60           MX
   ``u_tile1``                          1370.40, 2028.60         MX
   ``u_tile2``                          1854.40, 11.34           R0
   ``u_tile3``                          3184.80, 11.34           R0
   ``g_filter[0]``, ``g_filter[1]``     40.00, 1381.90 / 1550.68 MX / R0
   ``g_raw[0]`` to ``g_raw[7]``         2720.80, 2071.28 upward  pairs
   ``link[0]``, ``link[1]`` spot SRAM   40.00 / 782.83, 1710.19  R0
   ``link[2]`` spot SRAM                864.48, 1381.90          MX
   ``link[3]`` spot SRAM                2720.80, 1894.31         R0
   ===================================  =======================  ======

The pixel pins and ``core_clk`` lie on the notch's top edge within 300 um of
its corner. The vertical notch edge is not used, because it ends 22 um below
the tile height plus the gap. ``res_*``, ``fabric_clk`` and ``fabric_rst_n``
are on the right edge beside the packer area, and the core reset, the drop
count and the test pins on the top edge above the row buffer column.

4 Runs
======

The runs that decided something are listed below, each on the netlist of
its day.

.. table:: Runs of the top level

   ===  ========================  ===========  ========  =======  =====================================
   Run  Stage reached             WNS (ns)     TNS (ns)  Util.    Note
   ===  ========================  ===========  ========  =======  =====================================
   1    macro placement           --           --        --       crossing exceptions lost, section 5.2
   5    detailed placement        -2.30        -64.8     60%      stand-in tile views, no setup repair
   6    detailed placement        -0.116       -1.08     60%      tile's own views, setup repair
   7    detailed placement        -0.120       -0.13     60%      1310 um tile, pin channels open
   ===  ========================  ===========  ========  =======  =====================================

Utilization is the flow's figure (cells and macros over the rectangular
core). Run 5's figures come from a separate slow-corner session on its
database. Its worst paths were the scan outputs, timed against stand-in
views that gave every tile output the tile's whole 4.3 ns budget, and the
detector's ``phase`` register, whose fanout reached the line pass through a
chain of ten ``buf_1`` cells (5.3 ns). The tile's own views give 0.6 ns
from clock to ``scan_out``, and setup repair after the fanout repair rebuilt
the ``phase`` tree.

.. code-block:: text

   core_clk       worst setup slack    -0.12 ns
   fabric_clk     worst setup slack    0.299 ns
   asynchronous   worst setup slack    1.172 ns
   TNS                                -0.129 ns
   u_stream_front.u_detector.u_peak.centre[16]$_DFF_P_/D   6.95   7.07   -0.12 (VIOLATED)
   u_stream_front.u_detector.peak[1]$_DFF_P_/D             6.83   6.84   -0.01 (VIOLATED)

Run 7 also removed the placement blockage that run 6 had put between the
fifth pair and the spot SRAMs above it, whose pins face that gap. Only gaps
between two non-pin edges are blocked now.

5 Causes and fixes
==================

5.1 Die shape
-------------

A rectilinear die and core were tried first, on a small example netlist
that ships with the flow. Floorplan and rows accepted the
polygon (``IFP-0106 Initializing floorplan in polygon mode``), but the power
grid generator stopped with signal 11 after 3 min 50 s. The die is therefore
the bounding rectangle. The notch has no rows, a hard placement blockage and
routing obstructions on Metal1 to TopMetal1, and TopMetal2 is left free.

5.2 Exceptions lost by scan replacement
---------------------------------------

With ``scan_replace`` in the floorplan hook, OpenROAD replaced every
flip-flop instance, and the constraints that named them were written out
with empty ``-from`` and ``-to`` lists. The next stage read
``set_max_delay -from [get_clocks core_clk] 6.0``, a bound on every core
path. Scan flip-flops are now mapped in synthesis
(``flow/localizer/scan_flops.v``), so no instance is replaced in the flow,
and the flow only joins ``SCE`` to ``scan_en``.

5.3 Crossing bounds on reset and enable pins
--------------------------------------------

The first crossing bounds named whole synchronizer cells, which also put
the 6.0 ns bound on their ``RESET_B`` recovery checks and on ``SCE``. They
now name the first stages' ``D`` pins only.

6 Not checked
=============

Global routing, the clock tree, hold repair and every sign-off check after
placement were not run. The shift-mode paths get no hold repair in the flow,
because both test controls are held by case analysis in the flow's
constraints. ``scripts/check_floorplan.py`` cannot yet express the notch pin
edges, the top's own utilization or chains that pass through a tile, so its
run on this level fails on those items. ``signoff run --early`` passed lock,
sdc, constrained and exceptions on the synthesized netlist and on the placed
database of run 7.
