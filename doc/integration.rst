.. ==========================================================================
.. integration.rst : notes for chip integration of the localizer
.. ==========================================================================

====================================
Localizer integration notes
====================================

1 Block and views
=================

The localizer is delivered as one hardened block, ``localizer``, which
contains four placed copies of the hardened tile ``fit_tile``, ten
single-port 256x64 row buffer SRAMs and four two-port 256x32 spot SRAMs. Its
outline is an L: the bounding rectangle less a notch of 0.4 W x 0.4 H at the
lower left, where the sensor-correction block sits. The die is drawn as the
bounding rectangle.

Every figure in this document comes from the release databases, top run
26r5 and tile run 14, and names the run and the check that gave it. Top
run 26r5 is the top's routed database after its fifth repair round (flow
variant ``base_eco5``), and tile run 14 is the tile's routed database after
its two repair rounds (variant ``base_eco2``). Both are on the outline that
was frozen at RTL freeze.

Since release 1.0 the top has had two antenna rounds (section 3.3). Top
run 26r6 (variant ``base_eco6``) is top run 26r5 with a diode beside ten
macro inputs and those inputs' eight nets routed again, and top run 26r7
(variant ``base_eco7``) is run 26r6 with a diode beside 15 tile inputs and
their nets routed again. No other cell moved. The detailed routing of the
rounds also changed the wiring of 19 and 129 other nets, among them clock
trunk nets, as it made room. A figure below that names run 26r5 was
measured on run 26r5; the figures measured again on runs 26r6 and 26r7 are
listed in *Localizer top level on the frozen outline*, sections 12.3 and
13.3, and differ from run 26r5's by at most 0.008 ns in slack and 7.5 ps
in clock slew. Sign-off and the hand-off read run 26r7 until the top was
laid out again.

The top's RTL has changed since release 1.0 for five failing tests, and
the top was laid out again on the same outline as top run 27 (*Localizer
top level, repaired stream front (run 27)*) and then as top run 28
(*Localizer top level, mended input hold (run 28)*). The last top
database signed off without a failed check is top run 28r8, the routed
database of run 28 after its repair rounds (variant ``base_eco8``), with
tile run 14; its figures are given in that record. The flow now places the
antenna diodes of section 3.3, and builds tile run 15 and top run 29r8
(*Localizer top level, diodes at every macro input (runs 15 and 29)*);
sign-off and the hand-off read the variants ``base_eco2`` of the tile and
``base_eco8`` of the top that it builds. The sign-off of top run 29r8
fails on one check, the tile's abstract in the top's database against the
tile's sign-off view (section 2.2), and passes every other check but the
level check. The figures of this document are those of the release
databases and were not measured again on later runs.

The block is not signed off. The sign-off of tile run 14 is open on its
mutant score alone (23 of 30 mutants caught, where 26 are needed). The
sign-off of top run 26r5 passed 29 checks and gave SIGNOFF FAIL on one
pending row of the electrical limits, which had nothing left to cover and
has been removed, and its level check stays open while the tile is open.
Sign-off's timing group, run again on the same database with that row
removed, passed all eight of its checks. Signed off again against the
tile's sign-off views (top run 26r5v, section 9.1), the top is open on the
level check alone, with hold +0.046 ns, and so are top run 26r6, with hold
+0.049 ns, and top run 26r7, with hold +0.044 ns. Utilization is open at
the tile alone, since top run 26r7 meets it (section 10.1). The strict
antenna check at the top passed on runs 26r6 and 26r7; its results on
later runs are in section 3.3.

1.1 Hand-off views
------------------

``make handoff`` runs ``scripts/handoff.py``, which writes the views listed
below from the final databases that the sign-off configurations name (the
tile's ``base_eco2`` and the top's ``base_eco8``). It takes ``TILE_RUN`` and
``TOP_RUN``, 15 and 29r8 by default, as the run names for the manifest. It
fails when a view is missing or empty, when a Liberty view is not at its own
corner, and when the top GDS does not carry the routed tile. The target
writes into ``build/handoff/``, and nothing in that folder is committed.
The views of release 1.0 were written there in the clean checkout of the
release run (*Localizer release 1.0*, section 4), and the comparisons of
this document read the same views, written before that run from the same
databases into ``build/handoff_26r5/``. The last hand-off written into
``build/handoff/`` came from top run 28r8; none has been written from top
run 29.

.. table:: Hand-off views

   ===========================================  ====================================================
   File                                         Content
   ===========================================  ====================================================
   ``fit_tile.gds``, ``localizer.gds``          layouts, the top with the tile and SRAM layouts merged
   ``fit_tile.lef``                             abstract of the tile, occupied layers blocked
   ``fit_tile_{slow,typ,fast}.lib``             timing views of the tile, mode ``func``, setup and hold
                                                over the input transition
   ``fit_tile_{slow,typ,fast}_early.lib``       early timing views of the tile, the earliest
                                                clock-to-output, for ``read_liberty -min``
   ``{design}.v``                               netlist without supply pins, no fill, decap or tap cells
   ``{design}_pg.v``                            netlist with supply pins and every cell
   ``{design}_{slow,typ,fast}.spef``            parasitics of each extraction corner
   ``{design}.{func,shift}.sdc``                constraints of each mode
   ``{design}_layout.rst``                      outline, pin and strap tables
   ``manifest.txt``                             checksum, size, source, commit and tool of each file
   ===========================================  ====================================================

The manifest gives one line for every other file: its SHA-256 checksum, its
size in bytes, the run and database that it comes from, the project commit
and the tool that wrote it. The manifest of this release lists 22 files.
The tile's views come from tile run 14
(``build/fit_tile/results/ihp-sg13g2/fit_tile/base_eco2/6_final.odb``) and
the top's from top run 26r5
(``build/localizer/results/ihp-sg13g2/localizer/base_eco5/6_final.odb``).
OpenROAD 26Q2 wrote the netlists, SPEF, abstract, Liberty views and layout
tables, the GDS files are the flow's KLayout 0.30.8 stream-out, copied, and
the SDC files are copied from ``constraints/``. The release's manifest
names commit 223526f for every file. A commit followed by ``+modified``
would mean that tracked files differed from it when the views were
written.

Each Liberty view is written by ``flow/fit_tile/write_lib.tcl`` in an
OpenROAD session that loads only that corner's cell library and SPEF. With
several corners loaded, every view takes the slow corner's clock-to-output,
which would hide hold misses at the top. The hand-off check read the worst
clock-to-output of the views as 4.650 ns (slow), 2.980 ns (typical) and
1.984 ns (fast). The views are written without a driver on the tile's clock
pin and carry the tile's clock tree as its minimum and maximum clock tree
paths (section 5.1).

