.. ==========================================================================
.. own_checks.rst : scan shift, flat timing, clock levels, tile views, antennas, diode joins
.. ==========================================================================

==========================================
Own checks of the routed levels
==========================================

1 Scan shift
============

1.1 Check
---------

``scripts/scan_shift.py`` takes the netlist of each level, traces every
chain from ``scan_in`` to ``scan_out`` and then shifts a random pattern
through all chains at once in Verilator. At the top each ``u_tile`` is
replaced by the tile's own netlist, so chains 0 to 7 are shifted through the
tile chains as well. The tile is checked before the top, because the top's
chain lengths include the tile chains.

The trace follows each scan output through buffers and inverters to the
next ``SCD`` pin, tile scan input or scan output. It fails when a chain is
broken, forks, loops, inverts, mixes clocks or ends on another port, and
when a scan flip-flop is on no chain. It also fails when a net has two
drivers, because the simulation of such a net decides nothing. The length
of a chain is its count of flip-flops in the netlist, with a tile chain
counted at its own traced length.

A synchronizer's first stage is a flip-flop inside an instance of
``sync_bits`` or ``reset_sync`` (found in the RTL by name) with no register
of its own clock in its fan-in. Synthesis names some last stages after the
net they drive, so the stage after it is found by connection. A chain fails
when it ends on a first stage, or when a first stage is followed by any
flip-flop other than its own second stage.

The testbench ``tb/scan/scan_shift_tb.sv`` holds ``scan_en`` and
``test_mode`` at 1, pulses both resets and releases them, and runs both
clocks at 50 ns, with the fabric clock offset by 15 ns. Each chain is
shifted for twice the longest chain plus 256 cycles. The output must repeat
the input exactly one chain length later, over at least 256 bits. On a
mismatch the bench searches for the delay and polarity at which the pattern
does arrive and prints them.

The cell models are generated at run time from the kit's typical Liberty by
Yosys. Liberty gives the clock gates no function, so their models are in
``tb/scan/clock_gates.sv``. The SRAMs are empty shells with their ports.
The kit's own Verilog models cannot be used, because their flip-flop tables
only react to edges from an unknown value, which Verilator never produces.

1.2 Use
-------

The script is run from the project root, as shown below. Without arguments
it takes each level's ``6_final.v``, or else writes a netlist from the
latest database (``5_route``, ``4_cts`` or ``3_place``) with
``scripts/export_netlist.tcl``.

.. code-block:: sh

   python3 scripts/scan_shift.py
   python3 scripts/scan_shift.py --tile-netlist T.v --top-netlist L.v
   python3 scripts/scan_shift.py --trace-only

A register that samples its neighbour's new value in the same time step
would make a chain one flip-flop short and fail. ``--clock-to-output 0.1``
gives every register 100 ps of delay to separate such a race from a netlist
fault, at about four times the build time. Every tool run has a time-out
(``--timeout``, 3600 s by default). A missing file, a statement that the
reader does not know, a tool failure or a time-out fails the check, and the
last line is ``SCAN SHIFT PASS`` or ``SCAN SHIFT FAIL``.

1.3 Results
-----------

The results on the current databases are given below. The tile's chains
are 2,680 flip-flops long, and each top core chain carries 882 top
flip-flops ahead of its tile chain.

.. table:: Scan shift results

   ====================================  ======  ==============================  =======
   Netlist                               Chains  Lengths                         Result
   ====================================  ======  ==============================  =======
   tile ``3_place.odb``                  2       2,680 and 2,680                 FAIL
   tile ``6_final.v``                    2       2,680 and 2,680                 FAIL
   tile ``3_place.odb``, ties removed    2       2,680 and 2,680                 PASS
   top ``3_place.odb`` on that tile      9       3,562 (0 to 7), 202 (8)         PASS
   tile ``6_final.v``, ties removed      2       2,680 and 2,680                 PASS
   top ``4_cts.odb`` on that tile        9       3,564 (0 to 6), 3,557 (7),      PASS
                                                 202 (8)
   ====================================  ======  ==============================  =======

The tile fails because ``execute_dft_plan`` moves each ``scan_out`` port to
the last flip-flop of its chain and leaves the RTL's ``sg13g2_tielo`` on a
net of the port's name. ``write_verilog`` then writes that tie cell onto the
port, so the netlist has two drivers on each scan output. The trace reports
it, and the simulation loses chain 1 (125 of 256 bits wrong). In the layout
the tie cells only drive unconnected nets, but every netlist written from
the database carries the short. With the two tie cells removed from a copy
of the netlist, both levels pass. The top itself has no such fault, because
its stitching script removes the tie cell of ``scan_out[8]``.

