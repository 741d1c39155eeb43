.. ==========================================================================
.. runs.rst : table of the fitting tile runs
.. ==========================================================================

====================================
Fitting tile runs
====================================

Every run below stopped at placement, so overflow and DRC counts do not exist
yet. Slacks are at the slow corner in mode ``func``, with ideal clocks,
placement parasitics, 5% OCV and 0.22 ns setup uncertainty. Area is the
placed cell area, and utilization is over the core. The runs are listed in
order, and each line records the state of the RTL at its start.

.. table:: Runs

   ===  ============================================  =======  =======  ==========  ======  ======  ========  ==========  =====
   Run  Change                                        Stage    WNS ns   TNS ns      Hold    Loop    Util %    Area mm2    Core
   ===  ============================================  =======  =======  ==========  ======  ======  ========  ==========  =====
   1    flat synthesis, no setup repair               place    -11.881  -14557.5    0.232   -5.189  55.2      0.865       1254
   2    repair of the worst path after resizing       place    -4.704   -8873.5     0.234   -2.818  --        --          1254
   3    as run 2, later RTL                           place    -4.727   -4839.9     0.235   -3.678  55.9      0.880       1254
   4    synthesis by module, flattened after ABC      place    -4.494   -2732.6     0.232   0.397   56.4      0.938       1290
   5    core from run 4's synthesis, later RTL        place    -3.870   -2610.1     0.228   0.205   55.1      0.928       1300
   ===  ============================================  =======  =======  ==========  ======  ======  ========  ==========  =====

Core is the width of the square core in um. Run 2's database was replaced
before its utilization was read. Run 5 is the current database,
``build/fit_tile/results/ihp-sg13g2/fit_tile/base/3_place.odb``.
