.. ==========================================================================
.. routing.rst : clock tree and routing runs of the localizer top level
.. ==========================================================================

====================================
Localizer top level, first routing
====================================

1 Runs
======

Run 9 took the placed database of run 8 through the clock tree and into
global routing, to prove the stages. Run 10 is a full rebuild from synthesis
on the RTL with the corrected detector, against the views of tile run 7.
Run 11 repeats run 10 from the floorplan with wider SRAM pin channels. The
routing stages ran on 8 threads, except the trial global routes of run 9 on
6. Slacks are at the slow corner in mode ``func``.

2 Run 9, clock tree
===================

The first tree read a worst setup slack of -190.8 ns. Two faults of the flow
set it, neither of the design:

* The tile's views from placement gave its clock pin a clock tree path of
  33 ns, written from an unbuffered clock net. The tree builder balanced the
  register tree against it and built 24 to 25 buffer levels. The top now
  waits for views written from the tile's clock tree or its routed
  database (1.94 ns at the slow corner in tile run 8).
* ``scan_en`` and ``test_mode`` are held by case analysis in the top's
  functional SDC, so placement never buffered them. Freed after the tree,
  ``scan_en`` drove 7,271 pins unbuffered (37.7 ns). The flow SDC
  ``flow/localizer/localizer.sdc`` now frees both with hold timing only,
  and the repair after the tree starts with slew and fanout repair.

.. code-block:: text

   7271   33.086   37.712   71.498 ^ scan_en (in)
                   0.000   71.498 ^ u_stream_front.u_input.beat_data[29]$_DFF_P_/SCE
                          -45.625   slack (VIOLATED)

After both fixes the tree and its repair gave -0.492 ns, all of it on the
scan outputs' functional budget, and +0.049 ns of hold.

3 Run 9 and 10, global routing
==============================

Global routing overflowed around the line SRAM column, in gcells of two to
six tracks near the SRAMs' pin edges at their east end:

.. code-block:: text

   Metal3         1012496        309752           30.59%             2 /  0 / 30
   Metal5         1534371        151982            9.91%             2 /  0 / 90
   Total          4193636        697231           16.63%             5 /  1 / 123

Less reserve on Metal3 and Metal5 did not clear it (123 and then 237 edges
over). With the overflow allowed, the antenna repair inserted 334 diodes
and its incremental route then stopped the run:

.. code-block:: text

   [INFO GRT-0015] Inserted 334 diodes.
   [ERROR GRT-0232] Routing congestion too high. Check the congestion heatmap in the GUI.

Each pair of line SRAMs faces its pin edges across a 50 um channel, which
carries both SRAMs' 64-bit read and write data, address and controls out of
its east end. Run 11 widened that channel to 80 um, which made the die
49 um taller (3,413 um), and every global route call now allows the
residual overflow so that the detailed router can take it up.

4 Run 11
========

Run 11 placed at -0.234 ns and read -0.802 ns after the tree, with +0.050 ns
of hold. Its global route still overflowed, by 192 edges, and in the same
places: the east ends of the channels between ``g_raw[4]`` and ``g_raw[5]``
and between ``g_raw[6]`` and ``g_raw[7]``.

.. code-block:: text

   Metal3         1051382        296158           28.17%             2 /  0 / 51
   Metal5         1594953        137309            8.61%             4 /  0 / 129
   [INFO GRT-0015] Inserted 382 diodes.

Of the 377 net names in the overflowing gcells, all are read data and
write data (``macro_out``) of the line SRAMs. The channel width is
therefore not the cause. Every pin of a pair sits on the channel's edges
and its net must run east along the channel to the row buffer logic, on
Metal3 and Metal5 only, because Metal2, Metal4 and TopMetal1 are vertical.
Near the east end nearly all of a pair's 300-odd nets cross one vertical
cut. The run was stopped in the antenna repair, and the top is not routed
in this pass.

The fix is in the floorplan: turn the line SRAMs so that their pin edges
face the row buffer logic (R90 or R270), or place that logic in the
channels, so that no channel carries a pair's whole bus to one mouth. Both
change the outline arithmetic in ``flow/localizer/geometry.tcl``.

5 Runs 12 to 14, both channel ends open
=======================================

Global route of run 11's tree database, repeated in a scratch session in
under a minute, reproduced its overflow (194 edges). Taking every Metal5
strap off the SRAMs did not lower it (225 edges), so the straps were not
the cause. The overflowing gcells lie in the last 170 um of the channel of
the third pair and over its SRAMs next to it. Metal2 to Metal4 are blocked
over the SRAMs, so a pair's 64-bit read and write buses, its address and
its controls can leave the channel only at its ends, on the channel's own
Metal3 and Metal5 tracks (about 310 at 80 um).