Since release 1.0, ``scripts/handoff.py`` passes those views through
``flow/fit_tile/constraint_view.py``, which replaces each input's scalar
setup and hold values with tables over the input pin's transition, derated
as in the tile's constraints (section 9.1). The clock-to-output arcs are
unchanged. The top's sign-off reads the same views from
``build/fit_tile/views_signoff`` (``make -C flow/fit_tile signoff-views``),
which are byte-identical to the hand-off's. The views of release 1.0 itself
are the scalar ones.

A Liberty view has one clock-to-output arc for each edge, and these views
hold the latest arrival, which is right for setup and optimistic for hold
where the earliest path to an output is shorter (section 9.1). The
hand-off therefore also holds an early view of each corner, written by
``flow/fit_tile/early_view.py``. In one OpenROAD session a corner, set up
as for the view but without derates, ``flow/fit_tile/output_spread.tcl``
finds the latest and earliest arrival at every tile output for each edge,
and the early view is the view with each clock-to-output delay less that
gap. The last stage of both paths is the same output buffer, so the gap
does not depend on the load. Every other arc and value is copied, and the
library is named ``fit_tile_CORNER_early``. A chip timing run reads the
view with ``read_liberty -max`` and the early view with ``read_liberty
-min`` at each corner. Only ``region_ready`` has a gap above 0.03 ns: 0.382
ns rising and 0.158 ns falling at the slow corner, 0.171 ns rising at the
fast. The hand-off check read the worst clock-to-output of the early views
as 4.595 ns (slow), 2.888 ns (typical) and 1.906 ns (fast), and checks that
no early view is later than its view. The script fails when a session
fails, when an output with a clock-to-output arc has no arrival at an edge
or an earliest arrival later than the latest, and on a view whose library
name is not that of its corner. It was seen to fail on a view with a pin
that the tile lacks (``FAIL slow: no arrival for region_spare rise``) and
on early views given as its input. The top's sign-off reads one view a
corner, the late one, so its hold at ``region_ready`` stays optimistic by
up to 0.237 ns; flat timing times that path and passes. The hand-off of
top run 26r7 lists 25 files, the early views among them.

The kit's OpenRCX rules hold one nominal corner, so the typical SPEF is that
extraction and the slow and fast files scale every capacitance by 1.12 and
0.88, which is the spread that sign-off applies. The SDC files source the
sign-off tool's ``sdc.tcl`` for ``at_mean_arrival``, which the chip's timing
run must provide or replace with the clock latency that it stands for.

The SRAM views are those of the PDK and are not copied. The hand-off check
found the four tile copies in ``localizer.gds``, each with the 509,664
shapes and 629,868 placements of ``fit_tile.gds``. It also notes 65
standard cells whose shape counts in ``localizer.gds`` differ from those in
``fit_tile.gds``. Their cause was not examined for this release. The top's
DRC and LVS in the sign-off of top run 26r5 passed on the same GDS.

2 Outline and keep-outs
=======================

2.1 Top level
-------------

The outline of the top in top run 26r5 is given below. The bounding
rectangle is within the 13,720,000 um2 frozen at RTL freeze.

.. table:: Outline of localizer (um, um2)

   =================  =================  ========
   Item               Size               Area
   =================  =================  ========
   bounding box       4550.88 x 3012.66  13710254
   notch, lower left  1820.64 x 1205.82  2195364
   L outline          --                 11514890
   =================  =================  ========

The notch carries a hard placement blockage and the routing obstructions
below, so no cell, wire or pin of the block lies inside it. The floorplan
check of top run 26r5's final database found the obstructions over the
whole notch, none on TopMetal2, and no cell, macro, row, supply wire or pin
shape inside the notch.

.. table:: Notch blockages of localizer

   =========  =================================================
   Kind       Layers
   =========  =================================================
   placement  hard blockage
   routing    Metal1, Metal2, Metal3, Metal4, Metal5, TopMetal1
   =========  =================================================

The block routes on Metal1 to TopMetal1 and never uses TopMetal2, which is
left to the chip over the whole bounding rectangle, the notch included. The
routing check of top run 26r5's sign-off found no net above TopMetal1, and
33,078 um of its signal wire lies on TopMetal1. The block's supply pins are
its TopMetal1 straps, and the chip's supply grid on TopMetal2 is described
in section 4.

2.2 Tile
--------

The tile routes on Metal1 to Metal5, and the routing check of tile run 14's
sign-off found no net above Metal5. Its 243 signal pins are on Metal4 along
its north edge (section 3.2), and its supply pins are horizontal Metal5
straps (section 4.1). Its outline in tile run 14 is given below. The die is
within the 1,730,000 um2 frozen at RTL freeze.

.. table:: Outline of fit_tile (um, um2)

   ============  =================  =======
   Item          Size               Area
   ============  =================  =======
   bounding box  1315.20 x 1312.92  1726752
   ============  =================  =======

The abstract ``fit_tile.lef`` (``CLASS BLOCK``, 1315.2 x 1312.92 um) is
written by ``flow/fit_tile/write_lef.tcl`` with ``write_abstract_lef
-bloat_occupied_layers``. Its obstructions are listed below. It has none on
TopMetal1, where the top's supply straps cross the tile and join its Metal5
straps.

.. table:: Obstructions of fit_tile.lef (um from the tile origin)

   ======================================  ====================================
   Layers                                  Rectangle
   ======================================  ====================================
   Metal1, Metal2, Metal3, Metal4, Metal5  (0.335, 11.12) to (1305.12, 1312.92)
   TopMetal1, TopMetal2                    none
   ======================================  ====================================

The obstruction leaves a strip of 0.335 um along the west edge, 10.08 um
along the east edge and 11.12 um along the south edge open in the abstract
on every layer. These are the hand-off and sign-off views of tile run 15.
The implementation views that the top is laid out with come from the routed
tile before its repair rounds, and there the west strip is 1.295 um: tile
run 15's first repair round routed the branch to the diode that it put on
``job_amplitude[19]`` on the track at x = 0.48 um, and the obstruction
follows the wire. The top's sign-off compares the two abstracts and fails
on it (*Localizer top level, diodes at every macro input (runs 15 and
29)*, section 5). The top's DRC treats the tile as a black box and does not
check inside it, and the tile's own DRC passed in tile run 15's sign-off.

Around the tiles, every macro of the top keeps a halo of 40 um from the
notch and from every other macro, except the tile pairs, which stand
19.68 um apart (floorplan check of top run 26r5). The top's core grid keeps
5 um from the tiles (*Single-molecule localizer*, section 6.2).

3 Pins
======

3.1 Top level
-------------

