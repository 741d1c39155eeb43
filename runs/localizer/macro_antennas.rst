.. ==========================================================================
.. macro_antennas.rst : tile run 15 and top run 29, diodes at every macro input
.. ==========================================================================

=====================================================================
Localizer top level, diodes at every macro input (runs 15 and 29)
=====================================================================

1 Changes
=========

The strict antenna check over the merged GDS of top run 28r8 found gates
over the ratio of 200 behind macro inputs: seven in SRAMs, and one in tile
3 behind ``u_tile3/scan_in[0]``, whose net a repair round had split behind
a new scan delay cell, so that the net into the pin had no diode. The
flow's antenna repair does not see these gates: the tile's abstract has no antenna values, and the SRAMs' abstracts give
the gate area but not the SRAM's own wire, which takes up to 41% of the
ratio. Diodes now stand at every macro input, at three places
(*Localizer integration notes*, section 3.3):

.. table:: Flow changes

   ==============================================  ================================================
   Script                                          Change
   ==============================================  ================================================
   ``flow/fit_tile/input_diodes.tcl`` (new),       an ``sg13g2_antennanp`` beside each gate on a
   sourced by ``flow/fit_tile/eco_timing.tcl``     signal input's net, where none lies within
                                                   100 um, in both repair rounds of the tile
   ``flow/localizer/sram_antennas.tcl`` (new),     a diode 4 um out from the pin edge of each SRAM
   sourced by ``flow/localizer/grt_layers.tcl``    input that a signal net drives, before global
                                                   routing; tied inputs keep their tie cell
   ``flow/localizer/eco_final.tcl``                each SRAM or tile input on a signal net without
                                                   a diode within 20 um of its pin gets one; a
                                                   listed gate whose instance a round removed is
                                                   reported and passed over; then
                                                   ``scripts/antenna_joins.py --all-macro-inputs``
                                                   on the round's input, and a second diode beside
                                                   each SRAM input whose diode joins too late
   ``flow/fit_tile/eco_timing.tcl``                a net on which ``repair_design`` stops with
                                                   ``RSZ-3006`` (a buffer ahead of a held port
                                                   cell) is held and the repair run again
   ==============================================  ================================================

The last change came with the first: the second repair round of tile run
15 stopped with ``RSZ-3006`` on ``net5359`` and then ``net5354``, the
output nets of two scan flip-flops into the output port buffers
``output5360`` and ``output5355``, which are held. Neither net was over a
slew or capacitance limit before the round; the only pins over one were a
``sg13g2_buf_1`` of the first round (``fanout27590``) and the five antenna
diodes that it alone drives. With both nets held, the repair went on and ended
with no slew or capacitance violation.

2 Tile run 15
=============

Tile run 15 is tile run 14's flow up to the routed database, rebuilt in an
empty build folder, and its two repair rounds with the diodes. The
first round placed 74 diodes (17 gates already had one from the flow's
antenna repair), and its legalization moved one 124.14 um; the second
placed 6 more. In the final database every one of the 91 gates on the
90 signal inputs that drive a gate (``region_last`` drives none) has a
diode on its net, 102 in all with the flow's own; the nearest lies
31.3 um from the gate at the median, 79.0 um at the 90th percentile and
125.3 um at most (4 gates over 100 um).

The tile's sign-off (``make -C flow/fit_tile signoff-views``, then
``signoff run signoff/fit_tile.toml -j 6 --record --out
build/signoff/fit_tile``, 53 minutes beside the top's repair rounds)
ended::

   SIGNOFF OPEN fit_tile (not signed off): 28 passed; open: mutants; not applicable: frozen, macros, rebuilt, levels, record

with setup +0.155 ns and hold +0.104 ns (+0.123 and +0.104 ns on run 14),
port skew 0.162 ns, clock slew 69.5 ps, IR drop 0.072% at 65.18 mW, DRC 0
(1,826 s), LVS and the antenna check passing, and the mutants at 23 of 30
as before. The cell area is 959,685 um\ :sup:`2`, 448 um\ :sup:`2` more
than run 14's, and the utilization 57.491% of the core, still under the
57.5% that the target's tolerance reaches. Of the own checks,
``scripts/antenna_strict.py --level fit_tile`` passes (``ANTENNA STRICT
PASS``), the floorplan checks leave only utilization open (57.5% as the
check prints it), the loop slack is +0.796 ns placed and +0.704 ns routed,
and ``scripts/xcheck.py`` and ``scripts/reset_skew.py`` pass. The
picture ``runs/fit_tile/fit_tile_routed.png`` is tile run 15's, made by the
tile's line of ``make images``.

3 Top run 29
============

Top run 29 was built with ``make -j2 gds`` in an empty build folder, from
the RTL of run 28 against tile run 15: the tile's routed views were made
first, and the top's implementation ran beside the tile's repair rounds.
The stages took 29 s of synthesis, 5 min of global placement, 16 min of
placement repair, 6 min for the clock tree, 22 min for global routing with
its repair and 48 min for detailed routing on eight threads, 103 minutes
from synthesis to GDS. Up to the clock tree the stages read run 28's
figures (below). The route stage placed 364 diodes at the tile inputs, 597 beside
gates that tile outputs drive and 958 at SRAM inputs (3,076 SRAM inputs
are tied), and the flow's antenna repair then added 119.

