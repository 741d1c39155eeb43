.. ==========================================================================
.. integration.rst : notes for chip integration of the localizer
.. ==========================================================================

====================================
Localizer integration notes
====================================

1 Block and views
=================

The localizer is delivered as one hardened block, ``localizer``, which
contains four placed copies of the hardened tile ``fit_tile``. Its outline is
an L: the bounding rectangle less a notch of 0.4 W x 0.4 H at the lower left,
where the sensor-correction block sits. The die is drawn as the bounding
rectangle, and the notch carries hard placement blockages and routing
obstructions on Metal1 to TopMetal1. The block never uses TopMetal2, which
belongs to the chip. Outline, macro positions and pin positions are computed
by ``flow/localizer`` from the measured tile and SRAM sizes, so they are
read from the block's LEF, not from this document.

The views listed below are built by the Makefile. Until the block is routed
they come from the placed databases and are estimates.

.. table:: Views

   ================================  ===================================================
   View                              Source
   ================================  ===================================================
   tile LEF                          ``make -C flow/fit_tile floorplan``
   tile Liberty, slow, typ, fast     ``make -C flow/fit_tile views``, one corner a session
   top netlist and database          ``make -C flow/localizer place``
   ================================  ===================================================

2 Pins
======

The pixel stream and ``core_clk`` sit on the notch's horizontal inner edge
within 300 um of the notch corner, where the sensor-correction block abuts.
The result stream, ``fabric_clk`` and ``fabric_rst_n`` sit on the right edge,
towards the DMA. The core reset, ``spots_dropped`` and the test pins sit on
the top edge above the SRAM column. The budgets outside the block are 3.0 ns
for ``pix_*``, 5.0 ns for ``res_*`` and 3.0 ns for every other port, counted
from the mean clock arrival at the block's port registers.

3 Clocks and resets
===================

``core_clk`` (7.52 ns) and ``fabric_clk`` (10.0 ns) are asynchronous to each
other, and both must run while either reset is asserted. Each reset is
synchronized inside the block, so the pins may assert and release at any
time. The minimum reset lengths are those of *Clocks, resets and crossings*,
section 4.3: 50 ns for ``core_rst_n`` and 37.6 ns for ``fabric_rst_n``.
While the core domain is in reset ``pix_tready`` is low, and while the
fabric domain is in reset ``res_tvalid`` is low.

4 Power
=======

The supply pins are the TopMetal1 vertical straps of ``VDD`` and ``VSS``.
The chip's TopMetal2 grid must join every strap, because the static IR drop
allowed inside the block is 1.9% at the top plus 1.0% inside each tile, and
the chip keeps the rest of the 3% rail budget.

5 Test
======

In scan shift both clocks run at 50 ns with ``scan_en`` and ``test_mode`` at
1. Chains 0 to 7 are on ``core_clk`` and each passes through one tile chain.
Chain 8 is on ``fabric_clk``. ``test_mode`` bypasses the reset
synchronizers, so the reset pins drive the flip-flops directly. Both reset
pins must be held high for the whole shift. The path from ``core_rst_n`` to
``pix_tready`` through the bypass is not timed in shift for that reason.

6 Floorplan checks
==================

Each placed database is held to its floorplan targets by
``scripts/check_floorplan.py``, which reads the database, the level's
``floorplan_targets.json`` and its ORFS configuration. The die, the notch,
the pins, the macros and the chains are read from the database, and only the
routing layer limit comes from the configuration. Every item prints one
PASS or FAIL line, and utilization and the tile channel also print a
``FIGURE`` line. The top is checked with the command below.

.. code-block:: text

   openroad -no_init -threads 2 -exit -python scripts/check_floorplan.py \
     --odb build/localizer/results/ihp-sg13g2/localizer/base/3_place.odb \
     --targets flow/localizer/floorplan_targets.json \
     --config flow/localizer/config.mk

A failure whose key stands in ``signoff/pending`` is printed as OPEN and
does not fail the run. The keys are ``utilization``, ``tile_channel`` and
the level's own ``floorplan_tile`` or ``floorplan_top`` for every other item.

6.1 Utilization
---------------

Tile utilization is the area of every standard cell except fillers over the
core. Top utilization is the area of the top's own standard cells and SRAMs
over the core less the notch and the four tile footprints.
``scripts/utilization.py`` prints the same figure alone. The specification
gives both targets in whole percent, so a figure within 0.5 points of the
target meets it.

6.2 Tile channel
----------------

The channel of a tile is its gap to the nearest tile that faces it along
either axis, and ``tile_channel_um`` is the widest of these. It must be
positive and at most 30 um. Each tile must also stand at least g = 40 um from
the notch and from the east and west die edges, less one site (0.48 um),
because the die and the notch corner are both rounded up to the site grid.

6.3 Notch, macros and chains
----------------------------

The notch is the hard placement blockage at the lower-left corner of the
die. It must measure 0.4 W x 0.4 H, rounded up to the site and row grid, and
carry obstructions on Metal1 to TopMetal1 and none on TopMetal2. No cell,
macro, row, supply wire or pin shape may lie inside it. A pin is on the
notch side when its shape touches the notch's horizontal or vertical inner
edge. Notch pins must lie within 300 um of the notch corner, and on the
vertical edge only above the tiles of the lower arm plus 40 um. Every macro
is fixed in a stated orientation and keeps a 40 um halo from the notch and
from every other macro, except tile pairs, which are held to the channel.

Each chain is traced from ``scan_out`` back to ``scan_in`` through buffers,
scan flip-flops and tile chains, where a tile's ``scan_out[i]`` continues at
the same tile's ``scan_in[i]``. Chains 0 to 7 must each pass exactly one
tile chain, chain 8 none, and every tile chain must be used once. The top's
own segments of chains 0 to 7 may differ by at most 16 flip-flops.

6.4 Results
-----------

The results on the placed databases of tile run 6 and top run 8 are listed
below.

.. table:: Floorplan check results

   ================================  ===========  ===========  ==============
   Item                              Tile         Top          Target
   ================================  ===========  ===========  ==============
   ``utilization_pct``               55.0         37.0         58 and 52
   ``tile_channel_um``               --           20.00        at most 30
   smallest tile edge gap (um)       --           39.84        40 less a site
   chains through tiles              --           8 of 8       8
   other items                       all pass     all pass     --
   ================================  ===========  ===========  ==============

``scripts/floorplan_faults.py`` writes faulted copies of the top's database
and settings under ``build/`` (a pin moved along or below the notch edge, a
cell in the notch, a missing or extra obstruction, a wide channel, a rotated
tile, an SRAM inside a halo, a cut or bypassed tile chain, pixel pins stated
on the east edge and TopMetal2 as the routing limit), and fails unless the
check rejects every one.