Run 12 moved the column to the middle of the right arm, so that both ends
of every channel open onto logic, and run 13 widened the four raw pair
channels to 110 um, which the right column's height allows without raising
the die. Run 14 is run 13 with the upper arm's height corrected for the
notch edge's rounding to a row, which had left spot SRAMs 0 and 1 37.2 um
from the fifth pair, against the halo of 40 um. The die is now
4,566.7 x 3,420.9 um. The overflow on the tree database went as shown
below; the Metal3 reserve at route time was then lowered from 0.30 to
0.15, with Metal3 at 23% of its capacity overall.

.. table:: Global route overflow on the tree database

   ==========================================  ===============  ===============
   Floorplan                                   Metal3 reserve   Overflow edges
   ==========================================  ===============  ===============
   run 11, column against T1, 80 um channels   0.30             194
   run 12, column in the middle                0.30             25
   run 13, 110 um channels                     0.30             21
   run 13, 110 um channels                     0.15             0
   ==========================================  ===============  ===============

Diodes now stand beside the 364 tile inputs and the 600 gates that tile
outputs drive, since the tile's abstract carries no antenna areas and the
top's repair cannot see those nets. Run 14's global route had no overflow,
and its antenna repair inserted 140 diodes without a routing failure.

6 Runs 14 and 15, detailed routing
==================================

Run 14's detailed route fell from 15,686 markers to 1,451 in nine passes
and then stalled, in the row buffer column. Two faults of the abstracts
and the kit, not of the design, made most of them:

.. code-block:: text

    838 Short          Metal4     signal net against VDD over a line SRAM
    225 Metal Spacing  Metal5
    206 Metal Spacing  TopMetal1  two signal nets on neighbouring tracks
    108 Short          TopMetal1

* The line SRAM's abstract obstructs Metal2 and Metal4 only in part (201
  Metal4 rectangles), so the router ran signal wires over the array between
  its Metal4 supply pins and shorted to them. The route stage now blocks
  Metal2 and Metal4 over every SRAM except a 1 um strip along its pin edge
  (``flow/localizer/sram_blockages.tcl``).
* The kit's TopMetal1 pitch is 2.28 um while its width and spacing are
  1.64 um each, so wires on neighbouring tracks always break the spacing
  rule. The route stage makes TopMetal1 tracks at 3.28 um.

Run 14 was stopped, and run 15 routed run 14's tree database again with
both changes. Global route had no overflow and the antenna repair inserted
139 diodes. Detailed routing went to 0 markers in the ninth pass:

.. code-block:: text

   14828  2898  2399  51  33  32  31  31  0

Runs 12 to 15 were synthesized and placed against the tile views of tile
run 8e. The tile views were replaced by those of run 9e while run 15
routed. The tile's abstract (pins and obstructions) is the same in both,
so the routing holds, but the top's repair worked with the older tile
timing, and a rebuild from these sources places against the newer views.

.. table:: Top runs after placement

   =====  ==================================  =========  ===========  ==========  ==========
   Run    Change                              Placed     After tree   Hold        Routing
   =====  ==================================  =========  ===========  ==========  ==========
   9      trial on run 8's placement          +0.060     -0.492       +0.049      overflow
   10     rebuilt RTL, freed test inputs      -0.296     -0.334       +0.048      stopped
   11     80 um SRAM pin channels             -0.234     -0.802       +0.050      overflow
   12     column in the middle of the arm     -0.23      -0.213       +0.050      25 edges
   13     110 um raw pair channels            -0.02      -0.248       +0.052      21 edges
   14     run 13, notch rounding allowed for  -0.05      -0.216       +0.049      no overflow
   =====  ==================================  =========  ===========  ==========  ==========

Run 10's placed worst path ends at ``u_stream_front.u_detector.peak``,
through the gate that the detector's overflow fix added to the
confirmation path.

7 Runs 16 and 17, repair at global route
========================================

Top run 15's sign-off (``signoff run signoff/localizer.toml -j 8``) read
-3.728 ns of setup on 377 endpoints and -0.456 ns of hold on 43, with 411
slew and 137 capacitance misses, led by the line SRAMs' ``A_DOUT`` pins at
273 fF against their 64 fF limit. The flow had never repaired the top with
routed or global-route parasitics, so long routed nets behind weak cells
went unseen, as in tile run 8. Its other findings were the tiles' constant
result bits and reset pins without a crossing entry, the shift-mode path
from ``core_rst_n`` through the reset bypass to ``pix_tready`` against the
port's 20 ns budget, and an abstract mismatch, because runs 12 to 15 were
placed against the views of tile run 8e. Each was mended in the
configuration or the shift SDC. Its IR drop passed with the chip feed
points, and its gate-level simulation failed in every run (not traced).