.. table:: Flow figures of top runs 28 and 29 before the repair rounds

   =========================  ==================  ==================
   Stage                      Run 28              Run 29
   =========================  ==================  ==================
   detailed placement, setup  +0.30 ns            +0.30 ns
   clock tree, after repair   +0.235 / +0.050 ns  +0.235 / +0.050 ns
   global route, setup        -0.349 ns           -0.452 ns
   global route overflow      31                  34
   finish, flow extraction    +0.29 ns            +0.18 ns
   =========================  ==================  ==================

The worst path at global route runs through the detector's box filter
(``u_filter.box5``), as on run 28. Detailed routing ended with no marker,
and two nets were left over the kit's antenna rule after the route stage's
antenna repair.

The repair rounds then ran as on run 28. Each round's reading of the
database before its own edits, on sign-off's extraction, is given below
(worst over the three corners).

.. table:: Repair rounds on top run 29

   ========  ================  ==============  ==============  ===========  ==========  =============
   Round     Reads             Setup (ns)      Hold (ns)       Cells        Nets        Largest move
   ========  ================  ==============  ==============  ===========  ==========  =============
   1         run 29            -0.042          -0.133          1,150        5,896       116.68 um
   2         run 29r           -0.208          +0.008          403          2,193       37.44 um
   3         run 29r2          -0.116          +0.022          135          882         45.06 um
   4         run 29r3          +0.098          +0.051          313          1,163       39.30 um
   5         run 29r4          +0.023          +0.051          49           248         32.10 um
   last      run 29r5          +0.098          +0.051          65           319         70.92 um
   ========  ================  ==============  ==============  ===========  ==========  =============

Cells is the number of cells that a round moved or changed, and nets the
number it routed again. Every detailed route of the rounds ended with no
marker. The flow's antenna repair inside the rounds added 82, 39 and 13
diodes in rounds 1 to 3, and 26 in the fourth round's first pass. The
fourth and fifth rounds are the targeted round, as on run 28. The last
round (``eco7``), with the new diode rules of
``flow/localizer/eco_final.tcl``, started on run 29r5: it gave tile 0's
reset pin a feed of its own (1.878 ns before), buffered six macro inputs
and two macro outputs, and placed 62 diodes, 50 at macro inputs without a
diode within 20 um of the pin, 10 beside SRAM inputs whose diode joins
late (29 tile inputs left to the tile's diodes) and 2 at the listed pins.
Its route had not ended when the build recorded here ended, so top runs
29r7 and 29r8 do not exist.

4 Sign-off and checks
=====================

The strict antenna check (``scripts/antenna_strict.py --gds`` on the GDS
of run 29r, ``build/own_checks/antenna_strict_29r``, 52 minutes on four
threads beside the repair rounds) ended::

   antenna_strict: Ant.b_Metal3: 4 items
   GATE Ant.b 1803.980 1266.890 200.9
   GATE Ant.b 1803.980 1268.855 200.9
   GATE Ant.b 2465.785 1608.680 200.8
   GATE Ant.b 2467.140 1606.980 200.8
   OPEN 4 gate shapes break a rule, worst cumulative ratio 200.9 (pending antenna_strict)
   ANTENNA STRICT OPEN

The four shapes lie in two standard cells, ``hold39553``
(``sg13g2_dlygate4sd3_1``, a hold cell of the first round) and ``_51369_``
(``sg13g2_a22oi_1``); none lies in a tile or an SRAM, against 18 shapes of
nine gates on run 28r8, seven of them in SRAMs and one in tile 3.
``scripts/antenna_targets.py`` traced them to ``hold39553/A`` and
``_51369_/A1``, which the last round's list now names.

The same check on the GDS of run 29r3 (``build/own_checks/antenna_strict_29r3``,
49 minutes) found the same four shapes with the same ratios.

``scripts/antenna_joins.py --all-macro-inputs`` on runs 29r, 29r2 and 29r3
failed on 55, 51 and 52 of the 1,322 macro inputs (*Own checks of the
routed levels*, section 6.3), twelve of them each time with no diode left
on their net after the first round, and on runs 29r4 and 29r5 on 48.

The last round was tried once outside the flow's build, with
``flow/localizer/eco_final.tcl`` of commit d6ee42a on the database of run
29r3 and its extraction, on six threads (``openroad`` only, without the
flow's finish). It placed 66 diodes: 54 at macro inputs without a diode
within 20 um of the pin, 10 beside SRAM inputs whose diode joins late and
2 at the listed pins. It moved or changed 207 cells, routed 592 nets
again, none of them a clock net, with no marker, read +0.098 ns setup and
+0.051 ns hold before routing, and its antenna repair mended the six nets
that ``check_antennas`` then found.
On its result the joins check failed on 32 inputs (22 tile and 10 SRAM
inputs), none without a diode on its net. One SRAM input, raw line 5's
``A_DIN[19]``, whose net the round routed again, reaches 719.9 um of
top-level wire before its diode joins on Metal5, against 176.7 um before
the round: its ratio has to be judged by the strict check of the final
database.

Not run: the last round in the flow's build, the sign-off of top run 29r8,
its strict antenna check and the other own checks of the top. Sign-off's
figures of the top remain those of run 28r8.
