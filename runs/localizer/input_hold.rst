.. ==========================================================================
.. input_hold.rst : top run 28, mended input hold of the stream front
.. ==========================================================================

=====================================================
Localizer top level, mended input hold (run 28)
=====================================================

1 Changes
=========

Two faults of the input hold that run 27 brought in were found after top
run 27r8. Each has a test in the top-level bench that fails on the RTL of
run 27r8 and passes now.

.. table:: Faults and their mends

   ======================================  ===========================================  =========================================
   Fault                                   Mend                                         Test
   ======================================  ===========================================  =========================================
   lines of exactly 8 pixels at the full   the pass of a line of three words or less    ``full_lines``, its last part: three
   rate were held, because the pass        releases its line as it starts, so the       frames of 24 lines at every L from 8 to
   released its line five or six cycles    release comes six cycles before the pass's   64 and at 256 and 1,024, no hold allowed
   after the line's last beat and the      last decision at every L
   next line closed four cycles after it
   a frame of much shorter lines, or       a write queue entry for a raw line that a    ``full_rate_errors`` segments 6 to 14
   frames of one to four lines, wrote      running or waiting pass reads waits at the
   into raw lines that the last pass of    head of the queue until the pass has made
   the frame before still read, because    its last read
   the hold counted only lines with a
   pass
   ======================================  ===========================================  =========================================

On the RTL of run 27r8 the last part of ``full_lines`` held the input for
60 cycles (the first at core cycle 19,303), and ``full_rate_errors`` failed
in segment 6 with 0 of 2 records and 1 drop, where both candidates of row 8
must be counted, and in later segments with more drops than candidates and
records that differ from the model. With the mends both runs pass, segment 6
counts exactly two drops, and the other ten runs still pass. Each mend
alone leaves the other's test failing. A scratch bench with
checks on the row buffer's and detector's internal signals, over 240
random streams of frames of 1 to 30 lines, line lengths from 8 to 1,024, one-beat,
short and long lines and cut lines, found no stream write meeting a pass
read, no third waiting line and no queue overflow on the mended RTL, and
stream writes meeting pass reads in 33 of 40 streams on the RTL of run 27r8.
That bench reaches inside the device, so it is not part of the project's
bench.

The documents state the new hold: *Localizer interface*, section 2.1, and
*Stream front*, sections 8, 9.1 and 10.

2 Implementation
================

Top run 28 was built with ``make -j2 gds`` from the mended RTL, with the
flow of run 27r8 apart from the last round's antenna list (below), against
tile run 14, whose stages were up to date. The
stages took 34 s of synthesis, 6 min of global placement, 10 min of
placement repair, 5 min for the clock tree, 17 min for global routing with
its repair and 34 min for detailed routing on eight threads, 79 minutes
from synthesis to GDS.

.. table:: Flow figures of top runs 27 and 28 before the repair rounds

   =========================  ==================  ==================
   Stage                      Run 27              Run 28
   =========================  ==================  ==================
   detailed placement, setup  +0.29 ns            +0.30 ns
   clock tree, after repair   +0.250 / +0.051 ns  +0.235 / +0.050 ns
   global route, setup        -0.52 ns            -0.349 ns
   global route overflow      52                  31
   finish, flow extraction    +0.14 ns            +0.29 ns
   =========================  ==================  ==================

The worst path at global route runs through the detector's box filter
(``u_filter.box5``), not through the logic of the mends. Detailed routing
ended with no marker.

The repair rounds then ran as on run 27. Each round's reading of the
database before its own edits, on sign-off's extraction, is given below
(worst over the three corners).

.. table:: Repair rounds on top run 28

   ========  ================  ==============  ==============  ===========  ==========  =============
   Round     Reads             Setup (ns)      Hold (ns)       Cells        Nets        Largest move
   ========  ================  ==============  ==============  ===========  ==========  =============
   1         run 28            -0.171          -0.089          1,151        5,663       143.90 um
   2         run 28r           -0.113          +0.015          369          2,131       72.73 um
   3         run 28r2          +0.117          +0.038          71           475         12.30 um
   4         run 28r3          +0.070          +0.050          260          1,030       38.34 um
   5         run 28r4          -0.032          -0.064          18           117         7.56 um
   ========  ================  ==============  ==============  ===========  ==========  =============

