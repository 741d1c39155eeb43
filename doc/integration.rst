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
synchronizers, so the reset pins drive the flip-flops directly.
