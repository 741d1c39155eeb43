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

3 Run 21
========

Run 20's markers came from T0's and T2's positions: at x = 40.00 and
1,860.64 um, neither a multiple of the 0.48 um Metal4 pitch, every pin of
both tiles lay 0.16 um off the top's Metal4 tracks. Every macro origin is
now taken from the tracks (``floorplan::track_shift``), and
``scripts/check_floorplan.py`` counts each macro's pins on track. All 243
pins of each tile are on track, and each SRAM has the best count any origin
gives (13 of 346 and 9 of 372), since the SRAM pins lie at every offset. The
check rejects a copy with T0 moved by 0.16 um (12 of 12 planted floorplan
faults caught). Antennas are repaired at global route with a ratio margin
of 30%, and the flow's antenna rounds after detailed routing are limited to
one.

.. table:: Run 21 by stage

   ==========================================  ==============================
   Stage                                       Figure
   ==========================================  ==============================
   after the tree's repair, setup / hold (ns)  +0.034 / +0.046
   global route overflow                       65 (Metal3 19, Metal4 20,
                                               Metal5 18, TopMetal1 7)
   after repair at global route (ns)           -0.413 / -0.003
   antenna violations at global route          406, then 0 (207 diodes)
   detailed route, first pass                  8 markers
   antenna round                               81 nets, 145 diodes
   detailed route, second pass                 16 markers, 5 antenna nets
   ==========================================  ==============================

Five of the first pass's markers were still Metal4 shorts at the south
pins of T0 and T1, now with the pins on track. The routed wires show the
cause: the core grid's Metal4 VSS straps ended 0.76 um below those tiles'
south edges (at y = 1,687.64 um, against the edge at 1,688.40 um), under
five pins. A wire into such a pin could only leave it by a Metal4 jog at
y = 1,687.98 um across the neighbouring pin's track:

.. code-block:: text

   net in_data[136] (pin at x = 396.00 um):
     Metal4 395.90 1687.88 396.10 1688.40     stub out of the pin
     Metal4 393.98 1687.88 396.10 1688.08     jog west, across x = 394.56
     Metal4 393.98 1641.50 394.18 1688.08     down the track at 394.08
   net in_data[135] (pin at x = 394.56 um):
     Metal4 394.46 1644.20 394.66 1688.40
   VSS strap Metal4 394.98 1591.16 397.18 1687.64

Above T2 and T3 the straps stopped 2.30 um from the pin edge, where a via
fits, so those tiles had none. The other three markers were Metal2 spacing
between the pixel pins on the notch edge and wires of cells placed under
them.

The top's repair round was tried on this run's routed database with
sign-off's extraction, which read -5.401 ns: a line SRAM read register
(``g_raw[3].u_line.read_data[25]``, ``sdfrbpq_1``) drove 1.067 pF into 16
loads at a slew of 6.65 ns. The flow had estimated that net with the
platform's Metal5 capacitance, less than half the extracted. The round made
1,638 new or resized cells and routed 12,241 nets again, and was stopped in
detailed routing. Run 21 has no signed-off figure.

4 Run 22
========

Run 22 takes the fitted wire RC (*Wire parasitics*), setup margins of
0.20 ns at placement and the tree and 0.05 ns at global route, a halo of
5 um between the core grid and the tiles, and two rows free of cells under
the pixel pins. The clock script's removal of a delay buffer now leaves a
buffer whose net also feeds an SRAM tap: with the new arrivals, the tree
stage stopped with ``FLW-0951`` after removing one whose net fed the tap of
spot1's ``A_CLK``.

.. table:: Run 22 by stage

   ==========================================  ==============================
   Stage                                       Figure
   ==========================================  ==============================
   placement, setup, slow (ns)                 +0.105 (core_clk), +0.382
                                               (fabric_clk)
   after the tree's repair, setup / hold (ns)  +0.180 / +0.050
   global route overflow                       75 (Metal3 13, Metal4 35,
                                               Metal5 25, TopMetal1 2)
   after repair at global route (ns)           -0.211 / +0.051
   antenna violations at global route          314, then 0 (186 diodes)
   detailed route, first pass                  0 markers
   antenna round                               77 nets, 173 diodes
   detailed route, second pass                 0 markers, 4 antenna nets
   ==========================================  ==============================

The global route's overflow was not brought to 0. It lies at the east end
of column A's channels (x = 3,500 to 3,600 um, y = 2,000 to 2,600 um,
horizontal) and at the west mouth (x = 2,800 um, vertical), in gcells that
straddle the SRAMs' pin edges, where only Metal5 crosses the SRAM and its
straps take part of that. Detailed routing cleared it in both runs.

The tiles' registers stand 0.025 to 0.084 ns before the top's mean and
0.018 ns after it, by the flow's estimate. Fifteen of the 18 SRAM clock pins
lead their registers by 0.42 to 0.69 ns. Raw line 7 (0.028 ns), raw line 5
(0.322 ns) and spot1's read port (0.399 ns) are short of the 0.40 ns floor.