The pixel stream and ``core_clk`` sit on the notch's horizontal inner edge
within 300 um of the notch corner, where the sensor-correction block abuts.
The result stream, ``fabric_clk`` and ``fabric_rst_n`` sit on the east edge,
towards the DMA. The core reset, ``spots_dropped``, the test controls and
the fabric chain (``scan_in[8]`` and ``scan_out[8]``) sit on the north edge.
The core chains enter and leave beside the tiles that they pass:
``scan_in[3:0]`` and ``scan_out[3:0]`` on the west edge, and
``scan_in[7:4]`` and ``scan_out[7:4]`` on the east edge.

The pin map of top run 26r5 is given below, with each bus as one row and
the positions of its first and last pin centres along the edge. The
floorplan check of the final database found all 144 signal pins on their
stated sides and the 38 notch pins within 300 um of the notch corner.

.. table:: Signal pins of localizer by edge and layer (um from the die origin)

   =========  ======  =============  ====  ==================
   Edge       Layer   Signal         Pins  Position
   =========  ======  =============  ====  ==================
   east       Metal3  fabric_clk     1     1621.20
   east       Metal3  fabric_rst_n   1     1629.18
   east       Metal3  res_tdata      64    1661.10 to 2165.10
   east       Metal3  res_tlast      1     1653.12
   east       Metal3  res_tready     1     1645.14
   east       Metal3  res_tvalid     1     1637.16
   east       Metal3  scan_in        4     1334.34 to 1382.22
   east       Metal3  scan_out       4     1342.32 to 1390.20
   north      Metal2  core_rst_n     1     3588.96
   north      Metal2  scan_en        1     3591.84
   north      Metal2  scan_in        1     3597.12
   north      Metal2  scan_out       1     3599.52
   north      Metal2  spots_dropped  16    3602.40 to 3642.24
   north      Metal2  test_mode      1     3594.24
   notch top  Metal2  core_clk       1     1800.48
   notch top  Metal2  pix_tdata      32    1540.80 to 1758.24
   notch top  Metal2  pix_tid        1     1765.44
   notch top  Metal2  pix_tlast      1     1779.36
   notch top  Metal2  pix_tready     1     1786.56
   notch top  Metal2  pix_tuser      1     1772.64
   notch top  Metal2  pix_tvalid     1     1793.76
   west       Metal3  scan_in        4     1630.44 to 1678.32
   west       Metal3  scan_out       4     1622.46 to 1670.34
   =========  ======  =============  ====  ==================

3.2 Tile
--------

The pin map of tile run 14 is given below, with positions along the north
edge from the tile's west end. Every pin is a Metal4 shape of 0.24 x 1.20 um
at the edge, and the pins run at a pitch of three Metal4 tracks (1.44 um)
from 20.16 to 381.60 um, within 445 um of the west end. In the top, T0 and
T1 stand in MX and T2 and T3 in MY (*Single-molecule localizer*,
section 6.2), and the floorplan check of top run 26r5 found all 243 pins of
each copy on the top's Metal4 tracks.

.. table:: Signal pins of fit_tile by edge and layer (um from the die origin)

   =====  ======  =================  ====  ================
   Edge   Layer   Signal             Pins  Position
   =====  ======  =================  ====  ================
   north  Metal4  core_clk           1     155.52
   north  Metal4  core_rst_n         1     158.40
   north  Metal4  fetch_ready        1     118.08
   north  Metal4  fetch_slot         3     119.52 to 122.40
   north  Metal4  fetch_valid        1     123.84
   north  Metal4  job_amplitude      20    20.16 to 47.52
   north  Metal4  job_background     20    48.96 to 76.32
   north  Metal4  job_cap            6     77.76 to 84.96
   north  Metal4  job_ready          1     86.40
   north  Metal4  job_slot           3     87.84 to 90.72
   north  Metal4  job_valid          1     92.16
   north  Metal4  job_width          16    93.60 to 115.20
   north  Metal4  region_data        16    126.72 to 148.32
   north  Metal4  region_last        1     149.76
   north  Metal4  region_ready       1     151.20
   north  Metal4  region_valid       1     152.64
   north  Metal4  result_amplitude   20    175.68 to 203.04
   north  Metal4  result_background  20    204.48 to 231.84
   north  Metal4  result_crb_x       16    233.28 to 254.88
   north  Metal4  result_crb_y       16    256.32 to 277.92
   north  Metal4  result_iterations  6     279.36 to 286.56
   north  Metal4  result_longest     9     288.00 to 299.52
   north  Metal4  result_ready       1     300.96
   north  Metal4  result_slot        3     302.40 to 305.28
   north  Metal4  result_status      4     306.72 to 311.04
   north  Metal4  result_valid       1     312.48
   north  Metal4  result_width       16    313.92 to 335.52
   north  Metal4  result_x           16    336.96 to 358.56
   north  Metal4  result_y           16    360.00 to 381.60
   north  Metal4  scan_en            1     164.16
   north  Metal4  scan_in            2     167.04 to 168.48
   north  Metal4  scan_out           2     171.36 to 172.80
   north  Metal4  test_mode          1     161.28
   =====  ======  =================  ====  ================

3.3 Antennas at the macro pins
------------------------------

``fit_tile.lef`` carries no antenna values: it has no ``ANTENNA``
statement of any kind, so neither the gate area behind a tile input nor the
diffusion area of a tile output is known at the top, and sign-off reports
the inputs of ``fit_tile`` as not checked for want of ``ANTENNAGATEAREA``.
The SRAMs' LEFs give each input's gate area (0.20085 um\ :sup:`2`), but
not the SRAM's own wire from the pin to the gate, which takes up to 41% of
the kit's ratio before any top-level wire is counted. The flow's antenna
repair, which reads the LEFs, therefore passes nets that break the rule in
the GDS.

Such nets are protected by diodes, at three places:

- In the tile, ``flow/fit_tile/input_diodes.tcl`` (sourced by
  ``flow/fit_tile/eco_timing.tcl`` in both repair rounds) puts an
  ``sg13g2_antennanp`` beside each gate on the net of each signal input,
  where a gate has none within 100 um. The diode lies on the gate's side of
  the tile pin, so a top-level repair round that splits the net cannot take
  it away, and the router joins it through the tile's own wiring, which the
  tile's strict check measures. Legalization among the port cells leaves
  the nearest diode 31 um from its gate at the median and 125 um at most on
  tile run 15. The clock input is left to the clock tree.
- At the top's global route, ``flow/localizer/tile_antennas.tcl`` puts a
  diode beside each tile input on a signal net and beside each top-level
  gate that a tile output drives, and ``flow/localizer/sram_antennas.tcl``
  one 4 um out from the pin edge of each SRAM input that a signal net
  drives. SRAM inputs tied by a tie cell keep that cell as their only
  driver; the strict check judges them with the rest.
