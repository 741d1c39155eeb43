.. ==========================================================================
.. specification.rst : localizer block specification and floorplan
.. ==========================================================================

====================================
Single-molecule localizer
====================================

1 Design
========

The localizer takes offset- and gain-corrected camera pixels from the
sensor-correction block, finds bright isolated spots in each frame, and fits a
symmetric two-dimensional Gaussian to each spot to give its position to a
fraction of a pixel. It is built in IHP SG13G2 for a core clock of 133 MHz
(7.52 ns) at the slow corner (1.08 V, 125 C).

The top level ``localizer`` contains the line store, the detector, the
extractor, the dispatcher, the result packer, fourteen SRAM macros and four
copies (``u_tile0`` to ``u_tile3``) of one hardened fitting tile,
``fit_tile``, which runs the Levenberg-Marquardt fits. The ports, registers
and records are given in *Localizer interface*. The arithmetic of every
unit is defined bit-exactly in *Localizer arithmetic* and by the reference
model in ``model/``.

1.1 Throughput
--------------

The pixel stream carries two 16-bit pixels per core cycle, which is
265.96 Mpixel/s. Frames of 1,024 x 1,024 pixels at 250 frames/s need
262.14 Mpixel/s, so 1.4% of the cycles remain for blanking. Nothing places
that blanking between frames, so every unit works with frames back to back.
With lines of L pixels the input is never held: ``pix_tready`` is high
whenever the core domain is out of reset. After a line shorter than L the
input can be held for about as many cycles as that line lacked (*Stream
front*, section 9.1). A candidate that finds no free buffer is dropped and
counted on ``spots_dropped``.

The rated load is the spot rate that the four tiles fit at five iterations a
spot. A tile spends about 2,140 core cycles on such a spot when its next
job already waits. Records of one tile then come 2,128 to 2,147 cycles
apart. The rated load is derived in the following table.

.. table:: Rated load

   ====================================================  ======================
   Quantity                                              Value
   ====================================================  ======================
   frame time, 1,024 x 1,024 pixels at 250 frames/s      531,915 core cycles
   tile time per spot at five iterations, mean           2,140 core cycles
   rated load, four tiles, 4 x 531,915 / 2,140           994 spots per frame
   pixels per spot at the rated load                     1,055
   ====================================================  ======================

With frames back to back a frame arrives every 524,288 cycles, so at the
rated load 1.4% more spots arrive than the tiles fit. The slots then fill,
and a candidate that finds no slot is dropped and counted on
``spots_dropped``. The sustained workload run carries the rated load with
every tile's slots full and reports the spots dropped.

2 Data flow
===========

Pixels flow from the notch to the spot SRAMs at the notch corner, then out
along the two arms to the tiles, and results flow back to the right edge.
The units are listed below in stream order.

.. table:: Top-level units

   ===================  ==========================================================
   Unit                 Function
   ===================  ==========================================================
   input stage          registers the stream at the pins, separates configuration
                        beats into the pending and shadow sets, and copies the
                        shadow set to the active set at each start of frame
   row buffer           ten single-port 256x64 SRAMs, one line each, eight raw
                        lines in a ring and two lines of filtered values
   detector             3x3 and 5x5 box sums, filtered value, threshold and 3x3
                        non-maximum suppression at two pixels per cycle
   extractor            candidate queue, 7x7 region read back in spare SRAM
                        slots, starting amplitude and background, slot writes
   spot SRAMs           four two-port 256x32 SRAMs, one per tile, eight slots each
   dispatcher           slot occupancy of 4 x 8 slots, tile choice, job queues
   region readers       one per spot SRAM, jobs and 49-pixel passes to the tiles
                        through register slices
   packer               round-robin over the four result streams, 192-bit record
   result FIFO          asynchronous, core to fabric clock, one record an entry
   output stage         sends each record as three beats on ``res_*``
   ===================  ==========================================================

The framing rules, the SRAM access schedule and the detector and extractor
behaviour are given in *Stream front*. The back end, the clocks and the
resets are given in *Clocks, resets and crossings*.

3 Fitting tile
==============

The tile fits amplitude A and background B (20-bit), position x and y and
width s (Q8.8 pixels, region coordinates) to a 7x7 region. It keeps no copy
of the pixels and reads the region again from its spot SRAM on every pass.

A pass takes one region pixel every ``ceil(15 / LANES)`` cycles. The front
end computes the model value from a 512-entry exponential table, the
residual and the Jacobian terms, and the product lanes form the 15 products
of each pixel. Twenty running sums of 40 bits are kept. Each has its own
adder with saturation and clear, fed by a product register of one fixed lane,
so every sum can take a product in any cycle. The loop from a sum register
through its adder, saturation and clear select back to the same register
holds no other register and has no timing exception. Its worst setup slack
is reported as its own figure.