At the top, the eight synchronizer first stages are found (two reset
synchronizers, the two reset indications and two bits of each pointer), and
every one is followed by its own second stage.

1.4 Failure shown
-----------------

The check was seen to fail on the inputs listed below.

.. table:: Scan shift on bad inputs

   ===================================  ==============================================
   Input                                Output
   ===================================  ==============================================
   tile ``6_final.v``                   ``net sum[481] has two drivers``
   tile netlist from ``3_place.odb``    chain 1 ``125 of 256 bits wrong`` in simulation
   one ``SCD`` pin moved to a constant  ``chain 1 is broken after _117176_``
   netlist path that does not exist     ``netlist ... does not exist``
   stand-in, length given one short     ``the pattern arrives after 3562 cycles``
   ===================================  ==============================================

The stand-in is a module of plain shift registers with the top's ports,
which tests the testbench alone.

2 Flat timing
=============

2.1 Check
---------

``scripts/flat_timing.tcl`` is an OpenSTA session that reads the top's
netlist and the tile's netlist, never the tile's Liberty view, links
``localizer``, reads the top's parasitics and the tile's once for each copy
with ``-path u_tileN``, and reads ``constraints/localizer.func.sdc`` or
``localizer.shift.sdc``. Clocks are propagated once both levels have a
clock tree. One corner is loaded in each session (standard cells at
1.08 V and 125 C or 1.32 V and -40 C, SRAMs at their slow or fast view).
The session reports the worst setup and hold paths, and the worst of those
that pass a tile pin.

``scripts/flat_run.py timing`` runs the four sessions (``func`` and
``shift`` at ``slow`` and ``fast``), three at a time, and prints one figure
for each, as shown below. It passes when all sixteen figures are measured
and none is below 0, and when no driver is only partly annotated.

.. code-block:: text

   FIGURE flat_setup_slack_ns_func_slow -1.008
   FIGURE flat_boundary_hold_slack_ns_func_fast -0.181

Note that the SDC's port budgets count from the mean clock arrival over
every register of the session, which in a flat run includes the tiles'.
Sign-off times the top with the tile as a Liberty view, so its mean is
taken over the top's registers only.

2.2 Use
-------

By default the script reads each level's sign-off output:
``build/signoff/NAME/layout/final.v`` and
``build/signoff/NAME/parasitics/CORNER.spef``. A missing file fails the
check. ``--dry`` instead writes a netlist and placement-estimated
parasitics from each level's latest database. A dry run always exits with
an error and ends in ``FLAT TIMING DRY FAIL`` or ``FLAT TIMING DRY, limits
met on estimates``, followed by ``not a sign-off result``.

.. code-block:: sh

   python3 scripts/flat_run.py timing
   python3 scripts/flat_run.py timing --dry

2.3 Results
-----------

The dry run on the tile's and the top's ``4_cts.odb`` with estimated
parasitics gave the figures below, in ns. It took 17 minutes. The top's
tree was built against the tile's placed timing views.

.. table:: Flat timing, dry run on the clock-tree databases

   ======  ======  =======  ======  ==============  =============
   Mode    Corner  Setup    Hold    Boundary setup  Boundary hold
   ======  ======  =======  ======  ==============  =============
   func    slow    -1.008   -0.601  0.084           0.155
   func    fast    1.611    -0.311  3.956           -0.181
   shift   slow    -16.723  -0.601  -1.249          0.155
   shift   fast    -15.558  -0.280  2.584           -0.181
   ======  ======  =======  ======  ==============  =============

The worst setup path in ``func`` lies inside ``u_tile3`` (solver to lane
multiplier). The worst hold path runs between two ``u_result_output``
beat registers on ``fabric_clk``, and the worst boundary hold path runs
from ``link[3].u_job_slices`` into ``u_tile3``. In ``shift`` the worst
setup path runs from ``core_rst_n`` to ``pix_tready``, which the test-mode
reset bypass makes combinational. Its 6.0 ns bound from the reset pins
ends at an output with 20 ns of external delay, so it can never be met, and
the same bound is the worst boundary setup path (``core_rst_n`` into
``u_tile0``). Each tile's two scan outputs are partly without parasitics,
because of the tie cells of section 1.3.

