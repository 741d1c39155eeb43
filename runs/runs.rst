.. ==========================================================================
.. runs.rst : table of the implementation runs of both levels
.. ==========================================================================

====================================
Implementation runs
====================================

1 Runs
======

Every run so far stopped at placement, so no overflow or DRC count exists
yet. Slacks are at the slow corner (1.08 V, 125 C) in mode ``func``, with
ideal clocks, placement parasitics, 5% OCV and the specification's setup
uncertainty. Area is the placed standard-cell area. The runs of both levels
are listed below in order. The cause and fix behind each run are recorded in
*Fitting tile, first placements* and *Localizer top level, first placement*.

.. table:: Runs

   ========  ===  ==============================================  =========  =======  =========  ======  ========  =====  ========
   Level     Run  Change                                          Stage      WNS ns   TNS ns     Hold    Overflow  DRC    Area mm2
   ========  ===  ==============================================  =========  =======  =========  ======  ========  =====  ========
   fit_tile  1    flat synthesis, no setup repair                 place      -11.881  -14557.5   0.232   --        --     0.865
   fit_tile  2    repair of the worst path after resizing         place      -4.704   -8873.5    0.234   --        --     --
   fit_tile  3    as run 2, later RTL                             place      -4.727   -4839.9    0.235   --        --     0.880
   fit_tile  4    synthesis by module, flattened after mapping    place      -4.494   -2732.6    0.232   --        --     0.938
   fit_tile  5    core sized from run 4's synthesis               place      -3.870   -2610.1    0.228   --        --     0.928
   fit_tile  6    registered solver selects, one-hot sequencer    place      -1.142   -198.3     0.228   --        --     0.877
   top       1    macro placement                                 floorplan  --       --         --      --        --     --
   top       5    stand-in tile views, no setup repair            place      -2.30    -64.8      --      --        --     --
   top       6    tile's own views, setup repair                  place      -0.116   -1.08      --      --        --     --
   top       7    1,310 um tile, pin channels open                place      -0.120   -0.13      --      --        --     --
   top       8    views of tile run 6, 1,320 um tile              place      +0.044   0.0        --      --        --     --
   ========  ===  ==============================================  =========  =======  =========  ======  ========  =====  ========

Hold is not repaired before the clock tree, so it is given only where it was
read. The top's hold and cell area were not read at placement.

2 Not run
=========

No clock tree, global or detailed routing, GDS or full sign-off run has been
made at either level.