Cells is the number of cells that a round moved or changed, and nets the
number it routed again. Every detailed route of the rounds ended with no
marker. The third round's antenna repair stopped on ``DRT-0352`` and kept
its routed database, as the first round's did on run 27. The fourth and
fifth rounds are the targeted round: the fourth moved the reset input
buffer beside the port with seven trunk buffers at ``sg13g2_buf_16``, moved
13 and added 16 buffers beside SRAM outputs within 10% of their limit,
upsized 27 and buffered three drivers of SRAM inputs near the slew limit
and put one stage on raw line 7's port A clock (lead 0.868 ns). Its reading
of ``core_rst_n`` at the tile pins was 2.013, 1.643, 1.244 and 1.198 ns,
and the fifth round read 1.961 ns at tile 0.

The strict antenna check found 45 gate shapes over the ratio on run 28
(worst 472.8) and 39 on run 28r3 (worst 494.5).
``scripts/antenna_targets.py`` traced both reports, each on the layout it
judged, to 39 gate pins: 16 SRAM inputs, one tile input (tile 3's
``core_rst_n``) and 22 standard-cell inputs. That list is the last round's
``flow/localizer/antenna_final_targets.txt``.

3 Last repair round (runs 28r7 and 28r8)
========================================

The last round, ``flow/localizer/eco_final.tcl``, ran on run 28r5 as
``eco7`` and on its own result as ``eco8``, as on run 27. On run 28r5 it
read +0.031 ns setup and +0.040 ns hold, found no net over a sign-off limit
and no SRAM clock pin that led too little, and read ``core_rst_n`` at the
tile pins at 1.933, 1.568, 1.128 and 1.120 ns. It gave tile 0's pin a feed
of its own, three ``sg13g2_buf_16`` stages over 4,703 um with one trunk
buffer removed, and placed 33 diodes for the 39 listed pins, six of which
share a net with another listed pin. Legalization moved cells by 18.28 um
at most, and 147 nets were routed again, none of them a clock net. No net
passed its bound after the global or the detailed route, detailed routing
left no marker, and the antenna repair put in three diodes. The round took
18 minutes.

On run 28r7 the round read +0.081 ns setup and +0.051 ns hold, and tile 0's
pin at 1.582 ns. It found nothing to edit, and every listed pin already had
its diode. Its detailed route still redrew a few wire ends, so that 24
lines of the DEF differ from run 28r7's. It took 13 minutes.

The first start of ``eco7`` was stopped within its first minutes, because
the target list was written again after the round had hashed its inputs,
and the round was started again on the final list.

4 Sign-off of run 28r8
======================

Run 28r8 was judged by one ``make signoff`` run, which found every stage of
both levels up to date and ran its steps three at a time, the top's
sign-off after the tile's, the tile's now on eight threads. A first start
was stopped after about half an hour: the top's sign-off ended at once with
``SIGNOFF ERROR`` because ``build/signoff/localizer`` held a copy of an
earlier bench folder, made for a scratch bench, and the folder was emptied
before the second start. The run recorded here took 1 hour 50 minutes, and
its sign-offs ended as follows.