2.4 Failure shown
-----------------

Run without ``--dry`` before sign-off has been run, the check stops at
``missing build/signoff/localizer/layout/final.v``. The dry run above fails
on its negative slacks and on the eight partly annotated drivers.

3 Clock levels
==============

3.1 Check
---------

``scripts/clock_levels.tcl`` reads the same flat setup and measures the
latency of the rising edge at every register clock pin, as the midpoint of
its early and late arrival, so that the derates do not count as skew. It
prints a table by clock and level (the top's own registers and each tile),
and the figures below at each corner.

.. table:: Clock level figures

   ========================================  ===============================================
   Figure                                    Meaning
   ========================================  ===============================================
   ``clock_latency_ns_CLOCK_LEVEL_CORNER``   mean latency of the level's registers
   ``clock_skew_ns_CLOCK_CORNER``            latest less earliest register of the clock,
                                             over both levels
   ``clock_level_offset_ns_TILE_CORNER``     tile mean less the top's mean
   ``sram_clock_lead_min_ns_CORNER``         least lead of an SRAM clock pin
   ``sram_clock_lead_max_ns_CORNER``         greatest lead of an SRAM clock pin
   ========================================  ===============================================

The lead of an SRAM port is the mean latency of the registers that drive
its inputs or take its read data, less the latency at its clock pin. The
plan asks for about 0.6 ns. The check fails when a clock is ideal, when a
figure is missing and when any SRAM port lags its registers (a lead of 0 or
less), because the input hold of the SRAMs then rests on delay cells alone.

3.2 Use
-------

``scripts/flat_run.py clocks`` runs the ``func`` sessions at ``slow`` and
``fast`` with the same inputs and options as the timing check. A dry run
on a database without a clock tree fails, because every latency would be
zero.

3.3 Results
-----------

The dry run on the top's ``4_cts.odb`` and the tile's ``6_final.odb``,
both with estimated parasitics, gave the latencies below, in ns. The top's
tree was built against the tile's placed timing views, which have no clock
tree inside, so the tile registers arrive about 2 ns after the top's at the
slow corner.

.. table:: Clock latency by level, dry run

   ===========  =========  ==========  =========  =========
   Clock        Level      Registers   Slow mean  Fast mean
   ===========  =========  ==========  =========  =========
   core_clk     top        7,083       3.828      2.028
   core_clk     u_tile0    5,362       5.655      2.973
   core_clk     u_tile1    5,362       5.682      2.989
   core_clk     u_tile2    5,362       5.871      3.192
   core_clk     u_tile3    5,362       5.901      3.220
   fabric_clk   top        202         1.385      0.764
   ===========  =========  ==========  =========  =========

The spread over every ``core_clk`` register of both levels is 2.910 ns at
the slow corner and 1.775 ns at the fast corner, and 0.251 and 0.160 ns for
``fabric_clk``. The fourteen SRAM ports lead their registers by 0.177 to
0.716 ns at the slow corner and by 0.053 to 0.465 ns at the fast corner,
against the 0.6 ns planned. The run ends in ``CLOCK LEVELS DRY, limits met
on estimates`` and exits with an error, as every dry run does.

3.4 Failure shown
-----------------

On the placed databases, whose clocks are ideal, each session stops at
``the clocks are ideal, so no insertion delay can be measured`` and the
check fails. Without ``--dry`` before sign-off it fails on the missing
netlists and parasitics, as the timing check does.

4 Tile views against flat timing
================================

4.1 Check
---------

``scripts/boundary_timing.py`` times the paths between the top's registers
and the tiles' registers in mode ``func`` at the slow and fast corners,
once with the tiles as their Liberty views and once flat, from the hand-off
netlists and SPEF of both levels (``scripts/boundary_timing.tcl``, one
corner a session). The tile's view is read with ``read_liberty -max`` and
its early view, which holds the earliest clock-to-output (*Localizer
integration notes*, section 1.1), with ``read_liberty -min``. It compares the worst slack through every tile pin in
the two views, and a difference over 0.05 ns is a miss. A session that
fails or times out, a figure that is not measured, no pin timed in both
views, or a pin with a path in one view only fails the check. A pin
whose worst path starts or ends at a port of the top is counted apart and
not compared, since a port's budget counts from the mean clock arrival,
which takes in the tiles' registers only in the flat netlist (*Localizer
integration notes*, section 9.2). While
``signoff/pending`` holds the row ``boundary_timing``, misses alone end in
``BOUNDARY TIMING OPEN`` with status 0; a pending row with no miss is
reported for removal.

