.. ==========================================================================
.. runs.rst : table of the implementation runs of both levels
.. ==========================================================================

====================================
Implementation runs
====================================

1 Runs
======

Slacks are at the slow corner (1.08 V, 125 C) in mode ``func`` with 5% OCV
and the specification's setup uncertainty. Up to placement they are read
with ideal clocks and placement parasitics. After the clock tree they are
the flow's own figures, and at GDS they are sign-off's, with parasitics
extracted from the routed layout. Hold is at the fast corner after the tree.
Area is the standard-cell area at the last stage reached. Overflow is the
global router's total, and DRC is the sign-off deck's count. The cause and fix
behind each run are recorded in *Fitting tile, first placements*, *Fitting
tile, first routed runs*, *Localizer top level, first placement*,
*Localizer top level, first routing*, *Fitting tile on the frozen outline*,
*Localizer top level on the frozen outline*, *Localizer top level,
repaired stream front (run 27)*, *Localizer top level, mended input hold
(run 28)* and *Localizer top level, diodes at every macro input (runs 15
and 29)*.

.. table:: Runs

   ========  =====  ==============================================  =========  =======  =========  ======  ========  =====  ========
   Level     Run    Change                                          Stage      WNS ns   TNS ns     Hold    Overflow  DRC    Area mm2
   ========  =====  ==============================================  =========  =======  =========  ======  ========  =====  ========
   fit_tile  1      flat synthesis, no setup repair                 place      -11.881  -14557.5   0.232   --        --     0.865
   fit_tile  2      repair of the worst path after resizing         place      -4.704   -8873.5    0.234   --        --     --
   fit_tile  3      as run 2, later RTL                             place      -4.727   -4839.9    0.235   --        --     0.880
   fit_tile  4      synthesis by module, flattened after mapping    place      -4.494   -2732.6    0.232   --        --     0.938
   fit_tile  5      core sized from run 4's synthesis               place      -3.870   -2610.1    0.228   --        --     0.928
   fit_tile  6      registered solver selects, one-hot sequencer    place      -1.142   -198.3     0.228   --        --     0.877
   fit_tile  7      run 6 taken through tree, routing and GDS       GDS        -1.977   -232.7     -0.008  0         0      1.007
   fit_tile  8      size under the limit, deeper solver pipeline    GDS        -1.938   -173.0     0.018   0         0      0.962
   fit_tile  8e     run 8 repaired on the routed database           GDS        -1.392   -163.7     --      --        --     --  
   fit_tile  9      timing-driven placement, repair at GRT          place      -0.077   --         --      --        --     --
   fit_tile  9e     run 9 to GDS, repaired on the routed database   GDS        -0.031   -0.1       0.100   0         0      0.967
   fit_tile  9f     9e repaired again, 0.15 ns margin, slew buffer   GDS        -0.032   -0.0       0.100   0         0      0.967
   fit_tile  9g     9f repaired a second time, its own parasitics   route      -0.002   -0.0       --      --        --     --  
   fit_tile  10     gate enables reset to 1, repaired once          GDS        -0.164   -0.8       met     0         --     --  
   fit_tile  11     run 10 rebuilt, two repair rounds               GDS        -0.058   -0.1       0.102   0         0      0.969
   top       1      macro placement                                 floorplan  --       --         --      --        --     --
   top       5      stand-in tile views, no setup repair            place      -2.30    -64.8      --      --        --     --
   top       6      tile's own views, setup repair                  place      -0.116   -1.08      --      --        --     --
   top       7      1,310 um tile, pin channels open                place      -0.120   -0.13      --      --        --     --
   top       8      views of tile run 6, 1,320 um tile              place      +0.044   0.0        --      --        --     --
   top       9      run 8 taken through the tree, trial route       grt        -0.492   --         0.049   123       --     --
   top       10     rebuilt with the detector fix                   grt        -0.334   --         0.048   237       --     --
   top       11     80 um SRAM pin channels                         grt        -0.802   --         0.050   192       --     --
   top       12     row buffer column in the middle of the arm      grt        -0.213   --         0.050   25        --     --
   top       13     110 um raw pair channels                        grt        -0.248   --         0.052   21        --     --
   top       14     notch rounding allowed for, Metal3 at 0.15      route      -0.216   --         0.049   0         --     --
   top       15     run 14 routed, SRAM keep-outs, TM1 at 3.28      GDS        -3.728   -300.0     -0.456  0         --     --
   top       16     run 15 with repair at global route, stopped      grt        -0.016   --         0.050   0         --     --
   top       17     rebuilt on tile 9f views, repair at GRT         GDS        -2.205   -93.6      -0.268  0         --     --
   top       17e    run 17 repaired on the routed database          GDS        -2.617   -137.1     0.007   --        --     0.964
   top       18     run 17, second repair version, stopped          route      -0.158   --         0.054   --        --     --  
   top       19     two-stage pass masks, tile views before repair  GDS        -0.217   -2.3       -0.119  0         --     --  
   top       19e    run 19 repaired on the routed database          GDS        -0.277   -1.3       -0.279  --        --     --  
   top       19f    as 19e, clock buffers off macro clock pins      GDS        -1.013   -5.0       -0.011  --        --     1.006
   fit_tile  12     frozen outline, pins in the west 445 um         route      -0.006   --         0.099   0         --     0.964
   fit_tile  13     as 12, register names kept by synthesis         GDS        -5.391   -51.3      0.094   0         0      0.964
   fit_tile  13r    run 13 repaired again, own chains removed       GDS        -0.186   -0.2       --      --        --     --
   top       t1     frozen outline, trial with stand-in tile        grt        -3.21    --         0.050   3463      --     --
   top       t2     four raw pairs in one column, trial             grt        -0.638   --         0.050   116       --     --
   top       20     frozen outline, tile run 13 views               route      -0.207   --         0.020   88        --     --
   top       21     macros on the tracks, antenna margin            route      -0.413   --         -0.003  65        --     --
   fit_tile  14     fitted wire RC, port cells held in repair       GDS        0.123    0          0.104   0         0      0.959
   top       22     fitted wire RC, grid halo at the tiles          route      -0.211   --         0.051   75        --     --
   top       23     SRAM clock branches, rebuilt from empty build   GDS        -1.126   -27.7      -0.081  63        --     0.959
   top       24     clock wires at Metal4 RC, branches round SRAMs  GDS        -1.710   -29.3      -0.085  63        --     --
   top       24r    repair round without a wire length limit        ECO        -1.991   -17.6      -0.350  63        4      0.950
   top       t3     one channel per raw line, trial                 grt        -0.546   --         0.050   223       --     --
   top       25     channel middles, NWell rows kept empty          GDS        -0.770   -6.1       -0.017  11        --     --
   top       25r    first repair round on run 25                    ECO        -0.401   -1.1       -0.094  11        0      0.950
   top       25r2   second repair round on run 25                   ECO        -0.115   -0.1       0.052   11        0      0.951
   top       26     1.0 ns transition limit, 20% margins            GDS        -0.105   -0.1       -0.003  13        --     --
   top       26r    first repair round on run 26                    ECO        -0.309   -1.3       -0.158  13        --     --
   top       26r2   second repair round on run 26                   ECO        0.069    0          0.043   13        0      0.987
   top       26r3   third repair round on run 26                    ECO        0.082    0          0.051   13        0      0.987
   top       26r4a  targeted round on run 26r3, first try           ECO        0.082    0          0.027   13        0      0.988
   top       26r4   targeted round with SRAM pin margins            ECO        0.084    0          0.039   13        --     --
   top       26r5   targeted round again, on run 26r4               ECO        0.084    0          0.052   13        0      0.989
   top       26r5v  run 26r5 against the tile's sign-off views      ECO        0.084    0          0.046   13        0      0.989
   top       26r6   antenna round: diodes at ten macro inputs       ECO        0.084    0          0.049   13        0      0.989
   top       26r7t  second antenna round, 15 tile inputs, trial     ECO        --       --         --      13        --     --  
   top       26r7   second round with Metal5 kept off the joins     ECO        0.082    0          0.044   13        0      0.989
   top       27     repaired stream front and result path           route      -0.232   --         -0.047  52        0      --
   top       27r    first repair round on run 27                    ECO        -5.127   --         -2.092  52        0      --
   top       27r2   second repair round on run 27                   ECO        0.048    --         -0.216  52        0      --
   top       27r3   third repair round on run 27                    ECO        0.079    --         -0.185  52        0      --
   top       27r4   targeted round on run 27r3                      ECO        -0.533   --         0.016   52        0      --
   top       27r5   targeted round again, on run 27r4               ECO        0.083    0          0.046   52        0      1.027  
   top       27r6   sixth round on run 27r5, not adopted            ECO        0.074    --         -0.724  52        --     --  
   top       27r7   last round on run 27r5, clock tree held         ECO        0.084    --         -0.065  52        --     --  
   top       27r8   last round again, on run 27r7                   ECO        0.084    0          0.048   52        0      1.028
   fit_tile  14t    reset tree upsized on run 14, not adopted       ECO        0.122    0          0.103   --        0      0.960
   top       28     mended input hold of the stream front           route      -0.171   --         -0.089  31        0      --
   top       28r    first repair round on run 28                    ECO        -0.113   --         0.015   31        0      --
   top       28r2   second repair round on run 28                   ECO        0.117    --         0.038   31        0      --
   top       28r3   third repair round on run 28                    ECO        0.070    --         0.050   31        0      --
   top       28r4   targeted round on run 28r3                      ECO        -0.032   --         -0.064  31        0      --
   top       28r5   targeted round again, on run 28r4               ECO        0.031    --         0.040   31        0      --
   top       28r7   last round on run 28r5, traced antenna diodes   ECO        0.081    --         0.051   31        0      --
   top       28r8   last round again, on run 28r7                   ECO        0.081    0          0.051   31        0      1.012
   fit_tile  15     diodes beside the gates of the tile inputs      GDS        0.155    0          0.104   0         0      0.960
   top       29     diodes at every SRAM input, tile run 15         route      -0.042   --         -0.133  34        0      --
   top       29r    first repair round on run 29                    ECO        -0.208   --         0.008   34        0      --
   top       29r2   second repair round on run 29                   ECO        -0.116   --         0.022   34        0      --
   top       29r3   third repair round on run 29                    ECO        0.098    --         0.051   34        0      --
   top       29r4   targeted round on run 29r3                      ECO        0.023    --         0.051   34        0      --
   top       29r5   targeted round again, on run 29r4               ECO        0.098    --         0.051   34        0      --
   top       29r7   last round on run 29r5, diodes at macro inputs  ECO        0.095    --         0.051   34        0      --
   top       29r8   last round again, on run 29r7                   ECO        0.095    0          0.051   34        0      1.019
   ========  =====  ==============================================  =========  =======  =========  ======  ========  =====  ========