Run 16 tried the repair with global-route parasitics on run 14's tree
database and reached -0.016 ns of setup with no hold miss before detailed
routing. It was stopped, and run 17 rebuilt the top from synthesis against
the views of tile run 9f with that repair. After the tree it read +0.026 ns
(1,185 hold buffers), after the repair at global route -0.107 ns and
+0.051 ns, with no overflow, and detailed routing ended with no marker
after three antenna rounds. A partial sign-off (timing, electrical, clocks,
crossings, constraints, macros, routing and antennas) gave the figures
below. Its DRC, LVS, IR drop, gate-level and equivalence checks have not run.

.. table:: Top sign-off, runs 15 and 17

   ==============================  ====================  ====================
   Figure                          Run 15                Run 17
   ==============================  ====================  ====================
   setup slack, func, slow         -3.728 ns (377)       -2.205 ns (210)
   hold slack, slow                -0.456 ns (43)        -0.268 ns (20)
   slew misses, slow               411 pins              146 pins
   capacitance misses, slow        137 pins              109 pins
   clock pin slew, typical         593 ps (5 pins)       311 ps (9 pins)
   shift output setup              -15.68 ns             met
   abstract of the tile            differs               matches
   ==============================  ====================  ====================

The worst setup path still runs from the stream front's pass line register
into the row buffer's pass masks, and the capacitance misses are the line
SRAM read registers driving their loads across the channel ends. A repair
on the routed top with sign-off's parasitics, as the tile has, is the next
step.

8 Run 17e, first repair on the routed top
=========================================

``flow/localizer/eco_timing.tcl`` repairs the routed top as the tile's
script does: sign-off's parasitics at all three corners, ``repair_design``,
one buffer on each constant net over the slew limit, setup repair with a
0.20 ns margin and no buffer removal, hold repair, and a detailed route of
the touched nets only. On run 17 it added 39 buffers in 274 nets and 55
slew buffers, stopped setup repair at -0.581 ns, inserted 88 hold buffers,
and routed 899 nets again to no marker after one antenna round. Sign-off of
the result (everything but DRC, LVS, mutants and coverage, out
``build/signoff/localizer_run17e``) read:

.. table:: Top sign-off, runs 17 and 17e

   ==============================  ====================  ====================
   Figure                          Run 17                Run 17e
   ==============================  ====================  ====================
   setup slack, func, slow         -2.205 ns (210)       -2.617 ns (234)
   hold slack                      -0.268 ns (20)        +0.007 ns
   recovery, shift, slow           met                   -0.677 ns (93)
   slew misses, slow               146 pins              17 pins
   capacitance misses, slow        109 pins              73 pins
   clock pin slew, typical         311 ps (9 pins)       316 ps (10 pins)
   antenna                         clean                 4 nets over
   gate-level simulation           not run               passes
   equivalence, rtl                not run               pass
   IR drop                         not run               passes
   ==============================  ====================  ====================

Setup got worse because the new buffers were sized for no wire. The log
shows ``EST-0027 no estimated parasitics`` at every repair step: with only
the extraction loaded, a net that the repair creates or changes has no
parasitics. The worst path now runs through a ``sg13g2_buf_1`` that the
repair added, driving 272 fF with 1.71 ns of slew:

.. code-block:: text

     4  272.7465    1.7124    1.3359    6.3686 ^ fanout40208/X (sg13g2_buf_1)
                                       12.8463   data arrival time
                                       -2.6166   slack (VIOLATED)

The recovery misses in shift mode come from the same weak buffers on the
reset bypass, and the four antenna nets from the second detailed route,
which no check followed.

The gate-level simulation passes because the tile's RTL changed (section
9). Equivalence and ``rtl`` pass once both designs hold the tiles' scan
inputs low with ``scan_en`` low (``[[inserted]]`` in the sign-off
configuration); run 17's netlist pairs every register, so the result FIFO
storage that run 15's netlist renamed no longer needs an entry.

9 Gate-level simulation and the tile's clock gates
==================================================

Every bench run of top run 15's sign-off failed on the synthesized and the
final netlist, with fit records of other spots, and passed on the RTL. The
records were paired with the wrong jobs:

.. code-block:: text

   ERROR at core cycle 8610: record differs from the model
       got      frame 0 origin 80,34 it 4 st 1 x 02fb y 0312 w 016b crb 0002,0002 a 1919 b 151
       expected frame 0 origin 80,34 it 3 st 1 x 0290 y 02b3 w 0143 crb 0009,0009 a 479 b 165

At the top the gate-level simulation runs the tile as its RTL, and every
register starts at a random value. The tile's reset synchronizer can then
power up low, so its ``rst_n`` is low from time 0 and never falls. The gate
enables reset to 0, which closes every clock gate for the whole reset, so
the solver, front end, lanes and sums see neither a clock edge nor a reset
edge and keep their random state. A simulator applies an asynchronous reset
only on an edge. In tile 1 of seed 1, ``u_solver.phase_hot`` held
``10101111000`` through the reset and ``fetch_valid`` rose with no job in
the first cycle after it. The same RTL started at random fails the same
way, while from all zeros (the RTL bench) or all ones it passes. The top's
own netlist flops get a power-on pulse in the simulation, and the tile's
own gate-level run uses its netlist, so neither showed it. In silicon the
reset pins are level-sensitive and clear these registers.

The gate enables now reset to 1 (``rtl/fit_tile/fit_tile.sv``), so every
gated unit is clocked during reset. With that change, 60 of 60 runs (12
tests, five start states) pass on both of run 15's netlists in a
reproduction of the sign-off's simulation, and run 17e's gate-level check
passes. The tile's layout has to be rebuilt for it (tile run 10). The
benches still check two handshake outputs at the first edge, before an
edge-driven reset has acted. Started at random, about 6 of 20 top bench
seeds and some tile seeds fail there; the sign-off's RTL bench starts from
zeros and is not affected.

10 Run 18, second version of the repair
=======================================

Run 18 applied the second version of ``flow/localizer/eco_timing.tcl`` to
run 17's routed database: two delay cells on each of the eight tile scan
inputs, placement estimates under sign-off's extraction, ``repair_design``
with a maximum wire length of 800 um, no ``sg13g2_buf_1`` or
``sg13g2_buf_2`` in the repair, a 0.20 ns setup margin and a 0.05 ns hold
margin. Three earlier tries stopped: with ``EST-0005`` (a global-route
estimate before the whole design had a global route), with ``RSZ-0074``
(trees built from global routes of a congested net), and with
``DRT-0352`` (antenna repair after detailed routing, whose guides the
router refused), each mended in the script. Before detailed routing the
repair read -0.158 ns of setup at the slow corner and +0.054 ns of hold,
with 4,762 nets to route again and 282 antenna diodes inserted on the
global route. The build machine was replaced while detailed routing ran,
which removed the build folder, so run 18 has no routed result and no
sign-off.

11 Run 19, rebuilt with the two-stage pass masks
================================================

Run 19 rebuilt the top from synthesis with the row buffer of commit
7d97bf1 (pass masks over two register stages, one-hot read selects),
against the implementation views of tile run 11 (its routed database
before repair), while the tile's repair rounds ran. It placed at +0.109 ns,
read -0.063 ns of setup and +0.051 ns of hold after the tree, and -0.237 ns
after the repair at global route (93 endpoints repaired, no overflow).
Detailed routing took 22 minutes on 8 threads to no marker. Sign-off's
timing of that database (``build/signoff/localizer_base19``, slack,
electrical and clocks only, on the implementation views) read:

.. code-block:: text

   fail setup/func/slow_1p08V_125C: -0.2174 ns (at least 0),
   link[3].u_region_reader.order_head[0]$_DFFE_PN0P_/Q to u_dispatcher.occupied[19]$_DFFE_PN0P_/D;
   26 of 16075 endpoints miss, by 2.347 ns in all
   fail hold/func/slow_1p08V_125C: -0.1189 ns (at least 0),
   u_stream_front.u_rows.filter_data[47]$_DFFE_PN_/Q to u_stream_front.u_rows.g_filter[0].u_line.u_macro/A_DIN[47]

The row buffer's pass paths no longer lead the list, against -2.205 ns in
run 17. The electrical misses were 113 pins over the slew limit at the slow
corner (SRAM data inputs at 1.21 ns against 0.595 ns) and 69 over the
capacitance limit, and seven read registers' clock pins read 231.6 ps of
slew at the typical corner.