- The last repair round (``flow/localizer/eco_final.tcl``, ``eco7`` and
  ``eco8``) gives a diode to each SRAM or tile input on a signal net that
  has none within 20 um of its pin, since a repair round that puts a new
  cell on such a net leaves the diode on one side of it, and to the gates of
  ``flow/localizer/antenna_final_targets.txt``. It then runs
  ``scripts/antenna_joins.py --all-macro-inputs`` on its input database,
  which follows each macro input's wiring from the pin one metal step at a
  time, and gives a second diode beside the pin to each SRAM input whose
  diode the router joined only after more top-level wire than the check
  allows (*Own checks of the routed levels*, section 6).

.. table:: Antenna diodes at the macro pins

   ===============================================  ==========  ===========================
   Item                                             Figure      Run
   ===============================================  ==========  ===========================
   ``ANTENNA`` statements in ``fit_tile.lef``        none        hand-off of tile run 15
   diodes beside gates on tile inputs, in the tile  80          tile run 15
   diodes beside tile inputs, top                   364         top run 29, global route
   diodes beside gates driven by tile outputs       597         top run 29, global route
   diodes beside SRAM inputs                        958         top run 29, global route
   SRAM inputs tied by a tie cell                   3,076       top run 29, global route
   diodes of the last round, first pass             62          top run 29r7
   diodes of the last round, second pass            26          top run 29r8
   ===============================================  ==========  ===========================

Sign-off's antenna check takes gate areas from the LEFs, so it judges a
top wire into an SRAM by the LEF's figures and a wire into a tile not at
all. ``scripts/antenna_strict.py`` measures the top wires and the gates of
the tile and SRAM layouts together: it runs a copy of the kit's antenna
deck on the merged GDS, which carries the tile and SRAM layouts, and looks
for a diode at each metal step with only the layers up to it joined, so
that a diode that only a higher metal joins protects nothing below it;
every unprotected gate is held to the ratio of rule Ant.b, 200 (*Own checks
of the routed levels*, section 5). On the GDS of tile run 15 no gate
breaks the rule. On the GDS of top run 29r8, the final database, no gate
breaks it either (``ANTENNA STRICT PASS``,
``build/own_checks/antenna_strict_localizer``); on the GDS of top run 28r8,
which had only the route stage's diodes at the tile inputs and the last
round's at 33 traced pins, 18 gate shapes of nine gates did, up to 223.9,
seven of them in SRAMs and one in tile 3 (*Localizer top level, mended
input hold (run 28)*, section 4).

The margin left under the ratio is thin across the top. As a probe, the
deck that ``scripts/antenna_strict.py`` derives was run on the GDS of top
run 26r6 with the ratio of rule Ant.b set to 150 in place of the kit's 200
(the line ``ant_b_ratio = drc_rules['Ant_b'].to_f`` of the derived
``strict.drc`` replaced by ``ant_b_ratio = 150.0``, the same KLayout
command, 38 minutes on four threads). It listed 651 gate shapes over 150:
214 over 180, 80 over 190 and 28 over 195, the highest at 198.5. Of the
651, 531 lie outside every macro, in the top's own standard cells, which
the flow's antenna repair protects only to the kit's limit, 78 inside SRAM
layouts and 42 inside the tiles. The probe was not repeated on a later
layout.

The traces of the gates over the ratio on earlier layouts, and the antenna
rounds made for them, are in *Localizer top level on the frozen outline*,
sections 11.3 to 13, and *Localizer top level, mended input hold (run 28)*,
section 4.

4 Power
=======

4.1 Supply straps
-----------------

The supply pins of the block are its TopMetal1 vertical straps of ``VDD``
and ``VSS``, listed below for top run 26r5. The position of a strap is its
left edge. The straps stop at the notch, which holds no supply wire.

.. table:: Supply straps of localizer on TopMetal1 (um)

   ===  =========  =========  ======  =====  =====  ================
   Net  Layer      Direction  Straps  Width  Pitch  Position
   ===  =========  =========  ======  =====  =====  ================
   VSS  TopMetal1  vertical   63      5.00   75.60  37.58 to 4520.20
   VDD  TopMetal1  vertical   62      5.00   75.60  19.48 to 4535.78
   ===  =========  =========  ======  =====  =====  ================

The chip must join every strap from a TopMetal2 grid. Sign-off assumes
horizontal TopMetal2 straps every 200 um for each net, ``VDD`` and ``VSS``
interleaved, with one feed point wherever a chip strap crosses a TopMetal1
strap of its own net (768 points for ``VDD`` and 777 for ``VSS``). Those
points are listed in the sign-off configuration
``signoff/localizer.power.toml`` and are regenerated from the floorplan by
``scripts/power_sources.py``.

The tiles take their supply from the top's grid through their Metal5
straps, so the chip never connects to a tile directly. The tile's straps in
tile run 14 are given below. The position of a strap is its lower edge, and
every strap runs from x = 10.08 to 1305.12 um.

.. table:: Supply straps of fit_tile on Metal5 (um)

   ===  ======  ==========  ======  =====  =====  ================
   Net  Layer   Direction   Straps  Width  Pitch  Position
   ===  ======  ==========  ======  =====  =====  ================
   VSS  Metal5  horizontal  32      1.60   40.32  20.62 to 1270.54
   VDD  Metal5  horizontal  32      1.60   40.32  26.06 to 1275.98
   ===  ======  ==========  ======  =====  =====  ================

4.2 Current and IR drop
-----------------------

The specification limits the static IR drop to 3% of the supply for each
rail, shared out between the levels, since their drops add. The shares, the
power at the rated load and the measured drop are given below. The current
is the power over 1.20 V.

.. table:: Supply current and IR drop (estimates)

   ===============  ========  ==========  ========  =================  ======================
   Level            Power mW  Current mA  IR share  IR drop VDD / VSS  Run
   ===============  ========  ==========  ========  =================  ======================
   localizer, all   397.80    331.5       1.9%      0.658% / 0.406%    top run 26r5 sign-off
   each fit_tile    65.17     54.3        1.0%      0.0642% / 0.0715%  tile run 14 sign-off
   chip grid        --        --          0.1%      not measured       --
   ===============  ========  ==========  ========  =================  ======================

The chip's share is what remains of the 3% once the top and a tile have
taken theirs. The worst drops are 7.90 mV (``VDD``) and 4.88 mV (``VSS``)
in the top, and 0.770 mV (``VDD``) and 0.858 mV (``VSS``) in a tile. The
drops of the top and a tile add up to 0.72% on ``VDD`` and 0.48% on
``VSS``. The top's drop is computed with ideal supplies at the feed points
of section 4.1, and the tile's with ideal supplies at its 32 Metal5 straps
of each net.

The top's power is made up as below, from the power report of top run
26r5's sign-off.

