.. ==========================================================================
.. repaired_rtl.rst : top run 27, repaired stream front and result path
.. ==========================================================================

=====================================================
Localizer top level, repaired stream front (run 27)
=====================================================

1 Changes
=========

Three faults of the top's RTL were found after top run 26r7, and each has a
test that failed on the RTL of run 26r7 and passes now.

.. table:: Faults and their mends

   ======================================  ===========================================  =========================================
   Fault                                   Mend                                         Test
   ======================================  ===========================================  =========================================
   a line shorter than L at the full       the first four lines of a frame get no       ``full_rate_errors`` segments 2 and 3
   rate left every later pass late, and    pass, and the input is held while two
   each later candidate expired            closed lines wait for the older pass to
                                           reach its last four words
   a third waiting line, a stream write    the same hold makes all three impossible,    ``full_rate_errors`` segments 4 and 5
   meeting a pass read or a write queue    and the overrun paths are removed; the
   overflow left rows unjudged and         write queue holds four entries
   uncounted
   a core reset could clear the FIFO's     ``reset_step`` clears the packer and the     ``make reset-skew``
   write pointer before the packer's       FIFO's core side just after a core edge
   grant, so that an edge rewrote an
   entry the fabric side could still send
   ======================================  ===========================================  =========================================

On the RTL of run 26r7, segment 2 counted all 12 candidates as dropped,
segment 3 delivered one record and counted four drops, segment 4 ended with
5 of 7 records and nothing counted, and segment 5 with 0 of 43. The reset
skew run failed at 17 of its 18 resets, with R2 sent in place of R1. With
the mends, segments 2 and 3 deliver every record with no drop, segments 4
and 5 deliver or count every candidate (6 and 1 of 7, 37 and 6 of 43), and
the reset skew run passes at all 18 resets. The workload run still takes
every beat in 147,456 consecutive cycles, with no stall cycle.

The flow of run 27 is that of run 26r5: the routed database and five repair
rounds on it. The two antenna rounds of runs 26r6 and 26r7 named pins of
run 26r5's layout, so they are not part of run 27, and the strict antenna
check judges the new layout instead.

2 Implementation
================

Top run 27 was built with ``make -C flow/localizer final`` and ``make -C
flow/localizer eco5`` from the repaired RTL, against tile run 14, which the
same build folder rebuilt first with the same figures (its sign-off gives
setup +0.123 ns and hold +0.104 ns again). The stages took 31 s of
synthesis, 7 min of global placement, 15 min of placement repair, 6 min for
the clock tree, 30 min for global routing with its repair and 29 min for
detailed routing on eight threads.

Synthesis gave 44,287 cells for the top's own logic, buffers and ties
included. The flow's figures at each stage are given below.

.. table:: Flow figures of top run 27 before the repair rounds

   =========================  ==============  ==============  ==========
   Stage                      Setup (ns)      Hold (ns)       Overflow
   =========================  ==============  ==============  ==========
   detailed placement         +0.29           --              --
   clock tree, after repair   +0.250          +0.051          --
   global route               -0.52           --              52
   finish (flow extraction)   +0.14           --              --
   =========================  ==============  ==============  ==========

The worst path at global route runs from the core reset synchronizer to the
line lengths of the row buffer, a recovery check that detailed routing and
extraction clear. Global routing left 52 overflows (29 of them on Metal4),
against 13 on run 26, and detailed routing ended with no marker.

The repair rounds then ran as on run 26. The first round started from
sign-off's extraction of the routed database at -0.232 ns setup and
-0.047 ns hold. Its legalization could not keep the new cells within 90 um,
so the bound was lifted (largest move 151 um, a clock buffer), and 6,657
nets were routed again. The second round read -5.127 ns and -2.092 ns on the
first round's extraction, with 204 slew and 69 capacitance pins over their
limits, all behind cells that the first round had moved far. It repaired
them with 19 buffers, 64 resized cells and 97 hold buffers and routed 2,784
nets again, each detailed route ending with no marker.

The first round's antenna repair stopped on ``DRT-0352`` (input route
guides congested) and kept its routed database with 73 nets over the
antenna rule of OpenROAD's check. The strict antenna check run on that
database (``build/own_checks/antenna_strict_27r``) found 158 gate shapes
over the ratio, up to 1,396.6, at ordinary gates of the top such as
``_57167_`` (``sg13g2_nand2_1``). The second round's antenna repair cleared
all 73 nets, and so did the third round's after its own route (7 nets).