4.2 Use
-------

.. code-block:: sh

   make handoff
   python3 scripts/boundary_timing.py
   python3 scripts/boundary_timing.py --handoff DIR --views DIR --work DIR

``--views`` compares another set of tile views with the same flat
sessions. ``make signoff`` runs ``make handoff`` and the check last. A run
takes about 15 minutes, of which 11 are the flat sessions.

4.3 Results
-----------

The results and the three sets of views that were compared are given in
*Localizer integration notes*, section 9.1. With the sign-off views, every
path into the tiles agrees with flat timing within 0.038 ns. On the
hand-off of top run 26r5, 12 checks at the slow corner and 4 at the fast
corner were over the limit, at the outputs ``region_ready`` and
``scan_out[0]``, and so were they on that of run 26r6
(``build/own_checks/boundary``). The worst paths through ``scan_out[0]``
end at the top's scan outputs, whose required times differ between the
two views by the port budget's reference, so paths that end at a port are
now counted apart as well as those that start at one. On the hand-off of
run 26r6 the check then compared 1,792 pin checks a corner, 20 apart, and
found 4 over the limit at each corner, all hold at ``region_ready``
(``build/own_checks/boundary_26r6_ports``, ``BOUNDARY TIMING OPEN``). The
hand-off of run 26r7 gave the same result before it held the early views
(``build/own_checks/boundary_26r7``). With them, the check on the hand-off of
run 26r7 found no pin over the limit and ended as below
(``build/own_checks/boundary_26r7_early``)::

   slow: 1792 pin checks compared, 0 over the limit, 0 with a path in one view only, 124 with none in either, 20 apart (a path from or to a port, or a pin listed in APART)
   fast: 1792 pin checks compared, 0 over the limit, 0 with a path in one view only, 124 with none in either, 20 apart (a path from or to a port, or a pin listed in APART)
   NOTE pending row boundary_timing has no failure: remove it
   BOUNDARY TIMING PASS

The row ``boundary_timing`` has been removed from ``signoff/pending``.

4.4 Failure shown
-----------------

With an empty folder as ``--handoff``, every session failed and the check
ended in ``BOUNDARY TIMING FAIL`` with status 1, although the pending row
was present. On the scalar views, before the script read the pending
list, it failed on 563 and 360 pin checks over the limit
(``build/own_checks/boundary_26r5_plain``). Given a hand-off without early
views, the Liberty session stops with ``FAIL boundary: cannot read
build/handoff_26r7_first/fit_tile_fast_early.lib``.

5 Antenna ratios with the tile and SRAM gates
=============================================

5.1 Check
---------

``scripts/antenna_strict.py`` runs a copy of the kit's KLayout antenna
deck on a level's final GDS, in which the tile's and the SRAMs' layouts are
merged, so that a top wire and the gates that it reaches inside a tile or
an SRAM are measured together. Sign-off's antenna check takes the gate
areas from the LEFs, and the tile's LEF gives none. The copy is derived at run time from the
kit's ``antenna.drc`` by four edits, each of which must match exactly once:
the net's diode flag is always 0, each layer's ratio is evaluated with the
diode layer beside it, a gate whose net has a diode of more than
0.16 um\ :sup:`2` by that metal step adds no ratio there, and the deck's
folder is the kit's. The kit's deck looks for a diode once, over the whole
stack, so a diode that only a higher metal joins also protects the wires
below it; in the copy it does not, and every gate without one is held to
rule Ant.b (200). Each gate shape in the report is listed with its
cumulative ratio. The check fails on any, unless ``signoff/pending`` holds
the row ``antenna_strict``, which makes it open. It fails in any case when
the kit's deck is missing or an edit does not match once, when KLayout
fails or runs past its time-out, when there is no report, and when the
deck's log does not show shapes read and its last rule (Ant.i) run.

5.2 Use
-------

.. code-block:: sh

   python3 scripts/antenna_strict.py --level fit_tile
   python3 scripts/antenna_strict.py --level localizer --threads 4

By default it reads the final GDS of the variant that the level's sign-off
judges, and writes into ``build/own_checks/antenna_strict_LEVEL``.
``make signoff`` runs it at both levels. On four threads it took 15 minutes
on the tile and about 40 minutes on the top (5 GB).