.. table:: Power of localizer by part (estimates)

   ==============================================  ========
   Part                                            Power mW
   ==============================================  ========
   four tiles, at 65.17 mW each from tile run 14   260.69
   ten row buffer SRAMs                            30.21
   four spot SRAMs                                 0.10
   the top's own standard cells                    106.81
   total                                           397.80
   ==============================================  ========

Every power and IR figure of this section is an estimate. Sign-off
computes power at the typical corner alone (``typ_1p20V_25C``), with the
PDK's typical SRAM views, although the PDK ships the SRAM views at three
corners (1.08 V and 125 C, 1.20 V and 25 C, 1.32 V and -55 C). The activity
comes from a simulation without cell delays, so glitch power is left out.
At the top it is taken from the ``localizer`` bench's workload test over
the frames at the rated load (123,309 to 1,108,963 ns), and each tile is
counted at the 65.17 mW of its own bench run rather than from the top's
activity. The IR drops rest on these powers.

5 Clocks and resets
===================

5.1 Clocks
----------

``core_clk`` (7.52 ns) and ``fabric_clk`` (10.0 ns) are asynchronous to
each other, and both must run while either reset is asserted. The insertion
delays inside the block, from the clock pin to the mean of the rising edge
at the register clock pins, are given below. The top's tree drives each
tile clock pin early by the tile's own insertion delay (*Single-molecule
localizer*, section 5), so the tile registers arrive level with the top's
own, and the SRAM clock pins are driven early on purpose.

.. table:: Clock insertion delays (ns, mean at the registers)

   ==============  ===============================  ==============  =======  ==============  ==================================================
   Pin             Registers                        Slow            Typical  Fast            Run
   ==============  ===============================  ==============  =======  ==============  ==================================================
   ``core_clk``    top's own                        4.527           2.941    2.063           top run 26r5 sign-off
   ``core_clk``    tile registers, four tiles       4.567 to 4.704  --       1.994 to 2.056  ``scripts/flat_run.py clocks`` on top run 26r5
   ``core_clk``    SRAM clock pins, 18 ports        3.538 to 4.183  --       1.592 to 1.972  ``scripts/flat_run.py clocks`` on top run 26r5
   ``core_clk``    tile, from its own clock pin     2.086           1.338    0.923           tile run 14 sign-off
   ``fabric_clk``  all 202                          1.494           0.955    0.656           top run 26r5 sign-off
   ==============  ===============================  ==============  =======  ==============  ==================================================

The flat clock check runs tile run 14's netlist and parasitics inside top
run 26r5 at the slow and fast corners only, so the tile registers and the
SRAM clock pins were not measured at the typical corner. Its levels against
the targets of *Single-molecule localizer*, section 5, are given below.

.. table:: Clock levels of top run 26r5 with tile run 14 (ns)

   =============================================  ================  =================  ================  =================
   Item                                           Target, slow      Measured, slow     Target, fast      Measured, fast
   =============================================  ================  =================  ================  =================
   mean of each tile less the top's mean          -0.25 to +0.25    +0.042 to +0.178   -0.25 to +0.25    -0.068 to -0.006
   lead of each SRAM clock pin on its registers   0.40 to 0.80      0.475 to 0.772     0.15 to 0.80      0.190 to 0.392
   =============================================  ================  =================  ================  =================

The tile's timing views carry its clock tree as the clock tree paths below,
for the rising edge. They are not the same measurement as the sign-off
means above, since tile run 14's sign-off drives the clock pin from an
``sg13g2_buf_4`` and averages over 5,574 registers, while the views are
written without that driver.

.. table:: Clock tree paths of the tile's timing views, rising edge (ns)

   ========  =======  =======
   Corner    Minimum  Maximum
   ========  =======  =======
   slow      1.624    1.941
   typical   1.070    1.244
   fast      0.756    0.882
   ========  =======  =======

5.2 Resets
----------

Each reset is synchronized inside the block, so the pins may assert and
release at any time. The minimum lengths below are those of *Clocks, resets
and crossings*, section 4.3. The bench tests ``resets``, ``reset_min`` and
``reset_sweep`` pass in top run 26r5's sign-off, on the RTL and on the
synthesized and final netlists.

.. table:: Resets

   ==================  ===========  ===========  =============  ===============================
   Pin                 Low time     Core cycles  Fabric cycles  Outputs during reset
   ==================  ===========  ===========  =============  ===============================
   ``core_rst_n``      50 ns        7            5              ``pix_tready`` low
   ``fabric_rst_n``    37.6 ns      5            4              ``res_tvalid`` low
   both together       50 ns        7            5              both
   ==================  ===========  ===========  =============  ===============================

6 Port budgets
==============

The budgets below are the time left outside each level in each cycle,
counted from the mean clock arrival at that level's registers. They are the
input and output delays of the hand-off SDC files, with which the tile's
views were written and both levels were signed off, so the chip must meet
the top's budgets with the stated driver and load. Every minimum input and
output delay is 0.0 ns.

.. table:: Port budgets (maximum delays)

   =========  ============================  =====  ==========  ===========  ================  ================
   Level      Ports                         Mode   Input (ns)  Output (ns)  Driver            Load
   =========  ============================  =====  ==========  ===========  ================  ================
   localizer  ``pix_*``                     func   3.0         3.0          ``sg13g2_buf_4``  10 fF
   localizer  ``res_*``                     func   5.0         5.0          ``sg13g2_buf_4``  20 fF
   localizer  every other port              func   3.0         3.0          ``sg13g2_buf_4``  10 fF
   localizer  every port                    shift  20.0        20.0         ``sg13g2_buf_4``  10 fF, ``res_*``
                                                                                              20 fF
   localizer  ``core_rst_n``,               both   6.0 bound   none         ``sg13g2_buf_4``  none
              ``fabric_rst_n``
   fit_tile   every data port               func   3.0         3.0          ``sg13g2_buf_4``  10 fF
   fit_tile   every data port               shift  20.0        20.0         ``sg13g2_buf_4``  10 fF
   fit_tile   ``core_rst_n``                both   6.0 bound   none         ``sg13g2_buf_4``  none
   =========  ============================  =====  ==========  ===========  ================  ================

At the top, ``scan_in[7:0]``, ``scan_out[7:0]`` and the pixel stream are
timed on ``core_clk``, ``scan_in[8]``, ``scan_out[8]`` and the result stream
on ``fabric_clk``, and ``scan_en`` and ``test_mode`` on both. The reset
pins have no input delay. They are bounded at 6.0 ns to their
synchronizers, with no hold check. In the tile, ``scan_en`` and
``test_mode`` are held constant in each mode.