The third round read +0.048 ns setup and -0.216 ns hold on the second
round's extraction, with 99 slew and 66 capacitance pins over, and routed
906 nets again. The fourth round, the targeted round of
``eco_targets.tcl``, stopped at once on its first start:

.. code-block:: text

   Error: eco_targets.tcl, 144 eco: core_rst_n does not drive a single input buffer

The route stage's antenna repair had put a diode (``ANTENNA_160``) on the
port net beside the input buffer ``wire39481``, which run 26 did not have.
The round now leaves diodes out of that check (commit ba5bef5). On its
second start it read +0.079 ns and -0.185 ns on the third round's
extraction, moved the reset input buffer beside the port with five trunk
buffers at ``sg13g2_buf_16``, moved 14 and added 16 buffers beside macro
outputs near their limits, upsized or buffered 24 drivers of SRAM inputs,
put 18 buffers on seven SRAM clock pins that led by 0.85 to 1.19 ns, and
routed 1,312 nets again with no marker. The SRAM clock leads it reported
after its edits were 0.401 to 0.804 ns at the slow corner, and
``core_rst_n`` reached the tile pins at 1.20 to 2.20 ns.

The fifth round, the targeted round again, read -0.533 ns setup and
+0.016 ns hold on the fourth round's extraction. It found the reset feed in
place, moved the buffers of two SRAM outputs near their limit, left the two
drivers of SRAM inputs near the slew limit as they were (both already
``sg13g2_buf_16``) and put no stage on a clock pin. Its 13 new or resized
cells moved at most 7.56 um, and it routed 201 nets again, 15 of them for a
detour, with no marker; its antenna repair mended one net. It read
+0.101 ns and +0.050 ns on its own estimate before routing. Of the 15
detoured nets, 14 were detoured again after its route.