The flow's final report of run 22 stopped with ``PSM-0069``: 398 fill cells
in the first row over the notch, west of the pixel pins, were off VSS. That
row has no VSS rail of its own, because the notch's Metal1 obstruction takes
the lower half of it, and its cells had reached the grid only through their
neighbours' rails east of the notch, a chain that the keep-out under the
pixel pins broke. The keep-out is now removed before the final report and
the window gets fill cells (``flow/localizer/fill_window.tcl``, 144 cells),
after which every shape of both supplies is connected.

Run 22's repair round on the routed database did not finish, and its
databases were not kept, so run 22 has no sign-off.

5 Run 23
========

Run 23 is rebuilt from an empty build folder, against the views of tile
run 14 rebuilt from the same sources (its stages repeated run 14's figures:
+0.180 ns after the tree, 27 and 3 cells in the two repair rounds). It takes
three changes over run 22.

The tiles' grid halo is kept on their north and south edges only. With 5 um
on every side, the 20 um channel between T0 and T1 kept 9.2 um, too little
for the grid generator to repair a Metal5 strap on the stand-in tile views
of the CI floorplan:

.. code-block:: text

   [WARNING PDN-0178] Remaining channel (1360.7600, 1609.8400) - (1369.9600, 3001.5400) on Metal5 for nets: VSS
   [ERROR PDN-0179] Unable to repair all channels.

The first try of run 23, with run 22's clock script, again left SRAM clock
pins short of the 0.40 ns lead: raw line 7 at -0.010 ns, raw line 5 at
0.246 ns and raw line 6 at 0.371 ns. Raw line 7's tap had been chosen 0.2 ns
before its target on a tree net far enough away that the wire to the single
buffer at the pin made it 0.61 ns late, and no earlier net was within reach.
A pin that is late once its tap is built now gets a branch of its own: a
chain of buffers, one every 250 um, from the net that needs the fewest
buffers in all, and is then matched to its target. The second try built such
branches for every pin that had no close tap, and chose fabric_clk's tree
for raw lines 6 and 7, because the tap search took every clock net; it was
stopped before global routing. That search had the same fault in runs 20 to
22, whose SRAM taps were not checked for it. Taps now come only from nets
whose driver carries core_clk alone.

.. table:: Run 23 by stage

   ==========================================  ==============================
   Stage                                       Figure
   ==========================================  ==============================
   placement, setup, slow (ns)                 -0.07
   after the tree's repair, setup / hold (ns)  +0.176 / +0.049
   global route overflow                       63 (Metal3 15, Metal4 25,
                                               Metal5 20, TopMetal1 3)
   after repair at global route (ns)           +0.051 / +0.050
   antenna violations at global route          352, then 0
   detailed route, first pass                  0 markers
   antenna round                               91 nets, 165 diodes
   detailed route, second pass                 0 markers, 4 antenna nets
   ==========================================  ==============================

After the tree all 18 SRAM clock pins lead their registers by 0.426 to
0.682 ns, seven of them through a branch, and the tiles' registers stand
0.027 to 0.084 ns before the top's mean, by the flow's estimate at the slow
corner.

The global route's overflow lies where run 22's did, in gcells at the east
and west ends of the raw pairs' channels that straddle the SRAMs' pin edges
(x = 3,450 to 3,600 um at y = 2,050 to 2,150 and 2,400 to 2,500 um, and
x = 2,750 to 2,850 um at y = 2,400 um). Each channel carries both SRAMs'
buses out of its two ends on Metal3 and Metal5, and its core straps cross
it as elsewhere. It was not brought to 0, and detailed routing cleared it in
its first pass, as in runs 21 and 22.

Sign-off before the repair round
--------------------------------

The routed database before the repair round (variant ``base``) was signed
off in full (``signoff run signoff/localizer.toml -D variant=base -j 6``, out
``build/signoff/localizer23_base``). The bench, gate-level simulation,
coverage, mutants, crossings, equivalence, rtl pairing (the pending row had
nothing left to cover), grid, routing, power, macros and the planted faults
passed. IR drop first stopped on the feed-point list, which had been written
on run 14's floorplan:

.. code-block:: text

   error drop/VDD: power.sources: ['TopMetal1', 21.98, 1450.0] lies on no wire of VDD

Regenerated from this floorplan (``scripts/power_sources.py``), it passed at
1.256% against 1.9% (``--only ir``, out ``build/signoff/localizer23_base_ir``).
The misses:

.. code-block:: text

   setup/func/slow_1p08V_125C: -1.1262 ns, u_stream_front.u_rows.g_raw[2].u_line.read_data[28]$_DFF_P_/Q
     to u_stream_front.u_extractor.row_pixel[0][12]$_DFFE_PP_/D; 104 of 16073 endpoints miss
   hold/func/slow_1p08V_125C: -0.080787 ns, u_stream_front.u_rows.g_raw[7].u_line.address[6]$_DFF_P_/Q
     to u_stream_front.u_rows.g_raw[7].u_line.u_macro/A_ADDR[6]; 5 of 16055 endpoints miss
   slew/func/slow_1p08V_125C: 100 pins over; capacitance/func/slow_1p08V_125C: 83 pins over
   clock slew/func/typ_1p20V_25C: 438.51 ps (at most 150), 2 of 7379 pins
   antenna: 4 nets, ratios 254 to 327 against 200
   lvs gds/macros: 1 macros differ from their own GDS files: fit_tile

