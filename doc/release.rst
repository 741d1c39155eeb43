.. ==========================================================================
.. release.rst : release 1.0 of the localizer
.. ==========================================================================

====================================
Localizer release 1.0
====================================

1 Release
=========

Release 1.0 of the localizer is the block ``localizer`` with its four
copies of the hardened tile ``fit_tile``, on the outline frozen at RTL
freeze. It is made from commit 223526f. A clean checkout of that commit
rebuilt both levels to GDS and signed them off in one ``make -j2 signoff``
run, and its databases are those of tile run 14 and top run 26r5, rebuilt
(*Localizer top level on the frozen outline*, section 10). Later commits
change no input of a database. They change documents, records and the
pending list, add the tile's sign-off views and two own checks, and change
the hand-off's Liberty views, as section 5 describes.

The design is not signed off. Both levels carry open items, which
section 3 lists with their figures and causes.

The release is rebuilt from the commit with the make targets below. Every
stage runs at a pinned thread count, so a rebuild repeats the databases.

.. table:: Make targets of the release

   ===============================================  ==========================================================
   Target                                           Result
   ===============================================  ==========================================================
   ``make -j2 gds``                                 both levels to GDS, with the tile's two and the top's five
                                                    repair rounds on the routed databases
   ``make signoff``                                 ``make gds``, then ``signoff run`` at both levels and every
                                                    own check
   ``make handoff``                                 the hand-off views of section 4 and their manifest
   ``signoff run signoff/NAME.toml --release``      the release bars at one level
   ===============================================  ==========================================================

2 Verdicts
==========

The verdicts of the release run are given below. Its sign-off folders are
``build/signoff/fit_tile`` and ``build/signoff/localizer`` of the clean
checkout. The lock check had nothing to compare there, since the
reference copy of the locked limits is not beside a clean checkout, and it
passed in the release bar runs below, on the same databases in the
project's working copy.

.. table:: Verdicts of release 1.0

   ===================================================  =============================================================
   Run                                                  Verdict
   ===================================================  =============================================================
   ``signoff run signoff/fit_tile.toml``, release run   SIGNOFF OPEN, 28 checks passed, open on the mutants
   ``signoff run signoff/localizer.toml``, release run  SIGNOFF OPEN, 30 checks passed, open on the level check
   ``signoff run signoff/fit_tile.toml --release``      SIGNOFF FAIL, 29 checks passed, failed on the mutants
   ``signoff run signoff/localizer.toml --release``     SIGNOFF FAIL, 31 checks passed, failed on the level check
   own checks of ``make signoff``                       every one passes but utilization, open at both levels
   ===================================================  =============================================================

The release bars were applied to the databases of tile run 14 and top run
26r5 in the project's working copy (``build/signoff/fit_tile_release`` and
``build/signoff/localizer_release``), which the release run rebuilt to the
byte. They fail while anything is pending, as they must. Every figure of
the release run equals that of tile run 14's and top run 26r5's sign-off:
setup +0.123 and +0.084 ns, hold +0.104 and +0.052 ns, port skew 0.166 and
0.388 ns, IR drop 0.0715% and 0.658%, and power 65.17 and 397.80 mW, for
the tile and the top.

Of the own checks in the release run, the four-state reset check, the scan
shift through all nine chains, flat timing (boundary setup +1.943 ns in
``func`` and +0.195 ns in ``shift`` at the slow corner, boundary hold
+0.045 ns at the fast corner) and the clock levels pass, and so do the
floorplan checks and the accumulate-loop slack (+0.796 ns placed, +0.704 ns
routed). Utilization stays open at both levels. The target ``make
signoff`` ended with status 0, since an open item does not fail it.

3 Open items
============

Each open item is a row of ``signoff/pending``. The rows are given below
with their best figures and causes.