A port budget holds only while the port registers stay near the mean
clock arrival. Sign-off holds them within 0.5 ns of the mean at the top and
0.3 ns in the tile. The worst were 0.388 ns on ``core_clk`` and 0.276 ns on
``fabric_clk`` at the slow corner in top run 26r5, and 0.166 ns in tile
run 14.

7 Test
======

7.1 Scan chains
---------------

In scan shift both clocks run at 50 ns. Chains 0 to 7 are on ``core_clk``
and each passes through one tile chain (2,786 flip-flops in tile run 14).
Chain 8 is on ``fabric_clk``. The lengths below were shifted through by
``scripts/scan_shift.py`` on tile run 14 and top run 26r5, and every bit
arrived intact in all nine chains.

.. table:: Scan chains

   ===========  ============  ==========  ============================================
   Chains       Clock         Length      Contents
   ===========  ============  ==========  ============================================
   0 to 6       core_clk      3,684 each  tile chain, then 898 of the top's own
   7            core_clk      3,677       tile chain, then 891 of the top's own
   8            fabric_clk    202         fabric flip-flops outside the synchronizers
   ===========  ============  ==========  ============================================

7.2 Test controls
-----------------

The test inputs are static in each mode and take the values below.

.. table:: Test controls

   ================  ===========  ===========  =================================================
   Pin               Mode func    Mode shift   Effect
   ================  ===========  ===========  =================================================
   ``scan_en``       0            1            selects the scan input of every scan flip-flop
   ``test_mode``     0            1            bypasses every reset synchronizer, tiles included
   ``core_rst_n``    any          1            held high for the whole shift
   ``fabric_rst_n``  any          1            held high for the whole shift
   ================  ===========  ===========  =================================================

``test_mode`` makes the reset pins drive the flip-flops directly, so both
resets must stay high while the chains shift. The reset
pins still meet their 6.0 ns bound in shift. Flat timing of top run 26r5
with tile run 14 gives +0.195 ns at the slow corner on the worst such path,
from ``core_rst_n`` to ``u_tile0`` (``u_control.result_valid``).

8 Throughput
============

The block accepts two pixels in every core cycle (265.96 Mpixel/s) and never
holds a stream of full lines, which carries 1,024 x 1,024 frames at
250 frames/s. After a line shorter than the line length the input can be
held (*Stream front*, section 9.1). The
rated load is 994 spots per frame at five iterations, as *Single-molecule
localizer*, section 1.1, derives from a tile time of about 2,140 cycles a
spot. Each spot leaves as three 64-bit beats on
``res_*`` on ``fabric_clk``. The figures measured by the ``localizer``
bench's workload test in top run 26r5's sign-off are given below. The same
test passes on the synthesized and final netlists of top run 26r5.

.. table:: Throughput

   ============================  ============  ==================  ==========================================
   Figure                        Rated         Measured            Run
   ============================  ============  ==================  ==========================================
   input stall cycles            0             0 in 147,456        ``localizer`` bench, top run 26r5 sign-off
   iterations of every fit       5             5                   ``localizer`` bench, top run 26r5 sign-off
   spacing of two records of     about 2,140   2,129 to 2,138      ``localizer`` bench, top run 26r5 sign-off
   one tile (cycles)
   longest iteration (cycles)    400           386                 ``localizer`` bench, top run 26r5 sign-off
   longest iteration (cycles)    400           383                 tile bench, tile run 14 sign-off
   spots dropped                 reported      15, all at the      ``localizer`` bench, top run 26r5 sign-off
                                               rated load
   ============================  ============  ==================  ==========================================

The workload placed 308 spots, and 293 records came back. At the rated load
1.4% more spots arrive than the four tiles fit, because frames arrive back
to back. The tile slots then fill, and a candidate that finds no free slot
is dropped and counted on ``spots_dropped`` (*Single-molecule localizer*,
section 1.1). The 15 drops of the workload are of that kind: every tile
reached its highest slot and fitted back to back.

9 Tile views against flat timing
================================

The top is signed off with the tiles as their Liberty views, and
``scripts/flat_run.py timing`` times the whole design flat, with tile run
14's netlist and parasitics in each of the four copies. The flat figures of
top run 26r5 are given below. Every one of them is positive, and the check
passes.

.. table:: Flat timing of top run 26r5 with tile run 14 (ns)

   ======  ======  ======  ======  ==============  =============
   Mode    Corner  Setup   Hold    Boundary setup  Boundary hold
   ======  ======  ======  ======  ==============  =============
   func    slow    +0.084  +0.137  +1.943          +0.426
   func    fast    +2.992  +0.045  +3.560          +0.045
   shift   slow    +0.195  +0.137  +0.195          +0.426
   shift   fast    +3.539  +0.045  +3.539          +0.045
   ======  ======  ======  ======  ==============  =============

9.1 Liberty views against flat
------------------------------

``scripts/boundary_timing.py`` times the paths between the top's registers
and the tiles' registers twice in mode ``func``, once on the tile's Liberty
views and once with the tile netlists linked flat, from the hand-off
netlists and SPEF of both levels at the slow and fast corners. Paths to and
from ports are left out of the worst paths, as section 9.2 explains. The
check also compares every tile pin, each with the slack of the worst path
through it, found on its own in each view. On the view a path into a tile
ends at the pin, and flat it passes through the pin. A path that starts at
a port, and the ``core_rst_n`` pins, are counted apart for the reasons of
section 9.2. A difference over 0.05 ns at any other pin is a miss. While
``signoff/pending`` holds the row ``boundary_timing`` the check ends
``BOUNDARY TIMING OPEN`` on misses alone, and a session that fails, a
figure that is not measured or a pin that is timed in one view only fails
it in any case. ``make signoff`` runs it after ``make handoff``.

Three sets of tile views were compared on the hand-off of tile run 14 and
top run 26r5, with the same flat sessions, as summarized below.

* The scalar views of ``write_timing_model`` (``flow/fit_tile/write_lib.tcl``),
  which were the hand-off views of release 1.0
  (``build/own_checks/boundary_26r5_plain``).
* The same views with each input's setup and hold values raised by the
  slack that the tile's own derate takes from its worst path
  (``scripts/derate_view.py``, ``build/own_checks/boundary_26r5_derated``).
* The sign-off views (``make -C flow/fit_tile signoff-views``,
  ``build/own_checks/boundary_26r5_signoff_views``), whose setup and hold
  arcs are tables over the input pin's transition, described below. They
  are now the hand-off views and those that the top's sign-off reads.

.. table:: Tile pins over 0.05 ns, Liberty view less flat, by view set

   ===================  ======  ==============  ================  ===============
   Views                Corner  Into the tiles  Out of the tiles  Largest
                                (696 checks)    (1,112 checks)    difference (ns)
   ===================  ======  ==============  ================  ===============
   scalar               slow    551             12                +0.371
   scalar               fast    356             4                 +0.137
   scalar, derated      slow    506             12                +0.238
   scalar, derated      fast    156             4                 +0.114
   sign-off views       slow    0               12                +0.238
   sign-off views       fast    0               4                 +0.114
   ===================  ======  ==============  ================  ===============