The worst path starts at a register whose output drives 524 fF with a
3.3 ns slew, which the flow's estimate at global route (+0.051 ns) did not
show. The LVS miss is the base variant's: it merges the tile's routed view
from before the tile's repair rounds, while sign-off compares the tile with
its hand-off GDS. The repair round's variant merges the hand-off GDS.

The own checks on the same database, with tile run 14's sign-off:

.. table:: Flat timing and clock levels of run 23 before its repair round

   ==============================================  ==================
   Figure                                          ns
   ==============================================  ==================
   boundary setup, func / shift, slow              -0.046 / -0.785
   boundary hold, fast                             -0.011
   top registers' mean clock latency, slow         3.860
   tiles' registers after the top's mean, slow     0.639 to 0.845
   tiles' registers after the top's mean, fast     0.150 to 0.257
   SRAM clock leads, slow                          -0.306 to 0.690
   ==============================================  ==================

The clock levels fail by a wide margin, although the flow's estimate after
the tree had put every tile and SRAM inside its band. On the routed netlist
at the slow corner, without derating, the three estimates read:

.. table:: Clock arrivals of run 23's routed netlist, slow corner (ns)

   ===============================  ===================  ====================
   Parasitics                       top registers' mean  tile clock pins
   ===============================  ===================  ====================
   placement estimate, fitted RC    4.502                2.687 to 2.767
   global-route estimate            4.088                2.735 to 2.976
   sign-off extraction              4.054                2.793 to 2.915
   ===============================  ===================  ====================

The placement estimate, which the clock script balances against, reads the
top's register tree 0.45 ns slower than sign-off and the tile branches up to
0.15 ns faster, so the tiles end up about 0.6 ns late. The correlation of this
routed database (``scripts/rc_correlation.py``, out ``build/top_rc``) fits the
top's clock wires at 1.069 ohm/um and 0.196 fF/um against the tile's 1.482
and 0.174, and its layers within 0.03 fF/um of the tile's, so the wire values
alone do not explain the gap; the placement estimate's trees of the top's
large clock nets are the next suspect. The branches should be balanced with
the global-route estimate, which sign-off confirms within 0.04 ns here, and
that needs a global route of the clock nets inside the tree stage.

Utilization by the plan's definition is 50.8% against 52%
(``check_floorplan.py --stage final`` on the base database).

Repair round
------------

The repair round read the sign-off extraction at -1.127 ns setup and
-0.081 ns hold, added 2 clock buffers, 17 slew buffers and 2 upsized
drivers, and estimated +0.006 / +0.051 ns after 1,557 new or resized cells.
Its legalization failed within 30 and 90 um and moved a cell 149.14 um with
the bound lifted; with the neighbours of each changed cell free to move,
12,530 nets were to be routed again. Its incremental global route
(``global_route -end_incremental``) was still in FastRoute's maze routing,
on one thread, after 115 minutes, and the round was stopped there. With the
channel ends over capacity from the start, the incremental router keeps
ripping up and rerouting the dirty nets that cross them. A second try
bounded the incremental route at 10 congestion iterations, the route stage's
own bound; it was still in maze routing after about 30 minutes and was
stopped as well, so the bound alone does not make the round finish in time.
The round needs far fewer nets to route again: only the changed cells' own
nets, not those of their neighbours, whose freedom to move was meant for the
tile's crowded port strip. Top run 23 therefore has no repaired database
and no sign-off after repair.

The full sign-off's DRC gave no figure: one of its deck runs was killed by
the kernel for want of memory (``klayout exited with -9``, two KLayout
processes of 12 to 17 GB killed) while the repair round and the own checks
ran beside it, so the top still has no DRC result on the frozen outline.
Its record check failed against the figures recorded from top run 19e (this
run was not recorded with ``--record``).

6 Run 24
========

Run 24 starts from run 23's placement (same synthesis, floorplan and
placement, whose stamps were unchanged) and takes three changes at the
clock tree stage and one in the repair round:

* The tree stage estimates clock wires with Metal4's fitted values
  (``flow/localizer/clock_wire_rc.tcl``). On run 23's routed netlist the
  placement estimate with the fit's average clock wire (1.48 ohm/um) read the
  top's register tree 0.45 ns slower than sign-off; with Metal4's values the
  tiles' offsets from the top's mean agree with sign-off within 0.12 ns
  (*Wire parasitics of the flow*, section 5.1).
* Clock branches are routed round the SRAMs and tiles, and no SRAM is tapped
  from a net whose wire would have to go round a macro. Raw line 4's branch
  in run 23 crossed raw lines 2 and 5 and arrived 0.88 ns later than the
  estimate.