5.3 Results
-----------

The tile's GDS of tile run 15 passes (``ANTENNA STRICT PASS``, 15
minutes beside other runs), and so does the top's GDS of top run 29r8,
the final database, with the diodes at every macro input (43 minutes on
four threads, ``build/own_checks/antenna_strict_localizer``)::

   FIGURE antenna_strict_gate_shapes 0
   FIGURE antenna_strict_worst_ratio 0.0
   NOTE pending row antenna_strict has no failure on localizer
   ANTENNA STRICT PASS

The pending row ``antenna_strict`` was then removed. On the databases
before the last round the same check found gates over the ratio: 4 gate
shapes of two standard cells at 200.8 and 200.9 on top runs 29r and 29r3
(``build/own_checks/antenna_strict_29r``, ``_29r3``), and on top run 29r5
those four and four in spot SRAM 2 at 204.9 and 210.1
(``build/own_checks/antenna_strict_29r5``), which the last round's diodes
removed (*Localizer top level, diodes at every macro input (runs 15 and
29)*, section 4). The top's GDS of top run 28r8 had 18 gate shapes of
nine gates over the ratio, from 201.9 to 223.9, seven of them in SRAM
layouts and one in tile 3 (*Localizer top level, mended input hold (run
28)*, section 4).

The results of earlier runs follow.

The tile's GDS of tile run 14 passes. The top's GDS of top run 26r5 had
22 gate shapes over the ratio, from 201.6 to 227.5, at eleven places: eight
in SRAM layouts, two in ``u_tile0`` and one standard cell
(``build/own_checks/antenna_strict_26r5``, ``ANTENNA STRICT OPEN``). They
are listed in *Localizer top level on the frozen outline*, section 11.3, with the macro
input that each was traced to. After the antenna round of top run 26r6,
which puts a diode beside each of those inputs, the check on the top's GDS
read 122,224,435 shapes and found no gate over the ratio, and ended::

   FIGURE antenna_strict_gate_shapes 0
   FIGURE antenna_strict_worst_ratio 0.0
   NOTE pending row antenna_strict has no failure on localizer
   ANTENNA STRICT PASS

It took 39 minutes on four threads (now ``build/own_checks/antenna_strict_26r6``).
The row ``antenna_strict`` has been removed from ``signoff/pending``. After
the second antenna round, on the GDS of top run 26r7, the check read
122,229,137 shapes, again found no gate over the ratio and ended ``ANTENNA
STRICT PASS`` in 37 minutes, with a peak of 5.0 GB
(``build/own_checks/antenna_strict_localizer``).

5.4 Failure shown
-----------------

It failed on a missing GDS (``FAIL /tmp/none.gds does not exist``), on a
copy of the kit's folder whose deck lacked the diode flag line (``FAIL the
kit's deck changed``), and on the tile's GDS read as ``localizer``, a cell
that it does not hold (``FAIL klayout failed with status 1``).

6 Diode joins of the antenna round
==================================

6.1 Check
---------

``scripts/antenna_joins.py`` checks the diodes at the top's macro inputs
on a routed database, in seconds, before the strict check of section 5
runs for 40 minutes. For each macro input of a target list
(``flow/localizer/antenna_targets.txt`` or ``antenna_tile_pins.txt``), or
with ``--all-macro-inputs`` for every macro input on a signal net that no
tie cell drives, it reads the routed
wiring of the input's net from the level's final DEF, and follows it from
the macro pin over the metals and vias up to one metal step at a time,
Metal1 first, until it reaches one of the net's ``sg13g2_antennanp``
diodes. It passes when every listed input reaches a diode, and the pin
reaches no more top-level wire than its allowance at the steps before the
diode joins: 2 um at a tile input, whose LEF gives no gate area (the
tile's own wiring from ``job_amplitude[19]`` to its gate already reaches a
ratio of 195 of the 200 allowed), and a quarter of the minimum-width wire
that alone would reach the ratio at a pin whose LEF gives a gate area
(50.2 um at an SRAM input). It prints the lowest metal that joins each
diode. It fails on a missing database or DEF, a missing instance, pin,
net or route, a route line that it cannot read, an empty or unparsed
target list, and a target without a diode joined in time. It does not
compute antenna ratios: that is the strict check's.

6.2 Use
-------