After a pass the sums are normalised and rounded to nearest even into the
solver word. The step decision is taken from the squared residual. The solver
adds the power-of-two damping and solves the 5x5 system by a square-root-free
Cholesky factorisation with a pivot floor. The fit stops when the x, y and
width steps are under 1/64 pixel and the amplitude and background steps under
their limits, or at the iteration cap. The Cramer-Rao bounds on x and y come
from the undamped factorisation of the accepted point. The microarchitecture
and schedule are given in *Fitting tile*.

The cycle budget of one iteration at three lanes is given below. An
iteration runs from the fetch request of its pass to the updated parameters.

.. table:: Iteration budget at three lanes

   ============================================  ========
   Step                                          Cycles
   ============================================  ========
   pass, 49 pixels at 5 cycles                   245
   front end, lanes and accumulate drain         15
   region fetch, requested during the solve      0
   normalise, damp and solve                     110
   update, convergence test and step decision    10
   total, against the bound of 400               380
   ============================================  ========

LANES is the sizing parameter, planned at 3 and accepted from 2 to 4. At two
lanes a pass alone takes 49 x 8 = 392 cycles, so the bound can be met only
with three or four lanes.

4 Memories
==========

All fourteen SRAM macros are placed at the top level and come from the kit.
Each stands behind a wrapper with ``A_DLY`` and ``B_DLY`` tied high and the
BIST inputs tied off. Read data has a clock-to-output of about 5.3 ns at the
slow corner, so every read port is registered at the macro pins with no
logic in between.

.. table:: SRAM macros

   ================  ================================  =====  ================
   Use               Macro                             Count  Size (um)
   ================  ================================  =====  ================
   raw lines         RM_IHPSG13_1P_256x64_c2_bm_bist   8      784.48 x 118.78
   filtered lines    RM_IHPSG13_1P_256x64_c2_bm_bist   2      784.48 x 118.78
   spot regions      RM_IHPSG13_2P_256x32_c2_bm_bist   4      702.83 x 136.97
   ================  ================================  =====  ================

5 Clocks and modes
==================

``core_clk`` clocks everything except the read side of the result FIFO and
the output stage, which run on ``fabric_clk``. The two clocks are
asynchronous. Every crossing is bounded by a maximum delay of at most 6.0 ns
with no hold check, and no clock groups or full false paths are used.

.. table:: Clocks

   ==============  ============  =============  ==================  =================
   Clock           Period func   Period shift   Setup uncertainty   Hold uncertainty
   ==============  ============  =============  ==================  =================
   ``core_clk``    7.52 ns       50 ns          0.22 ns             0.05 ns
   ``fabric_clk``  10.0 ns       50 ns          0.30 ns             0.05 ns
   ==============  ============  =============  ==================  =================

In mode ``shift`` both clocks run at 50 ns, ``scan_en`` and ``test_mode``
are 1, and each clock domain has its own chains. Each tile has two chains. At
the top the tile chains and the top's own segments form eight core chains,
and the fabric domain has one chain of its own.

Clock gates are instantiated through a wrapper of ``sg13g2_slgcp_1`` with
the test enable on ``scan_en``. Each tile gates its front end, lanes, sums
and solver when idle. The line store saves power through the SRAM memory
enables.

The SRAM clock pins are clocked about 0.6 ns before their registers. At the
slow corner the SRAM data inputs need up to 1.05 ns of hold against a
register clock-to-output of about 0.43 ns, so with equal arrival about 900
pins would need delay cells. The early clock closes that hold and gives the
5.3 ns read path 0.6 ns more, while the inputs keep over 5 ns of setup slack.

The top's clock tree has three parts. The tree builder clocks the top's own
registers from a root placed behind a chain of buffers at the clock pin. Each
tile clock pin has a branch of its own from the clock pin, which drives it
early by the tile's insertion delay as the tile's slow timing view gives it
(the midpoint of its minimum and maximum clock tree paths). The root chain is
as long as the latest tile needs, and the other tiles' branches get buffers
at their pins to match. Each SRAM clock pin gets a buffer beside it, fed from
the tree net whose arrival is nearest to the target lead. The targets are
given in the following table, as the mean of the early and late arrival of
the rising edge. The flat clock check measures them on every routed top.

.. table:: Clock arrival targets

   ===============================================  ===================  ===================
   Item                                             Slow corner          Fast corner
   ===============================================  ===================  ===================
   mean of each tile's registers less the mean      -0.25 to +0.25 ns    -0.25 to +0.25 ns
   of the top's registers
   lead of each SRAM clock pin on the mean of the   0.40 to 0.80 ns      0.15 to 0.80 ns
   registers that drive and take its data
   ===============================================  ===================  ===================