Hold is not repaired before the clock tree, so it is given only where it was
read. The top's hold and cell area were not read at placement. Run 7's
sign-off compared an older netlist with newer sources, so only its layout
checks and slacks are meaningful. The slacks of top runs 9 and 10 are the
flow's after the tree.

Top run 18's figures are its repair script's own estimate before detailed
routing, since the run never finished. Top run 19's are sign-off's on its
routed database before repair, read against the tile's implementation views.

Tile run 12's figures are the flow's at global route, and its routed cell
area. Tile run 13's are sign-off's on its second repair round, whose setup
miss comes from a chain of 41 buffers that the first round made. Run 13r is
run 13's routed database repaired again by the script that removes such
chains; its sign-off left out the bench and simulation checks. The top
trials t1 and t2 used stand-in tile views and run 19's netlist; their hold
is the flow's after the tree. Top run 20 was stopped in detailed routing, so
its figures are those at global route, as are top run 21's and top
run 22's (whose repair round did not finish). Tile run 14 is
signed off except for its mutants. Top run 23's figures are sign-off's on
its routed database before the repair round, whose hold is at the slow
corner (-0.010 ns at the fast one). Top run 24's are sign-off's on its
routed database before the repair round (stopped during its DRC, so it has
no DRC or area figure), and run 24r's sign-off's after the round, recorded
with ``--record``; both holds are at the fast corner. Trial t3 was built from run 24's flow
with a floorplan change that was not committed; its figures are the flow's
at global route.