.. code-block:: text

   SIGNOFF OPEN fit_tile (not signed off): 28 passed; open: mutants; not applicable: frozen, macros, rebuilt, levels, record
   PASS  drc          3 of 3 items passed, 3248 s
   OPEN  levels       0 of 1 items passed, 0 s
     fail fit_tile: build/signoff/fit_tile/report.json says OPEN [open: listed at the block's level]
   SIGNOFF OPEN localizer (not signed off): 30 passed; open: levels; not applicable: frozen, rebuilt, record

Every check of the top passes: setup +0.081 ns and hold +0.051 ns at every
corner and mode, the electrical limits (the worst pin, raw line 2's
``A_DIN[60]``, at 0.513 ns against 0.595 ns), the clocks (clock slew
128.9 ps, port skew 0.485 ns), the bench, the coverage (99.2% of lines and
98.6% of branches), the mutants (26 of 30 and 18 of 20, the draw and
verdicts of run 27r8), the gate-level simulations, equivalence, the
crossings, the routing, the antenna check, the power grid and the IR drop,
DRC and LVS, and the planted faults (8 of 8). The tile's figures did not
change (setup +0.123 ns, hold +0.104 ns, mutants 23 of 30).

The own checks of the same run are given below.

.. table:: Own checks of ``make signoff`` on top run 28r8 with tile run 14

   ===========================================  ==========================================================
   Check                                        Result
   ===========================================  ==========================================================
   ``scripts/xcheck.py``                        XCHECK PASS at both levels
   ``scripts/reset_skew.py``                    RESET SKEW PASS
   ``scripts/scan_shift.py``                    SCAN SHIFT PASS, 9 chains at the top and 2 in the tile
   ``scripts/flat_run.py timing``               FLAT TIMING PASS: setup +0.081 ns in func and +0.337 ns
                                                in shift at slow, hold +0.051 ns at fast, boundary setup
                                                +1.917 ns, boundary hold +0.069 ns
   ``scripts/flat_run.py clocks``               CLOCK LEVELS PASS: SRAM leads 0.468 to 0.737 ns at slow
                                                and 0.206 to 0.400 ns at fast; tiles +0.067 to +0.188 ns
                                                from the top's mean at slow, -0.073 to -0.013 ns at fast
   floorplan check of the top, final            0 failed, 0 open; utilization 52.0%, channels 19.68 um
   floorplan checks and loop slack, tile        utilization 57.5% open as before; loop slack +0.796 ns
                                                placed and +0.704 ns routed
   ``scripts/antenna_strict.py``, top           ANTENNA STRICT FAIL: 18 gate shapes, ratios 201.9 to 223.9
   ``scripts/antenna_strict.py``, tile          ANTENNA STRICT PASS
   ``make handoff``                             HANDOFF PASS
   ``scripts/boundary_timing.py``               BOUNDARY TIMING PASS: 0 of 1,792 pin checks over at either
                                                corner, largest differences +0.043 ns at slow and
                                                -0.021 ns at fast
   ===========================================  ==========================================================

The failed steps of ``make signoff`` were the two sign-offs, which end
SIGNOFF OPEN, and the strict antenna check of the top, which had no pending
row when it ran. The row ``antenna_strict`` now holds it, so the check
reads OPEN. The boundary check noted that its pending row had nothing left
to cover, and the row was removed. Tile 0's reset pin is reached at about
1.58 ns through the last round's own feed, which turns flat timing's shift
slack from +0.058 ns on run 27r8 into +0.337 ns.

Of the nine gates still over the ratio, seven are SRAM gates of the earlier
checks. The pins traced for them have their diode, joined from Metal2 to
Metal4 (``scripts/antenna_joins.py`` on the list: 37 of 39 pins joined in
time), so the gate lies behind a neighbouring pin of the same SRAM that the
match by metal did not choose. One lies inside tile 3: it was traced to
``core_rst_n``, and on run 28r8 its wire by metal matches ``scan_in[0]``
instead. The last one, in spot SRAM 1 (214.2), is new on run 28r8. A round
from run 28r8's own report was not run.

5 Figures
=========

The figures of top runs 27r8 and 28r8 are given below, each from the full
sign-off of ``make signoff`` against the tile's sign-off views.

.. table:: Top runs 27r8 and 28r8

   ==========================  ===============  ===============
   Figure                      Run 27r8         Run 28r8
   ==========================  ===============  ===============
   setup slack (ns)            +0.084           +0.081
   hold slack (ns)             +0.048           +0.051
   port skew, core_clk (ns)    0.426            0.485
   worst clock slew (ps)       133.1            128.9
   IR drop, VDD / VSS          0.60% / 0.70%    0.76% / 0.76%
   power (mW)                  398.7            396.9
   cell area (um2)             1,027,676        1,011,849
   wire length (m)             5.51             5.40
   utilization (plan's)        52.4%            52.0%
   DRC markers                 0                0
   strict antenna, top         pass             18 shapes, 223.9
   boundary check              1 pin over       pass
   ==========================  ===============  ===============