* A second pass for SRAM pins still more than 0.1 ns late after the tiles
  are matched again. The first try of run 24's tree stage, without it, left
  spot0's ``A_CLK`` at a 0.347 ns lead.
* The repair round gives ``repair_design`` no wire length limit, since the
  routed wires carry sign-off's extraction.

.. table:: Run 24 by stage

   ==========================================  ==============================
   Stage                                       Figure
   ==========================================  ==============================
   placement, setup, slow (ns)                 -0.07 (run 23's placement)
   after the tree's repair, setup / hold (ns)  +0.195 / +0.053
   global route overflow                       63 (Metal3 10, Metal4 30,
                                               Metal5 19, TopMetal1 4)
   after repair at global route (ns)           -0.081 / +0.050
   antenna violations at global route          360, then 0 (410 jumpers,
                                               134 diodes)
   detailed route, first pass                  0 markers
   antenna round                               74 nets, 147 diodes
   detailed route, second pass                 0 markers, 4 antenna nets
   ==========================================  ==============================

After the tree the tiles' registers stood 0.046 to 0.164 ns before the top's
mean and all 18 SRAM clock pins led their registers by 0.600 to 0.681 ns, by
the flow's estimate. On the database after global routing, the placement
estimate with Metal4's values and the global-route estimate agreed within
0.10 ns at 17 of the 18 SRAM clock pins; raw line 3's read 0.25 ns later in
the global-route estimate, where the tree net that feeds its branch
(``clknet_4_12_1_core_clk``) had 0.36 pF against 0.18 pF.

The global route's overflow is 63 again, concentrated at the two ends of
the channel between raw lines 2 and 3: horizontal in gcells at x = 3,450 to
3,600 um, y = 2,400 to 2,550 um, and vertical at x = 2,750 to 2,850 um over
the same rows, with a few gcells at the east end of raw lines 4 and 5's
channel. That channel holds the most cells of the four (1,932, 35% of its
area; the channels of raw lines 4 and 5, 6 and 7, 0 and 1 hold 1,677, 1,304
and 807), and the channel of raw lines 6 and 7 also holds 78 cells of raw
line 0 and 66 of the result FIFO's storage. Detailed routing cleared the
overflow, with detours that the global-route estimate does not show.

Sign-off before the repair round
--------------------------------

The routed database before the repair round (variant ``base``) was signed
off with ``-D variant=base -j 6`` (out ``build/signoff/localizer24_base``)
and stopped during its DRC so that the repair round's variant could be
signed off in full; the checks that had reported:

.. code-block:: text

   setup/func/slow_1p08V_125C: -1.71 ns, u_stream_front.u_rows.pass_select_low[1][5]$_DFFE_PP_/Q
     to u_stream_front.pass_pairs[125]$_DFF_P_/D; 94 of 16073 endpoints miss, by 29.3 ns in all
   hold/func/fast_1p32V_m40C: -0.085418 ns, u_stream_front.u_rows.pass_line_access[0]$_DFFE_PP_/Q
     to u_stream_front.u_rows.pass_select_low[1][3]$_DFFE_PP_/D; 14 of 16055 endpoints miss
   slew/func/slow_1p08V_125C: 112 pins over; capacitance/func/slow_1p08V_125C: 74 pins over
   port_skew/func/slow_1p08V_125C/core_clk: 0.60252 ns (at most 0.5), u_stream_front.u_input.beat_data[29]
   clock slew/func/typ_1p20V_25C: 304.33 ps (at most 150), 5 of 7379 pins
   antenna: 4 nets
   lvs gds/macros: fit_tile (the base variant merges the tile's view from before its repair)

Bench, gate-level simulation, coverage, crossings, equivalence, rtl pairing,
grid, IR drop, power, placement, structure and the SDC checks passed. The
worst path runs through an ``sg13g2_inv_1`` that drives 758 fF over nine
loads, a net of the row buffer's pass masks that detailed routing took round
the congested channel ends.

Repair round and sign-off
-------------------------

The repair round (``make -C flow/localizer eco``) read sign-off's extraction
at -1.710 ns setup and -0.085 ns hold, added 4 clock buffers, and with no
wire length limit its first electrical repair inserted 157 buffers in 418
nets (run 23's, with an 800 um limit, had buffered 1,078 long wires with
1,362 buffers). After 371 new or resized cells it estimated +0.202 /
+0.050 ns. Legalization failed within 30 um and passed within 90 um
(largest move 89.56 um), 874 cells moved or changed, and 3,764 nets were to
be routed again, against 12,530 in run 23. The incremental global route
finished, with congestion (``GRT-0115``), detailed routing left no marker,
and the antenna round stopped with ``DRT-0352`` (input route guides are
congested), so the database before it was kept with 43 antenna nets. The
whole round took 18 minutes.

The repaired database (variant ``base_eco``) was signed off in full with
``--record`` (``signoff run signoff/localizer.toml -j 8 --record``, out
``build/signoff/localizer``):

.. code-block:: text

   setup/func/slow_1p08V_125C: -1.9906 ns, u_stream_front.u_rows.pass_select_low[0][5]$_DFFE_PP_/Q
     to u_stream_front.pass_pairs[131]$_DFF_P_/D; 43 of 16073 endpoints miss, by 17.64 ns in all
   hold/func/fast_1p32V_m40C: -0.34985 ns, u_stream_front.u_rows.g_raw[2].u_line.read_data[6]$_DFF_P_/Q
     to u_stream_front.u_rows.g_raw[2].u_line.read_data[7]$_DFF_P_/SCD; 5 of 16055 endpoints miss
   slew/func/slow_1p08V_125C: 66 pins over (worst 5.533 ns); capacitance: 29 pins over (worst 804.5 fF)
   port_skew/func/slow_1p08V_125C/core_clk: 0.6048 ns (at most 0.5), u_stream_front.u_input.beat_data[29]
   clock slew/func/typ_1p20V_25C: 780.04 ps (at most 150), 2 of 7379 pins
   antenna: 43 nets
   drc rule/NW.b1: 4 markers, at (3176.74, 2881.53), (4054.66, 2881.53), (4054.66, 2803.57) and one more

LVS passes with the tile's hand-off GDS merged (the pending row had nothing
left to cover and was removed), as do DRC's other items, IR drop, power,
routing, macros, the bench, gate-level simulation, coverage, mutants,
crossings, equivalence, rtl pairing and the SDC checks. IR drop is 1.596%
on VSS and 1.046% on VDD against 1.9%, at 398.6 mW; the cell area is
949,722 um2. The DRC took 50 minutes with nothing else heavy on the
machine.

The repair round made setup, hold and the electrical limits worse. Its
worst path now runs through ``place32507``, an ``sg13g2_buf_1`` that drives
804.5 fF over four loads, and the worst slews are at raw line 2's data
inputs: nets that the round routed again through the congested channel ends
came back far longer than before. Setup's total miss fell from 29.3 to
17.6 ns and the failing endpoints from 94 to 43, but the worst slack and
hold did not improve. A repair on a routed database cannot help while the
channels that its nets must cross are over capacity.

The four NW.b1 markers lie 1 um inside the channels of raw lines 0 and 1
and of the filter pair, beside the SRAMs' pin edges; the other channels have
none. They were not traced further.

The own checks on the repaired database, with tile run 14's sign-off:

.. table:: Flat timing and clock levels of run 24 after its repair round

   ==============================================  ==================
   Figure                                          ns
   ==============================================  ==================
   boundary setup, func / shift, slow              +1.436 / -1.132
   boundary hold, fast                             +0.061
   whole-design setup / hold, func, slow           -1.991 / -0.115
   whole-design hold, fast                         -0.350
   tiles' registers after the top's mean, slow     +0.085 to +0.218
   tiles' registers after the top's mean, fast     -0.070 to +0.011
   SRAM clock leads, slow                          0.449 to 0.866
   SRAM clock leads, fast                          0.171 to 0.489
   ==============================================  ==================

The tiles now sit within the 0.25 ns band at both corners (run 23: 0.639 to
0.845 ns late at the slow corner). The SRAM leads fail only above the band:
six raw lines lead by 0.807 to 0.866 ns at the slow corner, against the
flow's 0.596 to 0.684 ns after the tree, because their own registers, in
the congested channels, are clocked about 0.2 ns later than estimated.
Clock levels therefore still fail, on the SRAM leads alone
(``build/own_checks/flat24_eco_clocks``; flat timing in
``build/own_checks/flat24_eco_timing``).

Where the overflow comes from
-----------------------------

The nets named in run 24's congestion report at global route (721 net
entries over the overflowed gcells) were traced through buffers to their
logical source and loads on the database after global routing (a scratch
script). Most are buffered long nets of the raw lines: 30 between cells of
raw line 2, 18 between cells of raw line 3, and 39 from the register
that synthesis named ``g_raw[0].u_line.write_data`` to raw lines 1, 3 and 5.
That register is the row buffer's ``raw_data`` (``rtl/localizer/row_buffer.sv``),
one 64-bit register whose outputs drive the data inputs of all eight raw
SRAMs. Since the SRAMs block the upright routing layers, each of its 64
nets reaches the eight pin edges only through the channel ends, together
with each line's own address and read data, and that is where the global
route overflows. A copy of the register for each pair of lines, or a
buffer tree per bit built along the mouths, would take that load off the
channel ends; neither has been tried.