Two causes made the scalar views optimistic into the tiles. First, they
carry no derate. ``write_timing_model`` wrote a byte-identical slow view
with the tile's derates of 0.95 and 1.05 and with every derate set to 1.0
(``build/own_checks/view_test``). The top derates the views'
clock-to-output arcs as cell delays, so paths out of a tile agree, but the
setup and hold arcs are constraints, to which no derate applies. Second,
the scalar values ignore the slew at the tile pin, which runs from 0.14 to
0.80 ns at the slow corner: a slow input edge slows the first stage inside
the tile, which flat timing sees. On the scalar views the differences into
the tiles correlated with that slew at +0.88 for setup and -0.92 for hold.

``flow/fit_tile/constraint_view.py`` answers both. For each corner, in a
session of its own, ``flow/fit_tile/constraint_tables.tcl`` loads the
routed tile with that corner's SPEF and the tile's constraints, without the
driving cell of the data inputs and without clock uncertainty, which the
top applies to the check. Each data input launches at the ideal clock edge
with a set transition, and the worst paths from it give its setup value
(the period less the worst max-path slack) and its hold value (the worst
min-path slack, negated), with the tile's clock tree, derates and
parasitics in them, for rising and falling data. The transitions are
0.02, 0.10, 0.25, 0.50, 0.80 and 1.20 ns. The script writes these values
into the scalar view as tables over ``constrained_pin_transition`` and
keeps the clock-to-output arcs, pins and capacitances as written. From the
fastest to the slowest input edge the setup values rise by up to 0.464 ns
at the slow corner (0.271 ns at the fast) and the hold values fall by up to
0.239 ns (0.104 ns). The script fails when a session fails, when a setup or
hold arc of the view gets no table or a table has no arc, and when a pin
has a path at some transitions only; it failed on a view from which one
setup arc had been removed (``FAIL slow: 2 tables have no arc in the
view``).

.. table:: Tile pin differences by check with the sign-off views, Liberty view less flat (ns)

   ======  ==========  ====  ======  ======  ======  =========  ======================
   Corner  Check       Pins  Least   Median  Most    Over 0.05  Correlation with slew
   ======  ==========  ====  ======  ======  ======  =========  ======================
   slow    setup into  348   -0.034  -0.029  -0.012  0          +0.15
   slow    hold into   348   +0.014  +0.033  +0.038  0          -0.14
   slow    setup out   556   -0.060  +0.035  +0.047  4          --
   slow    hold out    556   -0.040  -0.031  +0.238  8          --
   fast    setup into  348   -0.006  +0.001  +0.009  0          +0.07
   fast    hold into   348   -0.009  -0.001  +0.007  0          -0.11
   fast    setup out   556   -0.025  -0.001  +0.016  0          --
   fast    hold out    556   -0.014  +0.001  +0.114  4          --
   ======  ==========  ====  ======  ======  ======  =========  ======================

Every path into the tiles now agrees with flat timing within 0.038 ns. The
worst boundary slacks on the sign-off views are given below, with the flat
slack through the same tile pin.

.. table:: Boundary slack, sign-off views against flat (ns)

   ======  ===========  =======  ======  ==========  ================================
   Corner  Check        Liberty  Flat    Difference  Pin
   ======  ===========  =======  ======  ==========  ================================
   slow    setup into   2.713    2.729   -0.016      ``u_tile0/scan_in[0]``
   slow    setup out    1.980    1.943   +0.037      ``u_tile0/result_valid``
   slow    hold into    0.442    0.426   +0.016      ``u_tile3/region_data[9]``
   slow    hold out     0.593    0.624   -0.031      ``u_tile1/result_background[2]``
   fast    setup into   5.333    5.333   +0.000      ``u_tile0/scan_in[0]``
   fast    setup out    5.439    5.433   +0.006      ``u_tile3/region_ready``
   fast    hold into    0.178    0.173   +0.005      ``u_tile3/region_data[10]``
   fast    hold out     0.046    0.045   +0.001      ``u_tile2/result_background[7]``
   ======  ===========  =======  ======  ==========  ================================

The 16 checks still over the limit are all out of the tiles, at two pins of
each tile. ``region_ready`` reads up to 0.238 ns more hold slack on the
view than flat at the slow corner (0.114 ns at the fast). It is the AND of
two register conditions, and its earliest path is shorter than its latest:
a trial session of the constraint script that also timed the outputs found
its earliest rising arrival 0.709 ns before its latest at the slow corner,
the largest gap of any tile output (``build/own_checks/tables2_26r5``). A
Liberty view gives one clock-to-output arc for each edge, which the top
uses for its late and its early paths alike, so the view holds the latest
path and its hold check at ``region_ready`` is optimistic. A second arc of
the same type beside it was tried: OpenSTA read both arcs with the first
arc's delays (``report_edges`` gave 3.64 ns for each), and the output
checks moved further from flat (1,112 and 1,097 checks over,
``build/own_checks/boundary_26r5_tables2``), so that form was dropped.
``scan_out[0]`` differed by 0.054 to 0.060 ns at the slow corner in both
setup and hold. Its worst path ends at a scan output of the top (``u_tile1``
drives ``scan_out[2]``), whose output budget counts from the mean clock
arrival (section 9.2): on the hand-off of top run 26r6 the required time
there was 9.042 ns on the view and 9.124 ns flat, while the arrival at the
tile pin was 5.729 and 5.746 ns. The comparison now counts a path that
ends at a port apart, as it did one that starts at a port, and on that
hand-off leaves 4 checks over the limit at each corner, all at
``region_ready`` (``build/own_checks/boundary_26r6_ports``). The hand-off
of top run 26r7 gives the same 4 checks and differences
(``build/own_checks/boundary_26r7``). Flat timing passes at every
tile pin, and flat hold at ``region_ready`` is +0.243 ns at the fast
corner (+0.242 ns on run 26r7). A chip timing run that reads the views
alone must allow 0.24 ns of hold at ``region_ready``.

With the early views read with ``read_liberty -min`` beside the views
(section 1.1), the comparison on the hand-off of top run 26r7 finds no
tile pin over the limit at either corner
(``build/own_checks/boundary_26r7_early``, ``BOUNDARY TIMING PASS``). The
largest difference is +0.048 ns at the slow corner (setup out of
``u_tile1/result_background[18]``) and -0.025 ns at the fast corner, and
the hold checks out of the tiles lie within -0.041 and +0.030 ns at slow.
Setup is read from the views alone and is unchanged.