Top run 25's figures are sign-off's timing alone on its routed database
before the repair rounds (hold at the fast corner), run 25r's the full
sign-off after the first round, and run 25r2's the full sign-off after the
second, recorded with ``--record``.

Top run 26's figures are sign-off's timing alone on its routed database
before the repair rounds (hold at the fast corner), as are run 26r's after
the first round; run 26r2's and run 26r3's are the full sign-off after the
second and third rounds, both recorded with ``--record``. Tile run 14 was
rebuilt for run 26 with the same figures.

Top runs 26r4a to 26r5 are the targeted round of
``flow/localizer/eco_targets.tcl``. Run 26r4a's and run 26r5's figures are
the full sign-off, recorded with ``--record``, of which ``runs/signoff.csv``
holds run 26r5. Run 26r4's are sign-off's timing alone, since its sign-off
was stopped after the timing checks, and its worst hold (+0.008 ns) was at
the slow corner. Tries 26r4b and 26r4c are given only in the run's record.
Tile trial 14t is tile run 14 with its reset tree upsized; its figures are
its own sign-off's.

Top run 26r5v is run 26r5's database signed off again, with ``--record``,
against the tile's sign-off views, whose setup and hold arcs are tables
over the input slew (*Localizer top level on the frozen outline*, section
11); ``runs/signoff.csv`` now holds it.

