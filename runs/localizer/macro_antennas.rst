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
   last      run 29r7          +0.095          +0.051          0            0           57.88 um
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
late (29 tile inputs left to the tile's diodes) and 2 at the listed pins;
the flow's antenna repair after its global route added one more. Its
result is top run 29r7. The same round again (``eco8``) on run 29r7
buffered nothing and placed 26 diodes: 20 at macro inputs without a diode
within 20 um of the pin (among them the nets that the first pass had
buffered, and diodes that legalization had moved away), and 6 beside SRAM
inputs whose diode joins late (22 tile inputs left to the tile's diodes).
It moved no other cell and destroyed no wire; its largest legalization move
was one of its diodes, 57.88 um. Its result is top run 29r8, the final
database. ``make -j2 gds`` rebuilt no earlier stage and ran the two rounds
on eight threads, the first in 43 minutes with sign-off's extraction of
run 29r5 that it reads, the second in 17 minutes.

4 Antenna checks
================

4.1 Final database
------------------

The strict antenna check of the final database (``python3
scripts/antenna_strict.py --level localizer --threads 4``, the GDS of top
run 29r8, ``build/own_checks/antenna_strict_localizer``, 43 minutes beside
the top's sign-off) ended::

   antenna_strict: the deck read 122,557,194 shapes
   FIGURE antenna_strict_gate_shapes 0
   FIGURE antenna_strict_worst_ratio 0.0
   ANTENNA STRICT PASS

so no gate of the top, of a tile or of an SRAM is over the ratio of 200 in
the merged GDS, with no credit for a diode that only a higher metal joins;
the row ``antenna_strict`` of ``signoff/pending`` was removed. The tile's
GDS passes the same check (tile run 15, section 2).

``scripts/antenna_joins.py --all-macro-inputs`` on run 29r8 fails on 27 of
the 1,322 macro inputs (``ANTENNA JOINS FAIL: 27 of 1322 inputs without a
diode joined low enough``): 22 tile inputs, held to the allowance of 2 um
that was set when the tile had no diodes of its own (20 reach their
top-level diode from Metal5, after 4.2 to 369.2 um of top-level wire, and
2 reach none through their own wiring, after 6.2 and 6.7 um; each also has
the tile's diodes beside its gates), and 5 SRAM inputs
(raw line 3's ``A_DIN[32]`` and ``A_DIN[48]``, raw line 5's ``A_WEN``,
raw line 7's ``A_DIN[14]`` and ``A_DIN[52]``), each with two or three
diodes on its net, three of which join none of them through their own
wiring after 8.3 to 10.2 um and two from Metal3 after 71.2 and 75.5 um.
The strict check finds no gate over the ratio behind any of them.

4.2 Earlier databases of run 29
-------------------------------

The strict check on the GDS of run 29r5, the last round's input
(``build/own_checks/antenna_strict_29r5``, 50 minutes), found 8 gate
shapes: the four below, and four in spot SRAM 2 at 210.1 and 204.9, above
its pins ``B_REN`` and ``B_MEN`` (net ``net34935``). That net is one of the
ten whose diode the joins check found joining late on run 29r5, and the
last round gave it a second diode (``eco_final_diode_54``).
``scripts/antenna_targets.py`` traced those four shapes to ``B_ADDR[6]``
and ``A_MEN``, 10 um and more from the gate, which is the wrong-pin
weakness of its macro case.

On the GDS of run 29r (``build/own_checks/antenna_strict_29r``, 52 minutes
on four threads beside the repair rounds) it ended::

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

5 Sign-off of top run 29r8
==========================

The top's sign-off of run 29r8 with tile run 15 (``signoff run
signoff/localizer.toml -j 8 --record --out build/signoff/localizer``, 70
minutes, DRC 3,177 s, beside the strict check) ended::

   FAIL  macros       14 of 15 items passed, 453 s
           fail lef/fit_tile: 5 differences from the LEF that the layout was made with: the obstructions on Metal1, the obstructions on Metal2, the obstructions on Metal3, the obstructions on Metal4, the obstructions on Metal5
   SIGNOFF FAIL localizer (not signed off): 29 passed; failed: macros; open: levels; not applicable: frozen, rebuilt, record

Every other check passes as on run 28r8: setup +0.095 ns and hold +0.051
ns against the tile's sign-off views, electrical, clock slew 137.1 ps,
port skew 0.470 ns, IR drop 0.77% at 396.95 mW, DRC 0 markers, LVS,
antenna, routing, planted faults 8 of 8, mutants 26 of 30 and 18 of 20
(the same survivors), cell area 1,019,205 um\ :sup:`2`; the level check
stays open on the tile's mutant score. ``runs/signoff.csv`` holds the
record.

The failed check compares the tile's abstract in the top's database with
the abstract that sign-off is given. The top is laid out against the
implementation views of the routed tile before its repair rounds, whose
obstruction on Metal1 to Metal5 starts 1.295 um from the west edge; in
the hand-off and sign-off views of tile run 15 it starts 0.335 um from it
(*Localizer integration notes*, section 2). The cause is the tile's first
repair round: ``flow/fit_tile/input_diodes.tcl`` put a diode
(``input_diode_11``) on ``job_amplitude[19]``, and the round's detailed
route ran the branch to it on Metal3 and Metal4 along the track at x =
0.48 um, from y = 1182.3 to 1228.9 um; the abstract's obstruction follows
the wire. On tile run 14 the repair rounds left the abstract unchanged and
top run 28r8 passed this check. A scan of top run 29r8's DEF finds no top
wire on Metal1 to Metal5 in that strip of any tile between y = 1170 and
1300 um of the tile's frame; the top's DRC treats the tile as a black box,
so a spacing there is not judged by sign-off. This miss is open: the
repair rounds of the tile must keep to the abstract that the top was laid
out with (a routing blockage over the strips between the core and the
obstruction, outside the pins, during the rounds' routes), and then the
tile's views, its sign-off and the top's sign-off must be made again. That
was not done.

Own checks on run 29r8, each run alone with the command that ``make
signoff`` gives it: ``scripts/flat_run.py timing`` passes (setup +0.095
ns in func and +0.350 ns in shift at slow, hold +0.051 ns at fast;
boundary setup +1.786 ns, boundary hold +0.060 ns), ``scripts/flat_run.py
clocks`` passes (tiles +0.110 to +0.204 ns from the top's mean at slow
and -0.047 to -0.001 ns at fast; SRAM leads 0.464 to 0.725 ns at slow and
0.172 to 0.408 ns at fast), ``scripts/scan_shift.py`` passes (2 tile
chains, 9 top chains, 7,577 scan flip-flops on chains), and ``make -C
flow/localizer check-floorplan-final`` gives 0 failed and 0 open
(utilization 52.2%, tile channels 19.68 um). Not run on run 29r8: ``make
handoff``, ``scripts/boundary_timing.py``, ``scripts/xcheck.py`` and
``scripts/reset_skew.py`` (the RTL is that of run 28), and ``make
signoff`` as one command.