At the slow corner the paths out of the tiles read a median of 0.031 ns
more setup slack on the views than flat. The largest, +0.048 ns at
``u_tile1/result_background[18]``, was traced with ``report_checks``
through that pin in both sessions (``sta``, hand-off of top run 26r7).
The arrival at the tile pin is 6.402 ns on the view and 6.411 ns flat, and
its transition 0.961 and 0.969 ns, but the next stage, the top's wire and
the NOR2 ``_47131_``, takes 0.631 ns on the view and 0.668 ns flat. The
pin is driven inside the tile by an ``sg13g2_buf_1`` port buffer into
0.153 pF of top-level wiring. On the view the top computes that wire's
delay from the arc's table over lumped load, and flat from the buffer's
own model, and the two differ on a weak driver with a slow edge; this was
not traced further. At the fast corner, with faster edges, the median
difference is -0.001 ns.

9.2 Ports through a tile
------------------------

Two kinds of path through a tile are left out of the worst paths. The
output budget of a port such as ``scan_out[7]``, which ``u_tile3`` drives
through ``scan_out[1]``, counts from the mean clock arrival, and in the flat
netlist that mean also takes in the tile registers, which stand 0.042 to
0.178 ns after the top's mean at the slow corner. The bound of 6.0 ns on
``core_rst_n`` ends at the tile pin on the view, because a Liberty view
cannot carry the tile's own bound to its reset synchronizer. Flat timing
times both, and its worst boundary setup in shift is the reset path of
section 7.2.

10 Floorplan checks
===================

Each placed database is held to its floorplan targets by
``scripts/check_floorplan.py``, which reads the database, the level's
``floorplan_targets.json`` and its ORFS configuration. The die, the notch,
the pins, the macros and the chains are read from the database, and only the
routing layer limit comes from the configuration. Every item prints one
PASS, FAIL or OPEN line, and utilization and the tile channel also print a
``FIGURE`` line. The top is checked with the command below.

.. code-block:: text

   openroad -no_init -threads 2 -exit -python scripts/check_floorplan.py \
     --odb build/localizer/results/ihp-sg13g2/localizer/base/3_place.odb \
     --targets flow/localizer/floorplan_targets.json \
     --config flow/localizer/config.mk

A failure whose key stands in ``signoff/pending`` is printed as OPEN and
does not fail the run. The keys are ``utilization``, ``tile_channel`` and
the level's own ``floorplan_tile`` or ``floorplan_top`` for every other item.
Utilization is judged on the final database of each level, which
``make -C flow/localizer check-floorplan-final`` and ``make -C
flow/fit_tile check-floorplan-final`` check with ``--stage final``.

10.1 Utilization
----------------

Tile utilization is the area of every standard cell except fillers over the
core. Top utilization is the area of the top's own standard cells and SRAMs
over the core less the notch and the four tile footprints.
``scripts/utilization.py`` prints the same figure alone. The specification
gives both targets in whole percent, so a figure within 0.5 points of the
target meets it.

Both levels missed by a small margin on the release databases, and the
tile's miss stands open in the pending list. Top run 26r5, after its fifth repair round, reaches 51.498% by
the plan's definition (52% +/- 0.5 specified, 74 um2 of cells short of
51.5%), and top run 26r6, with the antenna round's ten diodes, 51.4996%
(19 um2 short). Top run 26r7, with the second round's 15 diodes at the
tile inputs, reaches 51.5015% (988,884 um2 of standard cells and
1,316,872 um2 of SRAMs over 4,477,075 um2) and meets the target. Tile run
14 reaches 57.46% of the core by sign-off (58% +/- 0.5 specified, 834 um2
short), and that miss stays open. The outline was frozen on the routed
cell areas of earlier runs, and both levels now route in less area. No
cell is added only to raise the figure.

10.2 Tile channel
-----------------

The channel of a tile is its gap to the nearest tile that faces it along
either axis, and ``tile_channel_um`` is the widest of these. It must be
positive and at most 30 um. Each tile must also stand at least g = 40 um from
the notch and from the east and west die edges, less one site (0.48 um),
because the die and the notch corner are both rounded up to the site grid.

10.3 Notch, macros and chains
-----------------------------

The notch is the hard placement blockage at the lower-left corner of the
die. It must measure 0.4 W x 0.4 H, rounded up to the site and row grid, and
carry obstructions on Metal1 to TopMetal1 and none on TopMetal2. No cell,
macro, row, supply wire or pin shape may lie inside it. A pin is on the
notch side when its shape touches the notch's horizontal or vertical inner
edge. Notch pins must lie within 300 um of the notch corner, and on the
vertical edge only above the tiles of the lower arm plus 40 um. Every macro
is fixed in a stated orientation and keeps a 40 um halo from the notch and
from every other macro, except tile pairs, which are held to the channel.
Every macro must stand where the most of its signal pins lie on the top's
routing tracks of their layer. For a tile that is every pin, since its
Metal4 pins follow its own 0.48 um grid. An SRAM's Metal2 pins lie at 5 nm
steps at every offset from the tracks, so no origin puts them all on
tracks, and the count must equal the best that any origin gives (13 of 346
for the line SRAM, 9 of 372 for the spot SRAM).

Each chain is traced from ``scan_out`` back to ``scan_in`` through buffers,
scan flip-flops and tile chains, where a tile's ``scan_out[i]`` continues at
the same tile's ``scan_in[i]``. Chains 0 to 7 must each pass exactly one
tile chain, chain 8 none, and every tile chain must be used once. The top's
own segments of chains 0 to 7 may differ by at most 16 flip-flops.

10.4 Results
------------

The results on the final databases of tile run 14 and top run 26r7 are
listed below. The check prints utilization to one decimal (57.5 and 51.5),
and the table gives the figures of section 10.1.

.. table:: Floorplan check results

   ================================  ============  ============  ==================
   Item                              Tile          Top           Target
   ================================  ============  ============  ==================
   ``utilization_pct``               57.46, open   51.5015       58 and 52, +/- 0.5
   ``tile_channel_um``               --            19.68         at most 30
   smallest tile edge gap (um)       --            39.84         40 less a site
   signal pins on their sides        243 of 243    144 of 144    all
   chains through tiles              --            8 of 8        8
   top's own chain segments          --            891 to 898    within 16
   other items                       all pass      all pass      --
   ================================  ============  ============  ==================

``scripts/floorplan_faults.py`` writes faulted copies of the top's database
and settings under ``build/`` (a pin moved along or below the notch edge, a
cell in the notch, a missing or extra obstruction, a wide channel, a rotated
tile, an SRAM inside a halo, a tile moved 0.16 um off the tracks, a cut or
bypassed tile chain, pixel pins stated on the east edge and TopMetal2 as the
routing limit), and fails unless the check rejects every one.