6 Floorplan
===========

6.1 Outline
-----------

The outline is an L around the sensor-correction block: a bounding rectangle
W x H less a notch of 0.4 W x 0.4 H at the lower left. Where the flow cannot
carry a rectilinear die to GDS, the die is the bounding rectangle with hard
placement and routing blockages on Metal1 to TopMetal1 over the notch. The
block never uses TopMetal2, and its abstract leaves the notch free for the
neighbour.

The outline was frozen at RTL freeze from the routed areas of that point
(section 7.1). The frozen figures are given in the following table.

.. table:: Frozen outline

   ==============================  ========================  =====================
   Item                            Limit                     Implemented
   ==============================  ========================  =====================
   tile die                        square, at most           1,315.20 x 1,312.92 um
                                   1,315.3 um a side,
                                   1,730,000 um2
   tile core                       10.08 um ring margin      1,295.04 x 1,292.76 um
   top bounding rectangle          13,720,000 um2            4,550.88 x 3,012.66 um
                                                             (13,710,254 um2)
   notch                           0.4 W x 0.4 H             1,820.64 x 1,205.82 um
   ==============================  ========================  =====================

W holds T2 and T3 right of the notch with their 20 um channel and a gap g of
40 um on each side, W = (2 w + 20 + 2 g) / 0.6 for tile width w, rounded up
to the site. H is the largest whole number of rows that keeps W x H within the
frozen area. The notch corner is rounded up to the site and the row.

.. code-block:: text

    y=H +-----------+-----------+--------------------------------+
        |  T0 MX    |  T1 MX    | raw pairs 0-1,    raw pair 3,  |
        |           |           | 2-3 and 4-5       filter pair  |
        | pins v    | pins v    | (column A)        (column B)   |
        +-----------+-----------+                                |
        | spot0 MX    spot1 MX  | detector, extractor  packer,   | res_*,
        | region readers        | spot2 R0    spot3 R0  FIFO     | fabric_clk
   0.4H +--------------------+ notch corner                      |
        |                    |  +-----------+-----------+        |
        |  notch (sensor     |  |  T2 MY    |  T3 MY    |        |
        |  correction block) |  |    pins ^ |    pins ^ |        |
    y=0 +--------------------+--+-----------+-----------+--------+
        x=0               x=0.4W                                 x=W

6.2 Placement of blocks
-----------------------

The tile has all its signal pins on its north edge within 445 um of its west
end (R0), from 20.16 um at a pitch of three Metal4 tracks (1.44 um), and its
port registers stand in a strip under them. Tiles are never rotated by 90
degrees.

T0 and T1 lie along the top edge at the far end of the upper arm in MX, so
their pins face down onto the band above the notch. T2 and T3 lie along the
bottom edge of the right arm in MY, so their pins stand at their east ends
and face the corner region right of T1. Each pair is 20 um apart, within the
30 um channel limit. T0 keeps g from the left edge, T2 g from the notch edge
and T3 g from the right edge. The tiles are taller than the notch, so T1
stands about 364 um above T2. No tile has pins in that column, which carries
the pixel stream, the spot SRAM write port of T0 and T1, and the results,
tags and queue handshakes of T0 and T1 (about 460 wires against about 1,490
horizontal tracks).

Each tile's spot SRAM is centred on the tile's pins, with its pin edge facing
them across a reader gap of 100 um that holds the region reader and its
slices. The SRAMs of T0 and T3 are held at the core edge, 127 um from the
centre of their tile's pins. The spot SRAMs of T0 and T1 stand in MX in the
band above the notch, and those of T2 and T3 in R0 over their tiles. The band
is 483 um tall and holds these two SRAMs in one row, the region readers of
T0 and T1 and the input stage.

Every macro origin is taken from the routing tracks, so that a tile's Metal4
pins all lie on the top's Metal4 tracks. In top run 20, T0 and T2 stood at
x = 40.00 and 1,860.64 um, 0.16 um off those tracks. The core grid keeps a
halo of 5 um from the tiles. Its Metal4 straps otherwise ended 0.76 um short
of the pin edges of T0 and T1, and a pin above a strap could be reached only
by a jog across the next pin's track (*Localizer top level on the frozen
outline*, section 3).