The first repair on it stopped with ``EST-0104 inconsistent parasitics
state``, because the clock buffers split tree nets after the extraction
had been read; the parasitics are now loaded again after them. The
second completed, but its sign-off was worse than the routed database
before it: setup -1.529 ns (140 endpoints), with
``sg13g2_dlygate4sd3_1`` taken by ``repair_design`` as a fanout buffer
(2.48 ns into 361 fF), hold -0.337 ns at a spot SRAM's address, recovery
-0.426 ns in shift mode, 18 nets without parasitics (the delay-cell and
clock-buffer nets, added before the incremental global route started, had
no guides and were never routed), 119 antenna nets (its antenna round
stopped with ``DRT-0352``), and a netlist that Yosys and Verilator
refused, since each delay cell and its output net shared a name. The
script now starts the incremental route before the first edit, names the
delay nets apart, keeps delay cells out of every repair but hold, and the
run was stopped before its DRC and LVS ended.

The third repair (run 19e) read -0.218 ns and -0.293 ns before it, put
nine clock buffers on tree nets over the slew target, 1,185 buffers in
1,283 nets by ``repair_design``, 32 slew buffers and 91 hold buffers, and
read -0.075 ns and +0.051 ns before routing 1,275 nets again. Detailed
routing ended with no marker; the antenna round after it stopped with
``DRT-0352``, so the database before that round stands. Its sign-off
(``build/signoff/localizer``, with ``--record``; its DRC had not ended
when this record was written) read:

.. table:: Top sign-off, runs 19 and 19e

   ==============================  ====================  ====================
   Figure                          Run 19                Run 19e
   ==============================  ====================  ====================
   setup slack, func, slow         -0.217 ns (26)        -0.277 ns (6)
   hold slack                      -0.119 ns (10)        -0.279 ns (31)
   recovery, shift, slow           met                   -0.199 ns (16)
   slew misses, slow               113 pins              22 pins
   capacitance misses, slow        69 pins               22 pins
   clock pin slew, typical         232 ps (7 pins)       201 ps (3 pins)
   antenna                         clean                 112 nets over
   gate-level simulation           passes                passes
   equivalence                     passes                passes
   rtl register pairing            535 differ            535 differ  
   IR drop                         passes                passes
   ==============================  ====================  ====================

Run 19's column comes from ``build/signoff/localizer_base19`` (everything
but DRC, coverage and mutants, on the hand-off views). Run 19e's LVS
passes, with the tile a black box that the tile's own sign-off checked
(run 19's LVS compared the tile's implementation GDS with the hand-off
one, and differed). The new worst setup
path runs from the row buffer's extract line register into the
extractor's row pixels, and the hold misses sit at the spot SRAMs' read
addresses of link 3. One of the clock buffers (``eco_clock_buffer_3``) was
put on the tiles' clock net, whose pins read over the target, and adds
0.094 ns to the tiles' clock at the fast corner: flat timing
(``scripts/flat_run.py timing``) then reads -0.095 ns of hold from a region
slice into a tile's pixel store. The buffers should leave macro clock pins
out; that change has not been made or run.

Run 19f repeated the repair with clock buffers that leave macro clock
pins alone (five buffers instead of nine). Its sign-off
(``build/signoff/localizer_run19f``, every check but DRC, coverage and
mutants) read hold -0.011 ns on one endpoint and recovery -0.009 ns on
16, with the boundary hold of flat timing at +0.005 ns, LVS passing, 22
slew and 20 capacitance misses, clock slew of 314 ps at five address
registers and 118 antenna nets. Its setup read -1.013 ns on 8 endpoints
from the same extract line register as 19e, through a placement
``sg13g2_buf_1`` driving 493 fF with 3.11 ns of slew that the repair did
not resize:

.. code-block:: text

     1  492.6712    3.1089    2.1477    8.9026 ^ place32246/X (sg13g2_buf_1)
     1  115.6674    0.2027    1.0914    9.9940 ^ wire39923/X (sg13g2_buf_8)
                                      -1.0128   slack (VIOLATED)

Why the repair left that driver, and why 19e and 19f differ by 0.74 ns on
it, has not been traced.

Run 19e's full sign-off ended after its DRC (63 minutes), the first top
DRC to end. It found three markers of one rule:

.. code-block:: text

   fail rule/NW.b1: 3 of '5.1.NW.b1 : Min. PWell width between NWell regions
   (different net) is 1.8 um' at (3648.56, 3289.77) in localizer,
   (4040.84, 3022.80) in localizer, (3256.31, 3022.81) in localizer

They have not been traced. Its figures are the top's rows of
``runs/signoff.csv``.