.. table:: Open items of release 1.0

   =================  =====================================================  ==================================================
   Item               Best figure                                            Cause
   =================  =====================================================  ==================================================
   tile mutants       23 of 30 mutants caught over all modules, against      the six other survivors change no port value in any
                      26; 18 of 20 in control logic, against 14; one more    simulation (a clock enable while the lanes are
                      survivor proved equivalent by ``make formal``          idle, reads out of range that the simulator fixes,
                                                                             values that the arithmetic excludes, products that
                                                                             nothing reads), *Verification*, section 1.9
   top level check    open while the tile is open                            follows the tile's mutant score
   utilization        top 51.498% by the plan's definition (52% +/- 0.5),    the outline was frozen on the routed cell areas of
                      tile 57.46% of its core (58% +/- 0.5)                  earlier runs, and both levels now route in less
                                                                             area; no cell is added only to raise the figure
   tile views         563 of 1,808 tile pin checks differ from flat timing   the views carry no derate, and their scalar setup
   against flat       by more than 0.05 ns at the slow corner and 360 at     and hold values ignore the slew at the tile pin;
   timing             the fast corner, all but 16 on paths into the tiles,   flat timing passes at every tile pin and holds
                      by up to +0.371 ns of setup and +0.188 ns of hold      (*Localizer integration notes*, section 9.1)
   =================  =====================================================  ==================================================

4 Hand-off views
================

``make handoff`` was run in the clean checkout of the release run, on its
databases. It wrote the 22 files below into ``build/handoff/`` and passed
its own checks: every view present and not empty, each Liberty view at its
own corner (worst clock-to-output 4.650, 2.980 and 1.984 ns at the slow,
typical and fast corners), and the four routed tiles and fourteen SRAMs in
the top's GDS. Its manifest names commit 223526f for every file, with no
tracked file changed. The netlists, abstract, Liberty views, layout tables
and constraints are equal to the byte to those written from tile run 14
and top run 26r5 before the release run, the SPEF files differ only in
their date line, and the GDS files only in their date records. The views
are described in *Localizer integration notes*, section 1.1.

.. table:: Hand-off files of release 1.0

   ========================  ===========  ==================  ==========================================
   File                            Bytes  SHA-256, first 16   Source and writer
   ========================  ===========  ==================  ==========================================
   ``fit_tile.func.sdc``           2,949  b859a1d3075dc37f    constraints, copied
   ``fit_tile.gds``           67,722,888  e06a125a4daa2eb3    tile run 14, KLayout stream-out
   ``fit_tile.lef``               44,107  0466c746ee30fca0    tile run 14, flow/fit_tile/write_lef.tcl
   ``fit_tile.shift.sdc``          2,863  55320a8d3c9d12f7    constraints, copied
   ``fit_tile.v``              7,862,110  91717766293e9357    tile run 14, flow/handoff/write_views.tcl
   ``fit_tile_fast.lib``         204,184  30b4bd67231c4c8c    tile run 14, flow/fit_tile/write_lib.tcl
   ``fit_tile_fast.spef``     62,615,144  b141d517b2cae7da    tile run 14, flow/handoff/write_views.tcl
   ``fit_tile_layout.rst``         2,867  e7fe5e8827049ff0    tile run 14, flow/handoff/layout_tables.tcl
   ``fit_tile_pg.v``          15,026,068  b543d71071ab1847    tile run 14, flow/handoff/write_views.tcl
   ``fit_tile_slow.lib``         204,182  38feb23a27bbcbde    tile run 14, flow/fit_tile/write_lib.tcl
   ``fit_tile_slow.spef``     62,579,367  76f89694332e876a    tile run 14, flow/handoff/write_views.tcl
   ``fit_tile_typ.lib``          204,180  d2f32d92c2d6a201    tile run 14, flow/fit_tile/write_lib.tcl
   ``fit_tile_typ.spef``      62,591,110  1016912f659e8e42    tile run 14, flow/handoff/write_views.tcl
   ``localizer.func.sdc``          6,966  a0d3d705980925a4    constraints, copied
   ``localizer.gds``         139,211,320  d1822a9807eceb49    top run 26r5, KLayout stream-out
   ``localizer.shift.sdc``         5,336  14a4d2fa13607b54    constraints, copied
   ``localizer.v``             7,774,189  b8f39115b139676c    top run 26r5, flow/handoff/write_views.tcl
   ``localizer_fast.spef``    59,222,632  9d35599a8a55998f    top run 26r5, flow/handoff/write_views.tcl
   ``localizer_layout.rst``        2,774  a8038c7a12d21492    top run 26r5, flow/handoff/layout_tables.tcl
   ``localizer_pg.v``         19,350,885  84b358b21a4e1f1f    top run 26r5, flow/handoff/write_views.tcl
   ``localizer_slow.spef``    59,179,476  4af66bbd82b47fc3    top run 26r5, flow/handoff/write_views.tcl
   ``localizer_typ.spef``     59,195,469  8ebfacaf7298bce7    top run 26r5, flow/handoff/write_views.tcl
   ========================  ===========  ==================  ==========================================