Trial 3: one channel per raw line
---------------------------------

Before the trace above, a floorplan with the eight raw lines in R0, each
over a channel of its own (62.855 um, in the height of the four pairs with
their gaps), was tried from synthesis through global routing in a separate
worktree, on run 24's flow. Its first try stopped with ``DRT-0416`` at the
start of global routing (the unrounded gap put the SRAMs' pin shapes off
the 5 nm grid); with the gap rounded to the grid it reached global routing:

.. table:: Trial 3 against run 24 at global route

   ==========================================  ============  ============
   Figure                                      Run 24        Trial 3
   ==========================================  ============  ============
   after the tree's repair, setup / hold (ns)  +0.195 /      +0.201 /
                                               +0.053        +0.050
   global route overflow                       63            223
   after repair at global route (ns)           -0.081 /      -0.546 /
                                               +0.050        +0.050
   ==========================================  ============  ============

The overflow (Metal2 53, Metal3 16, Metal4 85, Metal5 44, TopMetal1 25)
lies around raw line 2 again (x = 2,700 to 3,550 um, y = 2,200 to
2,400 um), now also upright inside the column. The trial was stopped at
global routing and its floorplan change was not committed: the change
spreads the pins over more channels but does not reduce what must reach
all eight SRAMs.

7 Run 25
========