.. code-block:: sh

   openroad -no_init -exit -python scripts/antenna_joins.py \
     --results build/localizer/results/ihp-sg13g2/localizer/base_eco8 \
     --all-macro-inputs

The last repair round (``flow/localizer/eco_final.tcl``) runs it with
``--all-macro-inputs`` on the database that it repairs, and gives a second
diode to each SRAM input that it lists (*Localizer integration notes*,
section 3.3). The antenna rounds of top runs 26r6 and 26r7 ran it on their
lists (commit f28190f).

6.3 Results
-----------

With ``--all-macro-inputs`` on the database of top run 29r, the check
lists 1,322 macro inputs (958 SRAM and 364 tile inputs) and fails on 55
(``ANTENNA JOINS FAIL: 55 of 1322 inputs without a diode joined low
enough``): 31 tile inputs, held to the allowance of 2 um that was set when
the tile had no diodes of its own, and 24 SRAM inputs. Twelve have no
diode on their net: the first repair round put a cell on it and the diode
stayed on the other side, among them eight tile scan and reset inputs at
the end of 684 to 1,126 um of wire. Of the SRAM inputs with a diode, 13
reach it only from Metal3 to TopMetal1, after 54.5 to 332.1 um of top-level
wire, and 7 reach none of the net's diodes through their own wiring; of
the tile inputs, 21 reach theirs only from Metal5, after 2.1 to 369.2 um,
and 2 reach none. The strict check of section 5 finds no gate over the
ratio behind any of them on the same layout. On runs 29r2 and 29r3
it fails on 51 and 52 inputs (30 tile and 21 or 22 SRAM inputs), and on
runs 29r4 and 29r5 on 48. The last
repair round reads this list (section 6.2). On top run 29r8, the final
database, it fails on 27 inputs, 22 tile and 5 SRAM inputs, each with a
diode on its net, and the strict check of section 5 finds no gate over
the ratio behind any of them.

The results of earlier runs follow.

On the database of top run 26r6 all ten inputs pass: four reach a diode
from Metal2, three from Metal3 and three from Metal4, and the most
top-level wire reached before a join is 6.99 um (raw line 4's
``A_DIN[56]``, joined from Metal3). At raw line 0's ``A_ADDR[5]`` the
router climbed to Metal4 for 2.1 um between the pin and the diode, so the
diode joins from Metal4 only, but the pin reaches 1.00 um of wire at
Metal3 and below: the long Metal3 run reaches the gate only at the step
that brings the diode. The strict check of section 5 then passed on the
same GDS.

On the database of top run 26r7, after the second round, the ten inputs
of the first round pass with the same figures, and all 15 tile inputs of
``antenna_tile_pins.txt`` reach their diode from Metal4 with no top-level
wire before the join (``ANTENNA JOINS PASS: 15 inputs, each with a diode
joined in time``).

6.4 Failure shown
-----------------

On the database of top run 26r5, before the round, it failed on all ten
inputs (``ANTENNA JOINS FAIL: 10 of 10 inputs without a diode joined low
enough``). Nine nets had no diode, and at ``u_tile0/job_amplitude[19]``
it found the tile-pin diode of the flow joined from Metal5 only, after
12.60 um of Metal4 at the pin. A first form of the check, which required
each diode to be joined by the listed layer, failed on run 26r6 at raw
line 0's ``A_ADDR[5]`` for the Metal4 climb described above; the check now
measures what the pin reaches before the join instead. On the trial
database of a second round (top trial 26r7t) it stopped on a route line
that it could not read, a via named ``TopVia1EWNS``, since it took only
via names that begin with ``Via``; it now takes any name that contains
``via``, and then failed on two inputs of that trial whose diodes join only
on Metal5, ``u_tile0/job_width[8]`` after 13.02 um and ``u_tile1/scan_in[0]``
after 3.78 um of top-level wire.

7 Not covered
=============

The scan shift does not exercise capture, the clock gates' functional
enables or the reset paths in test mode, and it uses zero-delay cell
models. The flat timing and clock level sessions time mode ``func`` and
``shift`` with one corner loaded each, and have no typical corner. The
comparison of section 4 covers mode ``func`` only, since the tile's views
are written in that mode. The diode joins of section 6 are checked only for
the listed inputs, and only in the top's wiring: the wiring inside a macro
is not read. The results of the routed databases are given in
*Localizer integration notes*, section 9, and in the run records.