The build folder behind these figures was made again from empty with
``make -j2 gds`` at commit d506bee, whose targeted round differs from that
of commit 2c58c74 only in a hook for a later round's script and a switch to
keep detoured nets, both off in the fourth and fifth rounds. Tile run 14
read the same figures again (sign-off setup +0.123 ns, hold +0.104 ns), and
so did every stage of top run 27 and every repair round up to run 27r5
(placement +0.29 ns, clock tree +0.250 ns and +0.051 ns, finish +0.14 ns,
and the rounds' readings of runs 27 to 27r4 in the run table). The tile
took 33 minutes to its routed views; the top, on four threads up to
placement and eight from the clock tree on, took 70 minutes from synthesis
to GDS and 115 minutes for its five repair rounds.

3 Sign-off of run 27r5
======================

Top run 27r5 was signed off with ``signoff run signoff/localizer.toml -j 8
--record --out build/signoff/localizer_27r5``, against the tile's sign-off
views and the sign-off of tile run 14 made in the same build folder
(``build/signoff/fit_tile``, ``SIGNOFF OPEN``, open on mutants as before,
setup +0.123 ns and hold +0.104 ns). A first such run from an earlier build
of the same databases was stopped before its last check and left no
record; its electrical lines were those below. The run recorded here ended
as follows.

.. code-block:: text

   OPEN  electrical   7 of 19 items passed
   OPEN  levels       0 of 1 items passed
     fail fit_tile: build/signoff/fit_tile/report.json says OPEN [open: listed at the block's level]
   PASS  faults       8 of 8 items passed
   SIGNOFF OPEN localizer (not signed off): 29 passed; open: electrical, levels; not applicable: frozen, rebuilt, record

Setup and hold pass at every corner and mode (+0.083 ns and +0.046 ns),
and so do the bench, the coverage (99.2% of lines and 98.6% of branches
with the tiles' RTL), the mutants (26 of 30 and 18 of 20), the gate-level
simulations, equivalence, the crossings, the routing, the antenna check,
the power grid and the IR drop, DRC (0 markers, 2,731 s) and LVS, and the
planted faults (8 of 8). The electrical check fails on the pins below, all at the slow
corner unless named.

.. code-block:: text

   fail slew/func/slow_1p08V_125C: 11 pins over; worst _55758_/A 3.412 ns (at most 2.507), _42078_/B1 3.412 ns (at most 2.507)
   fail capacitance/func/slow_1p08V_125C: 1 pins over; worst u_stream_front.u_rows.g_raw[5].u_line.read_data[26]$_DFF_P_/Q 529.4 fF (at most 300)
   fail slew/func/typ_1p20V_25C: 1 pins over; worst u_stream_front.u_rows.g_raw[2].u_line.u_macro/A_DIN[28] 0.5166 ns (at most 0.476)
   fail capacitance/func/typ_1p20V_25C: 1 pins over; worst u_stream_front.u_rows.g_raw[5].u_line.read_data[26]$_DFF_P_/Q 475.9 fF (at most 300)
   fail slew/func/fast_1p32V_m40C: 1 pins over; worst u_stream_front.u_rows.g_raw[2].u_line.u_macro/A_DIN[28] 0.4401 ns (at most 0.38)
   fail capacitance/func/fast_1p32V_m40C: 1 pins over; worst u_stream_front.u_rows.g_raw[5].u_line.read_data[26]$_DFF_P_/Q 422.6 fF (at most 300)

Mode shift gives the same pins.

The register ``u_stream_front.u_rows.g_raw[5].u_line.read_data[26]`` drives
seven gates within a span of 320 um. Its net was 339 um long on run 27r3.
The fourth round routed it again in a detour of 2,304 um, and the fifth
round found it among 15 detoured nets and routed them again, but 14 of them
came back the same way (``detours_after.txt`` of ``base_eco5``). The
targeted round buffers only nets that a macro drives, so nothing split this
one.

The crossing entry for the tiles' position and width results now names only
bits 13 to 15 of each bus, and the crossings check passes with it, so every
other bit of those buses is clocked by the tile's sign-off views.

The own checks of ``make signoff`` were run one by one on the same
databases, side by side with the sign-off, each with the command that
``make signoff`` gives it (flat timing with ``--top-signoff
build/signoff/localizer_27r5``); ``make signoff`` itself was not run as one
command. Their results are given below.

.. table:: Own checks on top run 27r5 with tile run 14

   ===========================================  ==========================================================
   Check                                        Result
   ===========================================  ==========================================================
   ``scripts/xcheck.py``                        XCHECK PASS at both levels
   ``scripts/reset_skew.py``                    RESET SKEW PASS, the case in place at 18 of 18 resets
   ``scripts/scan_shift.py``                    SCAN SHIFT PASS, 9 chains at the top and 2 in the tile
   ``scripts/flat_run.py timing``               FLAT TIMING FAIL: setup -0.067 ns in mode shift at the
                                                slow corner, from ``core_rst_n`` to
                                                ``u_tile0/u_control.result_valid``; func setup +0.083 ns,
                                                hold +0.034 ns, boundary setup +1.379 ns
   ``scripts/flat_run.py clocks``               CLOCK LEVELS FAIL: spot SRAM 1's port B clock leads by
                                                0.387 ns at slow and 0.101 ns at fast; tiles within
                                                -0.138 to +0.057 ns of the top's mean
   floorplan check of the top, final            0 failed, 0 open; utilization 52.36%, channels 19.68 um
   floorplan checks and loop slack, tile        utilization 57.5% open as before; loop slack +0.796 ns
                                                placed and +0.704 ns routed
   ``scripts/antenna_strict.py``, top           ANTENNA STRICT OPEN: 21 gate shapes, ratios up to 351.3
   ``scripts/antenna_strict.py``, tile          ANTENNA STRICT PASS
   ``make handoff``                             HANDOFF PASS, 25 files
   ``scripts/boundary_timing.py``               BOUNDARY TIMING OPEN: 1 of 1,792 pin checks over at slow,
                                                setup out of ``u_tile2/result_background[16]``, +0.054 ns
   ===========================================  ==========================================================

4 Sixth repair round (run 27r6), not adopted
============================================

The misses of run 27r5 have causes that a few cells mend, so a sixth round
was made as the targeted round of ``eco_targets.tcl`` once more, with the
edits of ``flow/localizer/eco_closing.tcl`` (``make -C flow/localizer
eco6``, commit d506bee, 19 minutes on eight threads). It read run 27r5 on
sign-off's extraction at +0.083 ns setup and +0.051 ns hold, and made
these edits:

- a ``sg13g2_buf_16`` beside the driver of each of 12 nets over the
  flow's 1.0 ns slew limit or a capacitance limit behind a standard cell,
  among them the read register's net above (7 loads), and a
  ``sg13g2_buf_8`` beside raw line 2's ``A_DIN[28]`` for that pin alone;
- a feed of its own for tile 0's ``core_rst_n``, which it read at
  2.019 ns: six ``sg13g2_buf_16`` stages from the input buffer over
  4,703 um, with the trunk buffer left without a load removed (1.064 ns by
  its estimate after the edits; tile 1 1.701 ns, below the 1.80 ns at
  which a tile gets a feed);
- no change at spot SRAM 1's port B clock, which it read at a lead of
  0.406 ns: no earlier round had put a stage on that pin, so there was none
  to take off.

Its legalization moved cells up to 62.12 um (within the widened bound of
90 um), 123 cells moved or changed, and 447 nets were routed again, none
for a detour. Detailed routing left no marker, and the antenna repair
mended three nets with no marker. Its sign-off (``signoff run
signoff/localizer.toml -j 8 --record``, stopped once the timing checks had
ended; DRC, LVS, the planted faults and the simulations were not run, and
it left no record) gave:

.. code-block:: text

   FAIL  slack        33 of 39 items passed
     fail hold/func/slow_1p08V_125C: -0.72444 ns (at least 0), u_stream_front.u_detector.filtered_delay[2][0]$_DFF_P_/Q to u_stream_front.u_rows.g_raw[1].u_line.read_data[61]$_DFF_P_/SCD; 8 of 16449 endpoints miss, by 2.036 ns in all
     fail hold/func/fast_1p32V_m40C: -0.60866 ns (at least 0), u_stream_front.u_input.queue[2][87]$_DFFE_PP_/Q to u_stream_front.u_rows.g_raw[1].u_line.address[0]$_DFF_P_/D; 10 of 16449 endpoints miss, by 4.319 ns in all
   OPEN  electrical   13 of 19 items passed
     fail slew/func/slow_1p08V_125C: 2 pins over; worst u_stream_front.u_rows.g_raw[4].u_line.u_macro/A_DIN[54] 1.071 ns (at most 0.5952), u_stream_front.u_rows.g_raw[4].u_line.u_macro/A_DIN[55] 0.76 ns (at most 0.5952)
     fail slew/func/fast_1p32V_m40C: 2 pins over; worst u_stream_front.u_rows.g_raw[4].u_line.u_macro/A_DIN[54] 0.7376 ns (at most 0.38), u_stream_front.u_rows.g_raw[4].u_line.u_macro/A_DIN[55] 0.5008 ns (at most 0.38)

The typical corner and mode shift gave the same pins. Setup passed
(+0.074 ns in func at the slow corner). The misses of run 27r5 were gone:
no pin of the read register's net and no ``A_DIN[28]`` is over a limit.
The hold misses have one cause. Raw line 1's registers are clocked through
``eco_slew_buffer_48``, whose clock net ``eco_slew_net_48`` the round
routed again because cells beside its pins had moved; it came back
4,141 um long instead of 1,597 um, and the clock reached those registers
about 0.7 ns later (``eco_clock_buffer_0``, behind that net, took 1.566 ns
at the slow corner). The clock net ``eco_slew_net_11`` went from 1,448 to
3,050 um the same way. The round routes every net of a moved cell's
neighbours again, clock nets among them, and the incremental global route
with congestion allowed detours them. Run 27r6 is therefore not adopted:
``make gds`` ends at the fifth round, and sign-off judges run 27r5. A
round that leaves clock nets as they are unless their pins change is the
next step.

Flat timing on run 27r6 (``scripts/flat_run.py timing`` with that
sign-off's parasitics) read the same hold misses and -0.037 ns in mode
shift at the slow corner on tile 0's reset path, against -0.067 ns on run
27r5. The own feed reached the tile's input buffer at 2.326 ns instead of
2.356 ns: its stages of about 780 um took 0.16 to 0.37 ns each on the
extracted wire, where the round's estimate had read 1.064 ns at the pin.
Stages at this pitch on the lower metals do not close that path.

5 Last repair round (runs 27r7 and 27r8)
========================================

The last round, ``flow/localizer/eco_final.tcl``, makes only the edits
that run 27r5's sign-off and own checks call for, and keeps the clock tree
as it is. Every unchanged cell on a clock net, flip-flops included, is
locked through legalization, and a clock net is routed again only where one
of its pins changed or moved. Each net routed again is measured before the
round, after the global route and after the detailed route; a net more
than twice its length plus 300 um (a clock net: a fifth plus 50 um), or a
new net over four times its span plus 500 um, stops the round. ``make -C
flow/localizer eco7`` runs it on run 27r5 and gives run 27r7, and ``make
-C flow/localizer eco8`` runs it again on run 27r7's extraction and gives
run 27r8, which sign-off judges.

On run 27r5 the round made these edits:

- a ``sg13g2_buf_16`` beside the driver of the two nets over a limit of
  the kit (the flow's 1.0 ns limit lifted for that report): the read
  register's net (7 loads) and the net behind it (8 loads), and a
  ``sg13g2_buf_8`` beside raw line 2's ``A_DIN[28]``;
- spot SRAM 1's port B clock pin, read at a lead of 0.406 ns at slow and
  0.096 ns at fast, taken off its own ``clock_branch_102`` and hung on
  that buffer's input net ``clknet_3_0_3_core_clk``, where the transition
  is 0.39 ns against the SRAM's 0.595 ns;
- a feed of its own for tile 0's ``core_rst_n`` (2.019 ns): three
  ``sg13g2_buf_16`` stages over 4,703 um, the trunk buffer left without a
  load removed;
- an ``sg13g2_antennanp`` beside each of the ten gates of the strict
  antenna check (``flow/localizer/antenna_final_targets.txt``).

Legalization moved one unchanged buffer by 62.58 um (bound widened to
90 um), and 169 nets were routed again, one of them a clock net
(``clknet_3_0_3_core_clk``, 2,100 um before and 2,060 um after). No net
passed its bound. Of the 175 nets looked up after the global route, 114
had no route of the round's incremental global route, only those routed
again because they abut a moved cell among them, so they were measured
after the detailed route alone. Detailed routing left no marker, and
one antenna repair pass mended six nets. The round took 24 minutes.

Its timing and electrical checks (``signoff run signoff/localizer.toml -j
8 --only parasitics,slack,electrical,clocks -D variant=base_eco7``) gave
setup +0.084 ns, the clocks passing, and two misses that the round's own
routes made:

.. code-block:: text

   fail hold/func/fast_1p32V_m40C: -0.059262 ns (at least 0), link[0].u_spot_sram.write_data[12]$_DFFE_PP_/Q to link[3].u_spot_sram.u_macro/A_DIN[12]; 1 of 16449 endpoints miss
   fail capacitance/func/slow_1p08V_125C: 1 pins over; worst u_stream_front.u_rows.g_raw[5].u_line.u_macro/A_DOUT[35] 64.65 fF (at most 64)

The first is the net that got the diode at ``A_DIN[12]``: it was 1,068 um
long and came back short. The round on run 27r7 read both, put a
``sg13g2_buf_8`` beside raw line 5's ``A_DOUT[35]`` and ``A_DOUT[40]``
(the second within 10% of its limit), let the hold repair insert two
buffers, and passed over the gates that had their diode and tile 0's pin,
already on its feed (1.875 ns). Tile 1's pin read 1.818 ns, under the
1.85 ns at which a pin gets a feed. It moved cells by 8.73 um at most and
routed 39 nets again, none of them a clock net, in 12 minutes.

Run 27r7 was built twice from the same inputs, the second time because
the script changed in code that run 27r5 does not reach: both builds gave
the same ``6_final.odb`` and ``6_final.def``, byte for byte.

6 Sign-off of run 27r8
======================

Run 27r8 was judged by one ``make signoff`` run, which found every stage of
both levels up to date and ran its steps three at a time, the top's
sign-off after the tile's. Two earlier runs, with four steps at a time and
both sign-offs at once, were stopped. In the first, the top's electrical
check failed on the pending row ``localizer:electrical``, which had nothing
left to cover, so the row was removed. The second ran out of the machine's
47 GB and the kernel stopped the top's sign-off, so the steps now wait for
the tile's sign-off.
The run recorded here took 2 hours 5 minutes, and its sign-offs ended as
follows.

.. code-block:: text

   SIGNOFF OPEN fit_tile (not signed off): 28 passed; open: mutants; not applicable: frozen, macros, rebuilt, levels, record
   PASS  drc          3 of 3 items passed, 3374 s
   OPEN  levels       0 of 1 items passed, 0 s
     fail fit_tile: build/signoff/fit_tile/report.json says OPEN [open: listed at the block's level]
   PASS  faults       8 of 8 items passed, 1155 s
   SIGNOFF OPEN localizer (not signed off): 30 passed; open: levels; not applicable: frozen, rebuilt, record

Every check of the top passes: setup +0.084 ns and hold +0.048 ns at every
corner and mode, the electrical limits with no pending row, the clocks
(clock slew 133.1 ps), the bench, the coverage (99.2% of lines and 98.6% of
branches), the mutants (26 of 30 and 18 of 20), the gate-level
simulations, equivalence, the crossings, the routing, the antenna check,
the power grid and the IR drop, DRC and LVS, and the planted faults (8 of
8). The level check stays open while the tile's sign-off is open on its
mutant score (23 of 30). The tile's figures did not change (setup
+0.123 ns, hold +0.104 ns).

The own checks of the same run are given below.

.. table:: Own checks of ``make signoff`` on top run 27r8 with tile run 14

   ===========================================  ==========================================================
   Check                                        Result
   ===========================================  ==========================================================
   ``scripts/xcheck.py``                        XCHECK PASS at both levels
   ``scripts/reset_skew.py``                    RESET SKEW PASS, the case in place at 18 of 18 resets
   ``scripts/scan_shift.py``                    SCAN SHIFT PASS, 9 chains at the top and 2 in the tile
   ``scripts/flat_run.py timing``               FLAT TIMING PASS: setup +0.084 ns in func and +0.058 ns
                                                in shift (the test-mode reset path to tile 0) at slow,
                                                hold +0.029 ns at fast, boundary setup +1.386 ns,
                                                boundary hold +0.049 ns
   ``scripts/flat_run.py clocks``               CLOCK LEVELS PASS: SRAM leads 0.450 to 0.770 ns at slow
                                                and 0.175 to 0.392 ns at fast (spot SRAM 1's port B
                                                0.666 and 0.254 ns); tiles within -0.139 to +0.052 ns
                                                of the top's mean
   floorplan check of the top, final            0 failed, 0 open; utilization 52.4%, channels 19.68 um
   floorplan checks and loop slack, tile        utilization 57.5% open as before; loop slack +0.796 ns
                                                placed and +0.704 ns routed
   ``scripts/antenna_strict.py``, top           ANTENNA STRICT PASS
   ``scripts/antenna_strict.py``, tile          ANTENNA STRICT PASS
   ``make handoff``                             HANDOFF PASS
   ``scripts/boundary_timing.py``               BOUNDARY TIMING OPEN: 1 of 1,792 pin checks over at slow,
                                                setup out of ``u_tile2/result_background[16]``, +0.055 ns
   ===========================================  ==========================================================

The strict antenna check passes with the ten diodes of the last round, so
each of them is joined low enough. The tile's reset pin is reached 0.144 ns
earlier than on run 27r5 (1.875 ns against 2.019 ns on sign-off's
extraction), which turns flat timing's -0.067 ns in mode shift into
+0.058 ns.

7 Figures
=========

The figures of top runs 26r7, 27r5 and 27r8 are given below, each from the
full sign-off against the tile's sign-off views.

.. table:: Top runs 26r7, 27r5 and 27r8

   ==========================  ===============  ===============  ===============
   Figure                      Run 26r7         Run 27r5         Run 27r8
   ==========================  ===============  ===============  ===============
   setup slack (ns)            +0.082           +0.083           +0.084
   hold slack (ns)             +0.044           +0.046           +0.048
   port skew, core_clk (ns)    0.387            0.422            0.426
   worst clock slew (ps)       122.8            133.1            133.1
   IR drop, VDD / VSS          0.66% / 0.41%    0.61% / 0.70%    0.60% / 0.70%
   power (mW)                  397.7            398.8            398.7
   cell area (um2)             988,884          1,027,295        1,027,676
   wire length (m)             5.35             5.52             5.51
   utilization (plan's)        51.50%           52.36%           52.4%
   DRC markers                 0                0                0
   electrical                  met              11 slew and 1    met
                                                capacitance pin
   ==========================  ===============  ===============  ===============