Top run 26r6 is run 26r5 with the antenna round of
``flow/localizer/eco_antennas.tcl``: a diode beside each of the ten macro
inputs behind which the strict antenna check found gates over the ratio,
and their eight nets routed again (*Localizer top level on the frozen
outline*, section 12). Its figures are the full sign-off against the
tile's sign-off views, recorded with ``--record``; ``runs/signoff.csv``
now holds it. A first sign-off of the same database failed a planted
fault whose run lost the database to a rebuild beside it, and has no row.
Top trial 26r7t is run 26r6 with a second antenna round at 15 tile
inputs; two of its diodes still joined only on Metal5, so it was not
adopted and has no sign-off (section 12.5 of the same record).
Top run 26r7 is the same round made again with a Metal5 obstruction over
each pin and its diode during the round's detailed route, so that every
diode joins from Metal4 (section 13 of the same record). Its figures are
the full sign-off against the tile's sign-off views, recorded with
``--record``; ``runs/signoff.csv`` now holds it, and sign-off and the
hand-off read it.

Top run 27 is the top laid out again from the RTL of commit f0423ec, with
the stream front's input hold and the result path's clear on a clock edge,
and the flow of commit 2c58c74, which ends at the fifth repair round
(*Localizer top level, repaired stream front (run 27)*). The figures of
runs 27 to 27r4 are the next round's reading of the database with
sign-off's extracted parasitics, the worst over the three corners, before
its own edits. Run 27r5's are the full sign-off against the tile's sign-off
views, recorded with ``--record``. Run 27r6's are its sign-off's timing
checks, run without DRC and without a record. Run 27r6 is the sixth
repair round of commit d506bee on run 27r5, and is not adopted. Runs 27r7
and 27r8 are the last round of commit 3f730b4 on run 27r5 and on run 27r7.
Run 27r7's figures are its sign-off's timing, electrical and clock checks
alone, without a record. Run 27r8's are the full sign-off of ``make
signoff``, recorded with ``--record``; ``runs/signoff.csv`` now holds it,
and sign-off and the hand-off read it.
The overflow of every run 27 row is the route stage's global route.

Top run 28 is the top laid out again from the RTL with the mended input
hold, with the flow of run 27r8 (*Localizer top level, mended input hold
(run 28)*). The figures of runs 28 to 28r7 are the next round's reading of
the database with sign-off's extracted parasitics, the worst over the three
corners, before its own edits. Run 28r8's are the full sign-off of ``make
signoff``, recorded with ``--record``; ``runs/signoff.csv`` now holds it,
and sign-off and the hand-off read it. The overflow of every run 28 row is
the route stage's global route.

Tile run 15 is tile run 14's flow with a diode beside each gate on a tile
input's net, placed in both repair rounds; its figures are its sign-off's,
recorded with ``--record``, and ``runs/signoff.csv`` now holds its rows.
Top run 29 is the top laid out again from the RTL of run 28 with a diode
beside every SRAM input from the route stage, against tile run 15
(*Localizer top level, diodes at every macro input (runs 15 and 29)*).
Its detailed placement read the slack of run 28 (+0.30 ns). The figures of
runs 29 to 29r5 are the next round's reading of the database with
sign-off's extracted parasitics, the worst over the three corners, before
its own edits, and the overflow is the route stage's global route.
Run 29r8's figures are its sign-off's, recorded with ``--record``;
``runs/signoff.csv`` now holds it, and sign-off and the hand-off read it.
That sign-off ends SIGNOFF FAIL on the tile's abstract (the macros check),
with every other check of the top passing and the level check open.

The release run rebuilt tile run 14 and top run 26r5 from a clean checkout
of commit 223526f with ``make -j2 signoff``. Its databases equal those of
the two runs, so it has no row of its own (*Localizer top level on the
frozen outline*, section 10).