Run 25 takes the cause traced in section 6 from the other side: instead of
reducing what the raw lines send through the channel ends, it keeps the
logic that serves all eight lines out of the channels, so that the nets
that must cross the SRAM column start and end outside it.

Cause
-----

Run 24's worst path before its repair round ran through ``_41179_``, an
``sg13g2_inv_1`` of the row buffer's pass masks whose nine loads lay in two
channels, those of raw lines 4 and 5 (y = 2,142 um) and of raw lines 2 and 3
(y = 2,474 um), with the driver in between. Since the SRAMs block Metal2 to
Metal4, the global route took the net out of one channel's east end, down
the mouth between the columns and into the other: about 4.5 mm of guides
for 789 um of half-perimeter, 758 fF at sign-off. A count of run 24's
placement (a scratch script over ``3_place.odb``) found the channels of raw
lines 2 and 3 and of raw lines 4 and 5 holding 1,797 and 1,491 cells, of
which 886 and 621 unnamed gates and 310 and 201 placement buffers, against
about 550 of the lines' own registers each; the channel of raw lines 6 and
7 also held 66 cells of the result FIFO's storage and 40 output registers.
The placer sees wire length only, and the middle of the column is where
the pass masks' loads in all eight lines are nearest.

Change
------

``flow/localizer/macros.tcl`` now places a hard placement blockage over the
middle of each raw pair's channel: five rows stay open along each pin edge
(``floorplan::channel_strip_rows``), room for the two lines' own read and
address registers (about 6,700 um2 a line) at the placement density of
0.60, and the ten rows between them carry only the buses. The same script
keeps empty every row whose supply edge, and so its NWell, lies within
4 um of an SRAM's edge (``floorplan::nwell_reach``), along the SRAM and
2 um past its ends: run 24's four NW.b1 markers were all in such rows,
2.2 um from the pin edges of raw lines 0 and 1 and of the filter pair,
and no row that turns its ground edge to an SRAM had one. Thirteen row
pieces are kept empty. The blockages use the mechanism that already keeps
cells out of the 40 um gaps between stacked SRAMs, where no cell or filler
was placed in runs 20 to 24.

The flow is otherwise run 24's. The repair script (``eco_timing.tcl``) now
follows a tile scan input's driver back through buffers when it looks for
the first round's delay cells, so that a second round on the repaired
database (``make -C flow/localizer eco2``) adds none twice: its first try
on run 25 stopped when it tried to create a delay cell of the same name.

Implementation
--------------

Run 25 was built from synthesis in a build folder of its own, with tile run
14's views, on eight threads from the tree on.

.. table:: Run 25 by stage, against run 24

   ==============================================  ================  ================
   Figure                                          Run 24            Run 25
   ==============================================  ================  ================
   placed, after repair (ns)                       -0.07             +0.113
   after the tree's repair, setup / hold (ns)      +0.195 / +0.053   +0.202 / +0.051
   tiles from the top's mean after the tree (ns)   -0.046 to -0.164  -0.011 to -0.128
   SRAM leads after the tree (ns)                  0.600 to 0.681    0.577 to 0.684
   global route overflow                           63                11
   after repair at global route (ns)               -0.081 / +0.050   -0.191 / +0.050
   total wire length at global route (m)           6.39              6.33
   detailed routing markers, both passes           0 / 0             0 / 0
   antenna nets after detailed routing             4                 4
   flow's finish report, setup (ns)                -0.97             -0.19
   ==============================================  ================  ================

The channels of raw lines 2 and 3 and of raw lines 4 and 5 now hold 847 and
842 cells at placement, of which 159 and 134 unnamed gates and 135 and 128
placement buffers (run 24: 1,797 and 1,491; 886 and 621; 310 and 201); the
channel of raw lines 6 and 7 keeps 10 cells of the result FIFO's storage
(66). The overflow left at global route is three gcells: two at the east
ends of the channels of raw lines 2 and 3 and of raw lines 4 and 5, one at
raw line 2's pin edge. The worst path at global route (-0.191 ns, one
endpoint) ends at the detector's ``peak[1]``.

Sign-off before and after the repair round
------------------------------------------

