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
The input is never stalled: ``pix_tready`` is high whenever the core domain
is out of reset. A candidate that finds no free buffer is dropped and
counted on ``spots_dropped``.

A frame time at 250 frames/s is 531,900 core cycles. At the specified
density of about 1,000 spots per frame and five iterations a spot, a tile is
busy for about 1,950 cycles per spot, because the first pass of the next spot
is fetched during the Cramer-Rao step and the result leaves while the next
fit runs. Four tiles then offer 4 x 531,900 / 1,950 = 1,090 spots per frame
time. The expected loss at random arrival is reported by the sustained
workload run as ``spots_dropped``.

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

.. code-block:: text

    y=H +---------+---------+--------------------------------+
        |  T0 MX  |  T1 MX  |  row buffer: four SRAM pairs,  |
        |  pins v |  pins v |  each pair facing a channel    |
        +---------+---------+  with detector logic           |  res_*,
        |  fifth SRAM pair, 3 spot SRAMs, extractor,  spot   |  fabric_clk
        |  dispatcher, region readers  SRAM, packer, FIFO    |  on the right
   0.4H +----------------------+ notch corner                |  edge
        |                      |  +---------+---------+      |
        |   notch (sensor      |  |  T2 R0  |  T3 R0  |      |
        |   correction block)  |  |  pins ^ |  pins ^ |      |
    y=0 +----------------------+--+---------+---------+------+
        x=0                 x=0.4W                          x=W

6.2 Placement of blocks
-----------------------

The tile die measures 1,320 x 1,320 um, with all its signal pins on its
north edge. T0 and T1 lie along the top edge at the far end of the upper arm, mirrored
about the x axis, so their pins face down into the corridor above the notch.
T2 and T3 lie along the bottom edge at the far end of the right arm in R0,
pins up. Tiles are never rotated by 90 degrees. Each pair is 20 um apart,
within the 30 um channel limit. T2 keeps a gap g from the notch edge and T3
the same gap from the right edge.

The pixel pins and ``core_clk`` sit on the notch's inner edges within 300 um
of the notch corner, and on the vertical edge only above the tile height plus
g. The row buffer SRAMs are placed in facing pairs (R0 over MX) whose pin
edges face a shared logic channel, with a halo of 40 um elsewhere. Four pairs
and one spot SRAM stand in a column right of T1, the spot SRAM lowest. The
column stands midway between T1 and the right edge, so that both ends of each
pair's channel open onto logic, and these channels are 110 um wide. Because
the SRAMs block Metal2 to Metal4, a pair's data and address buses (about 280
nets) leave its channel only at the ends, on Metal3 and Metal5. With the
column against T1 and one end open, global routing overflowed at that end
with channels of 50 and 80 um. The fifth pair keeps an 80 um channel. The fifth pair and three spot SRAMs stand under T0 and T1
beside the notch corner, with the spot SRAM pins towards the dispatcher. The
region streams run in the corridors under T0 and T1 and over T2 and T3, with
a register slice at each end and one midway where a route exceeds 1.2 mm.
The packer, the result FIFO and the output stage sit against the right edge,
where ``res_*`` and ``fabric_clk`` enter.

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

The first estimate is given below. It is replaced by measured figures at the
first synthesis, and the outline is fixed at RTL freeze.

.. table:: Area estimate

   =========================================================  ===============
   Item                                                       Estimate
   =========================================================  ===============
   tile standard cells after scan, tree and repair            0.35 mm2
   tile core at 58% utilization with a 10 um margin           0.60 mm2
   top standard cells after scan, tree and repair             0.29 mm2
   top SRAMs (10 x 0.0932 + 4 x 0.0963)                       1.317 mm2
   top area at 52% utilization, halos and corridors included  3.09 mm2
   L-shaped core, top area plus four tile footprints          5.65 mm2
   bounding rectangle, of which the L is 84%                  6.73 mm2
   =========================================================  ===============

Top utilization is the area of the top's own standard cells and SRAMs over
the L-shaped core less the four tile footprints. Tile utilization is its
standard cell area over its core. The right arm holds two tiles side by side
with their gaps, so W = (2 w + 20 + 2 g) / 0.6 for tile width w. With
w = 800 um and g = 40 um, W = 2.84 mm. The upper arm holds the tiles, the
fifth SRAM pair, a spot SRAM row and the corridor, so H is at least
(h + corridor + 288 + 40 + 137 + 40) / 0.6 for tile height h, and the larger
of that value and the area-derived one is taken.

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
   region streams across the arms              narrow streams, register slices, pins facing the
                                               corridors
   SRAM read path of 5.3 ns                    read registers at the macro pins, SRAM clocks early
   congestion at SRAM pin edges                facing pairs with a shared channel open at
                                               both ends, halos
   ==========================================  ===================================================