The tile's Liberty views read more slack into the tiles than flat timing
(section 3), so a chip timing run that uses them must keep the margins
given in *Localizer integration notes*, section 9.1.

5 After release 1.0
===================

The database of tile run 14 is unchanged. The top's final database is now
that of top run 26r7, run 26r5 after two antenna rounds. These changes
followed the release:

* The tile's Liberty views, in the hand-off and as the top's sign-off reads
  them, give setup and hold as tables over the input pin's transition,
  with the tile's derates (``flow/fit_tile/constraint_view.py``). Every
  path into the tiles then agrees with flat timing within 0.038 ns, against
  up to 0.371 ns with the views of release 1.0. The clock-to-output arcs
  are unchanged, and the hold check at ``region_ready`` still reads up to
  0.238 ns optimistic (*Localizer integration notes*, section 9.1).
* The top's sign-off against those views (top run 26r5v) gives hold
  +0.046 ns at a path out of ``u_tile2``, where flat timing reads
  +0.045 ns, and the other figures of the release run.
* ``make signoff`` also runs ``scripts/antenna_strict.py`` at both levels,
  ``make handoff`` and ``scripts/boundary_timing.py``. The strict antenna
  check finds 22 gate shapes over the ratio in the top's GDS, which the
  release's checks did not see (*Localizer integration notes*, section
  3.3).
* The antenna round of top run 26r6 (``make -C flow/localizer eco6``,
  ``flow/localizer/eco_antennas.tcl``) puts an ``sg13g2_antennanp`` beside
  each of the ten macro inputs behind those gates and routes their eight
  nets again; no other cell moved. ``scripts/antenna_joins.py`` checks the
  diodes' joins after the round, and the strict antenna check then finds no
  gate over the ratio. The top's sign-off of run 26r6 gives setup
  +0.084 ns and hold +0.049 ns, and is open on the level check alone, as
  before.
* The second antenna round of top run 26r7 (``make -C flow/localizer
  eco7``, ``flow/localizer/eco_tile_antennas.tcl``) puts a diode beside 15
  tile inputs whose diodes of the flow joined only on Metal5 or stayed
  behind the scan delay cells, and keeps Metal5 off each pin and its diode
  during the round's detailed route, so that every diode joins from
  Metal4. The strict antenna check still finds no gate over the ratio. The
  top's sign-off of run 26r7 gives setup +0.082 ns and hold +0.044 ns, and
  is open on the level check alone. Top utilization rises to 51.5015% and
  meets its target. ``make gds`` now ends with this round, and the sign-off
  configuration, the own checks and ``make handoff`` read its variant,
  ``base_eco7``.
* The hand-off adds an early timing view of the tile at each corner
  (``flow/fit_tile/early_view.py``), with the earliest clock-to-output for
  ``read_liberty -min``. With it the tile views agree with flat timing
  within 0.05 ns at every tile pin, ``region_ready`` included, and the
  pending row of that comparison has been removed.