The routed database before the repair round was timed by sign-off alone
(``signoff run signoff/localizer.toml --only timing -D variant=base``, out
``build/signoff/localizer25_base``). The repair round (``make -C
flow/localizer eco``) read sign-off's extraction at -0.770 / -0.017 ns,
inserted 178 buffers in 382 nets in its first electrical repair, and
estimated +0.211 / +0.051 ns after 842 new, resized or moved cells.
Legalization failed within 30 and 90 um and passed with the bound lifted
(largest move 140.99 um, a wire buffer); 3,114 nets were routed again,
detailed routing left no marker, and its antenna round took the antenna
nets from 47 to 0 in two passes. The repaired database was signed off in
full (``signoff run signoff/localizer.toml -j 8``, out
``build/signoff/localizer``), verdict SIGNOFF FAIL:

.. table:: Run 25 at sign-off, before and after the repair round, against run 24r

   ==========================================  =============  =============  =============
   Figure                                      24r            25 (base)      25r
   ==========================================  =============  =============  =============
   setup, slow (ns)                            -1.991         -0.770         -0.401
   endpoints missing setup / total miss (ns)   43 / 17.6      32 / 6.10      4 / 1.10
   hold, fast (ns)                             -0.350         -0.017         -0.094
   slew / capacitance pins over, slow          66 / 29        124 / 62       65 / 12
   clock slew over 150 ps (pins)               2 (780 ps)     4 (273 ps)     0
   port skew (ns, at most 0.5)                 0.605          0.522          0.523
   antenna nets                                43             --             0
   DRC markers                                 4 (NW.b1)      --             0
   IR drop, VDD / VSS                          1.05% / 1.60%  --             0.93% / 0.32%
   power (mW)                                  398.6          --             397.0
   ==========================================  =============  =============  =============

The run's other checks pass as they did on run 24r: LVS, routing, the
bench, gate-level simulation, coverage, mutants, faults (8 of 8),
crossings, equivalence, rtl pairing, grid, power and the SDC checks. The
rows ``localizer:drc`` and ``localizer:antenna`` of the pending list had
nothing left to cover and failed the run as stale; they are removed.

What is left:

.. code-block:: text

   setup/func/slow_1p08V_125C: -0.40126 ns, u_stream_front.u_rows.pass_select_low[3][3]$_DFFE_PP_/Q
     to u_stream_front.pass_pairs[40]$_DFF_P_/D; 4 of 16072 endpoints miss, by 1.101 ns in all
   hold/func/fast_1p32V_m40C: -0.093807 ns, u_stream_front.u_rows.g_raw[0].u_line.write_data[16]$_DFFE_PP_/Q
     to u_stream_front.u_rows.g_raw[7].u_line.read_data[23]$_DFF_P_/SCD; 4 of 16055 endpoints miss
   slew/func/slow_1p08V_125C: 65 pins over, worst raw line 2's A_DIN[19] 1.821 ns (at most 0.595)
   capacitance/func/slow_1p08V_125C: 12 pins over, worst raw line 5's read_data[37] register 574.7 fF
   port_skew/func/slow_1p08V_125C/core_clk: 0.523 ns (at most 0.5),
     link[0].u_region_slices.stage[2].skid.skid_data[10]

All four setup misses start at the pass masks' select registers
(``pass_select_low``) and end at ``pass_pairs``: the select nets still
reach gates in two or more channels, since the open rows hold some of the
pass masks' first gates beside the lines' read registers. The worst path's
select register drives 437.6 fF, the wire to the slew buffer that the
round put in front of its loads. The worst slews are at the raw SRAMs'
data inputs, the ``raw_data`` fanout that section 6 traced.

Second repair round
-------------------