The corner region right of T1 and above T2 and T3 holds the row buffer in two
columns of facing pairs (R0 over MX) whose pin edges face a shared channel of
80 um, with a halo of 40 um elsewhere. Because the SRAMs block Metal2 to
Metal4, a pair's data and address buses (about 280 nets) leave its channel
only at its ends, on Metal3 and Metal5, and with one end closed global
routing overflowed at the other in top run 11. So every channel is open at
both ends. The space that the two columns leave in the corner region is
shared equally by three mouths of about 94 um: between T1 and column A,
between the columns, and between column B and the right edge. Column A holds
the four raw pairs and reaches down to 40 um above the spot SRAMs of T2 and
T3. Column B holds only the filter pair, at the top edge. With a second raw
pair in column B, the mouths were the only vertical tracks on Metal2 and
Metal4 across the corner region, and the trial global route of this outline
overflowed there by 3,463 (*Localizer top level on the frozen outline*,
section 1). The detector and the
extractor stand beside the row buffer's read registers in the mouths and
under column B. The packer, the result FIFO and the output stage sit under
column B against the right edge, where ``res_*`` and ``fabric_clk`` enter
above the spot SRAM of T3.

The pixel pins and ``core_clk`` sit on the notch's horizontal inner edge
within 300 um of the notch corner. The vertical inner edge carries no pins,
because T2 stands beside it. The core reset, test, fabric chain and
drop-count pins sit on the top edge between the row buffer columns. Each tile
chain ends on a top scan output with the 3.0 ns budget of every port, so the
chains of T0 and T1 enter and leave on the left edge between spot0 and T0,
and those of T2 and T3 on the right edge between T3 and its spot SRAM. On
the top edge they were 4.8 mm from T0 (-2.01 ns at the trial placement). Macro, pin and blockage
placement are scripts that compute every position from the outline and the
measured macro and tile sizes, including the tile's pin span.

6.3 Power grid
--------------

The tile grid uses Metal1 rails, Metal4 vertical straps and Metal5 horizontal
straps, which are the tile's supply pins. The top grid uses Metal1 rails,
Metal4 and Metal5 straps, Metal5 straps across each SRAM's Metal4 supply
pins, and TopMetal1 vertical straps as the top's supply pins. TopMetal1
crosses the tiles and joins their Metal5 pins. Static IR drop is shared as
1.0% inside a tile and 1.9% at the top, 2.9% in all against the limit of 3%.

7 Budgets
=========

7.1 Area
--------

The outline was frozen at RTL freeze from the routed standard-cell areas of
that point, tile run 11 and top run 19f, and the SRAM area, as shown in the
following table.

.. table:: Area at RTL freeze

   ======================================================  ===============
   Item                                                    Area
   ======================================================  ===============
   tile standard cells, routed (tile run 11)               968,975 um2
   tile core at 58% utilization                            1,670,650 um2
   tile die, core with the ring margin, at most            1,730,000 um2
   top standard cells, routed (top run 19f)                1,005,798 um2
   top SRAMs (10 x 93,180 + 4 x 96,266)                    1,316,871 um2
   L core outside the tiles at 52% utilization             4,466,700 um2
   L core with four tiles at their maximum                 11,386,700 um2
   bounding rectangle of that L with the ring margin       13,711,000 um2
   bounding rectangle as frozen                            13,720,000 um2
   ======================================================  ===============

Top utilization is the area of the top's own standard cells and SRAMs over
the L-shaped core less the four tile footprints. Tile utilization is its
standard cell area over its core. Both are measured on the final database.
The implemented top outline leaves 4,472,271 um2 of L core outside the tiles,
so 52% is reached at 1,008,709 um2 of the top's own cells, and the tolerance
of 0.5% spans 986,349 to 1,031,072 um2. Top run 19f's cells (1,005,798 um2)
would read 51.9%, and top run 19's (971,217 um2) 51.1%.

7.2 Timing
----------

Pixel inputs and ``pix_tready`` have 3.0 ns outside the block, which leaves
4.30 ns inside after the 0.22 ns uncertainty. The result stream has 5.0 ns
outside each way, which leaves 4.70 ns inside. Every other port has 3.0 ns
outside. Port delays count from the mean clock arrival at the registers.
Crossings are bounded at 6.0 ns. Analysis uses 5% on-chip variation, early
and late, on cells and nets.

8 Risks
=======

The main risks and the measures taken are listed below.

.. table:: Risks

   ==========================================  ===================================================
   Risk                                        Measure
   ==========================================  ===================================================
   40-bit sum loop beside the multipliers      one lane per sum, product registered before the
                                               adder, sums placed together, own slack figure
   solve chain within the iteration bound      cycle budget above, lanes reused for the solve,
                                               iteration time measured by the benches
   region streams across the arms              each spot SRAM facing its tile's pins, register
                                               slices on the result and job routes
   SRAM read path of 5.3 ns                    read registers at the macro pins, SRAM clocks early
   congestion at SRAM pin edges                facing pairs with a shared channel open at
                                               both ends, halos
   ==========================================  ===================================================
