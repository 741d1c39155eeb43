.. ==========================================================================
.. design_review.rst : faults found in the plan and their cover
.. ==========================================================================

====================================
Design review
====================================

1 Result
========

The plan was reviewed against the requirements before design work started,
by working concrete cases through it: ordinary operation, limits, errors and
mode changes, and the area, timing and power budgets. A second reading of the
plan added cases R-1 to R-4. Every fault that could be shown with a failing
case is listed in the table below, with the fix now in the specification and
the test or run that covers it.

.. table:: Faults found in the plan

   =====  ==================================================  ========  ==================================================  ==================================================
   Id     Failing case                                        Severity  Fix                                                 Covered by
   =====  ==================================================  ========  ==================================================  ==================================================
   DR-1   A core reset after the DMA took two beats of a      high      The result FIFO holds whole 192-bit records. The    Top bench runs ``test=resets`` and ``test=reset_min``: each reset alone in every
          record loses the third beat, and the next record              fabric-side output stage is reset only by           beat of a record and with ``res_tready`` low,
          closes a five-beat packet. A fabric reset after               ``fabric_rst_n`` and completes a record it has      every record three beats and equal to the model.
          the first beat gives a two-beat packet.                       begun. Either reset empties the FIFO through a
                                                                        synchronized handshake.
   DR-2   FIFO storage written on ``core_clk`` and read       high      The storage read paths are listed crossings,        Sign-off groups ``constrained``, ``exceptions``
          through the fabric-side select is timed against               bounded by ``set_max_delay -ignore_clock_latency``  and ``crossings`` at the top in ``func``, and the
          the 0.08 ns closest edge pair of 7.52 and 10 ns.              with a hold false path, below the pointer           early check in CI.
                                                                        synchronizer latency.
   DR-3   A rejected step is followed by a pass at the        high      The step decision is taken after the pass. The      Tile bench run ``test=review``: a first step that
          restored point, which is rejected again, so the               accepted normalised matrix and gradient are kept,   overshoots, bit-exact against the model, with the
          fit idles to the cap and the bound comes from a               a rejection solves again from that copy with        iteration count.
          rejected pass.                                                stronger damping, and the bound uses the copy.
   DR-4   A noise candidate drifts to x = -7, every table     high      Each update clamps x, y, width and amplitude.       Tile bench run ``test=review``: flat noise region,
          value is 0 and a zero pivot is inverted.                      Every pivot is compared with a positive floor and   sums near saturation, spot at the region edge.
          Saturated sums give a zero or negative pivot.                 a failure is a rejected step. A bound from a        The four-state simulation shows no unknown output.
                                                                        failed pivot is flagged invalid.
   DR-5   A queued spot of frame N issued after frame N+1     medium    Slot words 25 to 29 hold frame number, origin,      Top bench run ``test=config``: every field changed
          starts takes the new cap and width. A packet                  starting estimates, cap and width latched at        at a frame boundary with spots queued, and a
          across a start of frame is applied half old.                  confirmation. Only complete packets reach the       packet split across a start of frame.
                                                                        shadow set.
   DR-6   Stored filtered rows clip at 16 bits while the      medium    One 16-bit filtered format for stored and live      Top bench run ``test=detector``: a bright bead and an
          live row does not, so a bright bead is lost or                rows, and a tie rule that accepts exactly one of    equal pair of maxima, each one candidate.
          reported twice.                                               equal neighbours.
   DR-7   At 2,100 cycles a spot the tiles run at 99% load    medium    Region fetch hidden during the solve and the next   Top bench run ``test=workload``, figure
          and drop about 1% of spots.                                   spot's first pass fetched during the bound, about   ``spots_dropped``.
                                                                        1,950 cycles a spot.
   DR-8   A rectangular die with blockages on every layer     medium    Blockages on Metal1 to TopMetal1 only, no           CI floorplan check on the top's floorplan, and
          takes TopMetal2 over the notch, and its abstract              TopMetal2 anywhere, and an abstract that leaves     the top's LEF.
          covers the neighbour.                                         the notch free.
   DR-9   With W = 2.70 and H = 2.50 mm, five SRAM pairs      high      Four pairs and one spot SRAM in the column right    First top placement, congestion map and layout
          under the upper tiles leave a 5 um corridor.                  of T1, the fifth pair and three spot SRAMs under    picture in the runs record.
                                                                        T0 and T1, corridor widths computed.
   DR-10  Two 800 um tiles and a 20 um channel fill 0.6 W     medium    W = (2 w + 20 + 2 g) / 0.6 with an explicit gap     Outline computed by the floorplan script from the
          exactly, so T2 touches the notch edge.                        g, pixel pins above the tile height plus g.         measured tile size, CI floorplan check.
   DR-11  With equal SRAM and register clocks about 900       medium    SRAM clock pins are clocked about 0.6 ns before     Post-tree timing at slow and fast corners, hold
          SRAM input pins fail hold at the slow corner.                 their registers.                                    buffer count near the SRAMs in the runs record.
   R-1    A symmetric spot at the region centre gives x and   high      The fit stops only when the x, y and width steps    Tile bench run ``test=review``: a centred spot whose
          y steps of 0 on the first solve, so the fit stops             are under 1/64 pixel and the amplitude and          width differs from the starting width.
          with width and amplitude still moving.                        background steps are under their limits.
   R-2    Frames back to back: a candidate in the last rows   high      The start-of-frame marker travels through the       Top bench run ``test=config`` with frames back to
          of frame N is confirmed after frame N+1 starts                detector pipeline, each stage switches its          back and a candidate in the last rows.
          and takes N+1's threshold, cap and number.                    settings at the marker, job settings are latched
                                                                        from the last stage.
   R-3    A core reset alone clears the write pointer; its    high      The reset indication reaches the fabric side no     Top bench run ``test=reset_sweep`` with the reset phase swept
          change is seen one fabric cycle before the reset              later than the cleared pointer, and the output      over a record's crossing, no record re-sent.
          indication, the empty FIFO looks full and an old              stage loads an entry only while the indication is
          record is sent again.                                         inactive.
   R-4    A pivot fails late in the solve, the solve is       medium    A failed pivot ends the iteration and counts        Tile bench run ``test=review``: amplitude clamped to
          repeated without a pass, and the iteration takes              against the cap. The next iteration starts at the   0, every damping level fails, iteration count and
          490 cycles.                                                   solve with stronger damping.                        failed status checked.
   =====  ==================================================  ========  ==================================================  ==================================================

The plan also gave 1.6% of the cycles as blanking. The figure is 1.4%
(265.96 against 262.14 Mpixel/s), and the specification says so.