The second round (``make -C flow/localizer eco2``, variant ``base_eco2``)
had never run at the top. Its first two tries stopped before they changed
the database: the scan-input delay cells and the slew buffers took names
that the first round had already used (``ODB-0440``), and the round looked
for the route stage's marker report in the first round's variant, which
writes its own. Both are fixed (``eco_timing.tcl``, ``next_free``, and the
Makefile's ``route_report``). The third try also stopped, on the legalizer's
own check: ``detailed_placement`` passed within its 30 um bound but had
moved a wire buffer of the first round (``wire37208``) by 78.67 um. Such a
move is now reported like one after the bound is lifted
(``flow/common/eco_legalize.tcl``). The first round's stamp was rewritten for
the new script contents, since the first round
creates no name twice and its result does not change: the re-run of the
first round after the first fix gave a database whose DEF components and
nets are identical to the one signed off above.

The round read -0.401 / -0.180 ns, inserted 25 buffers in 198 nets and
resized 8 cells in its electrical repair, 15 slew buffers, 15 upsized cells
and 9 hold buffers, and estimated +0.225 / +0.051 ns with 95 new or resized
cells. 233 cells moved or changed and 993 nets were routed again; detailed
routing left no marker and its antenna round took the antenna nets from 9
to 0 in two passes. Since it improves on the first round at every timing
figure, the flow's chain (``make gds``), sign-off's default variant, the
own checks and the pictures now take ``base_eco2``.

Sign-off after the second round
-------------------------------

The second round's database was signed off in full with ``--record``
(``signoff run signoff/localizer.toml -j 8 --record -D variant=base_eco2``,
out ``build/signoff/localizer_eco2``; ``runs/signoff.csv`` holds its
figures), verdict SIGNOFF FAIL, with DRC, LVS, antennas, routing, hold,
IR drop (0.93% on VDD, 0.32% on VSS), power (396.8 mW), the bench,
gate-level simulation, coverage, mutants, faults (8 of 8), crossings,
equivalence and rtl pairing passing. The rows ``localizer:drc`` and
``localizer:antenna`` failed it as stale. What is left:

.. code-block:: text

   setup/func/slow_1p08V_125C: -0.1154 ns, u_stream_front.u_rows.pass_select_low[1][4]$_DFFE_PP_/Q
     to u_stream_front.pass_pairs[114]$_DFF_P_/D; 1 of 16072 endpoints misses
   slew/func/slow_1p08V_125C: 29 pins over, worst _39276_/A 2.864 ns (at most 2.507)
   capacitance/func/slow_1p08V_125C: 6 pins over, worst raw line 7's read_data[24] register 313.1 fF
   slew/func/typ_1p20V_25C: 8 pins over; slew/func/fast_1p32V_m40C: 4 pins over,
     worst raw line 2's A_DIN[21]
   port_buffers: scan_in[1], scan_in[5], scan_in[6] and scan_in[7] meet logic with no buffer
   port_skew/func/slow_1p08V_125C/core_clk: 0.522 ns (at most 0.5),
     link[0].u_region_slices.stage[2].skid.skid_data[10]

The worst path's select register feeds ``place33138``, a placement
``sg13g2_buf_2`` that drives 467 fF to gates in two channels. Of the 29
slew pins at the slow corner, 21 are data inputs of raw lines 2, 4 and 5.

The port-buffer miss was already in runs 23 to 25r, under the electrical
row. The scan stitching (``flow/localizer/scan_stitch.tcl``) runs after
global placement, while the flow buffers the ports before it, and it linked
four chains' first flops to the port nets beside the input buffers. It now
starts each chain behind the port's buffer; on run 25's database before
placement, rebuilt by global placement in a scratch folder with the fixed
script, every port from ``scan_in[0]`` to ``scan_in[7]`` meets only its
buffer. No routed run has the fix yet.

Own checks
----------

With tile run 14's sign-off, after the first round
(``build/own_checks/flat25_eco_timing``, ``build/own_checks/flat25_eco_clocks``)
and after the second (``build/own_checks/flat25_eco2_timing``,
``build/own_checks/flat25_eco2_clocks``), and the floorplan check
(``make -C flow/localizer check-floorplan-final``):

.. table:: Flat timing and clock levels of runs 25r and 25r2, against run 24r

   ==============================================  ================  ================  ================
   Figure                                          Run 24r           Run 25r           Run 25r2
   ==============================================  ================  ================  ================
   boundary setup, func / shift, slow (ns)         +1.436 / -1.132   +1.190 / -1.159   +1.170 / -1.197
   boundary hold, fast (ns)                        +0.061            +0.028            +0.031
   whole-design setup, func, slow (ns)             -1.991            -0.401            -0.115
   whole-design hold, fast (ns)                    -0.350            -0.094            +0.031
   tiles' registers after the top's mean, slow     +0.085 to +0.218  +0.056 to +0.191  +0.061 to +0.195
   tiles' registers after the top's mean, fast     -0.070 to +0.011  -0.072 to -0.010  -0.070 to -0.007
   SRAM clock leads, slow (0.40 to 0.80)           0.449 to 0.866    0.402 to 0.778    0.402 to 0.776
   SRAM clock leads, fast (0.15 to 0.80)           0.171 to 0.489    0.145 to 0.408    0.145 to 0.407
   utilization, plan's definition                  50.6%             50.6%             50.7%
   ==============================================  ================  ================  ================

The raw lines' SRAM leads are now within the band at the slow corner
(0.544 to 0.778 ns). Clock levels fail on one pin: spot SRAM 3's port A
leads its registers by 0.145 ns at the fast corner, 0.005 ns short of the
floor (0.402 ns at the slow corner). Flat timing fails on the whole-design
setup (and, after the first round, hold) above and on one boundary path in
shift mode: from
``core_rst_n`` to tile 0's registers through the tile's test-mode reset
bypass, -1.159 ns (-1.197 ns after the second round) against the 6.0 ns bound. The tile's own reset tree
takes 4.19 ns of it (from its pin to ``result_valid``), and the top's wire
to the tile pin 2.59 ns, through a ``sg13g2_buf_2`` that drives 451 fF with
a 1.43 ns slew. The tile's timing view is taken in functional mode, where
its ``core_rst_n`` pin carries only a setup check of -1.39 ns, so neither
the top's flow nor its sign-off sees the 4.19 ns.

