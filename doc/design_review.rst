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
   DR-1   A core reset after the DMA took two beats of a      high      The result FIFO holds whole 192-bit records. The    Top bench runs ``test=resets`` and
          record loses the third beat, and the next record              fabric-side output stage is reset only by           ``test=reset_min``: each reset alone in every beat
          closes a five-beat packet. A fabric reset after               ``fabric_rst_n`` and completes a record it has      of a record and with ``res_tready`` low, every
          the first beat gives a two-beat packet.                       begun. Either reset empties the FIFO through a      record three beats and equal to the model. Fault
                                                                        synchronized handshake.                             ``dr1_output_reset``.
   DR-2   FIFO storage written on ``core_clk`` and read       high      The storage read paths are listed crossings,        Sign-off groups ``constrained``, ``exceptions``
          through the fabric-side select is timed against               bounded by ``set_max_delay -ignore_clock_latency``  and ``crossings`` at the top in ``func``, and the
          the 0.08 ns closest edge pair of 7.52 and 10 ns.              with a hold false path, below the pointer           early check in CI. Fault
                                                                        synchronizer latency.                               ``dr2_storage_unbounded``.
   DR-3   A rejected step is followed by a pass at the        high      The step decision is taken after the pass. The      Tile bench run ``test=review``: a first step that
          restored point, which is rejected again, so the               accepted normalised matrix and gradient are kept,   overshoots, bit-exact against the model, with the
          fit idles to the cap and the bound comes from a               a rejection solves again from that copy with        iteration count. Fault ``dr3_rejected_copy``.
          rejected pass.                                                stronger damping, and the bound uses the copy.
   DR-4   A noise candidate drifts to x = -7, every table     high      Each update clamps x, y, width and amplitude.       Tile bench run ``test=review``: flat noise region,
          value is 0 and a zero pivot is inverted.                      Every pivot is compared with a positive floor and   sums near saturation, spot at the region edge. The
          Saturated sums give a zero or negative pivot.                 a failure is a rejected step. A bound from a        four-state simulation shows no unknown output.
                                                                        failed pivot is flagged invalid.                    Faults ``dr4_pivot_floor`` and
                                                                                                                            ``dr4_position_clamp``.
   DR-5   A queued spot of frame N issued after frame N+1     medium    Slot words 25 to 29 hold frame number, origin,      Top bench run ``test=config``: every field changed
          starts takes the new cap and width. A packet                  starting estimates, cap and width latched at        at a frame boundary with spots queued, a packet
          across a start of frame is applied half old.                  confirmation. Only complete packets reach the       split across a start of frame, and a packet in
                                                                        shadow set.                                         the first line of a frame. Faults
                                                                                                                            ``dr5_queue_live_settings`` and
                                                                                                                            ``dr5_settings_at_input``.
   DR-6   Stored filtered rows clip at 16 bits while the      medium    One 16-bit filtered format for stored and live      Top bench run ``test=detector``: a bright bead and
          live row does not, so a bright bead is lost or                rows, and a tie rule that accepts exactly one of    an equal pair of maxima, each one candidate. Fault
          reported twice.                                               equal neighbours.                                   ``dr6_tie_rule``.
   DR-7   At 2,100 cycles a spot the tiles run at 99% load    medium    Region fetch hidden during the solve and the next   Top bench run ``test=workload``, figure
          and drop about 1% of spots.                                   spot's first pass fetched during the bound, about   ``spots_dropped``. Tile bench runs
                                                                        1,950 cycles a spot.                                ``test=workload``, ``test=review`` and
                                                                                                                            ``test=delays``: after a width change over its
                                                                                                                            limit the next fetch is requested 10 cycles
                                                                                                                            before the iteration ends. Fault
                                                                                                                            ``dr7_fetch_after_solve``.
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
   R-1    A symmetric spot at the region centre gives x and   high      The fit stops only when the x, y and width steps    Tile bench run ``test=review``: a centred spot
          y steps of 0 on the first solve, so the fit stops             are under 1/64 pixel and the amplitude and          whose width differs from the starting width, and
          with width and amplitude still moving.                        background steps are under their limits.            a spot whose width still moves by 1/64 pixel or
                                                                                                                            more once the other four steps are under their
                                                                                                                            limits. Faults ``r1_stop_on_position`` and
                                                                                                                            ``r1_stop_without_width``.
   R-2    Frames back to back: a candidate in the last rows   high      The start-of-frame marker travels through the       Top bench run ``test=config`` with frames back to
          of frame N is confirmed after frame N+1 starts                detector pipeline, each stage switches its          back and a candidate in the last rows. Fault
          and takes N+1's threshold, cap and number.                    settings at the marker, job settings are latched    ``r2_threshold_at_input``.
                                                                        from the last stage.
   R-3    A core reset alone clears the write pointer; its    high      The reset indication reaches the fabric side no     Top bench run ``test=reset_sweep`` with the reset
          change is seen one fabric cycle before the reset              later than the cleared pointer, and the output      phase swept over a record's crossing, no record
          indication, the empty FIFO looks full and an old              stage loads an entry only while the indication is   re-sent. Fault ``r3_pointer_ahead``. Sign-off
          record is sent again.                                         inactive.                                           check ``crossings`` with four stages stated for
                                                                                                                            the write pointer. Fault
                                                                                                                            ``r3_write_pointer_stages``.
   R-4    A pivot fails late in the solve, the solve is       medium    A failed pivot ends the iteration and counts        Tile bench run ``test=review``: amplitude clamped
          repeated without a pass, and the iteration takes              against the cap. The next iteration starts at the   to 0, every damping level fails, iteration count
          490 cycles.                                                   solve with stronger damping.                        and failed status checked. Fault
                                                                                                                            ``r4_failed_pivot_pass``.
   =====  ==================================================  ========  ==================================================  ==================================================

The plan also gave 1.6% of the cycles as blanking. The figure is 1.4%
(265.96 against 262.14 Mpixel/s), and the specification says so.

Freezing the outline at RTL freeze changed the floorplan, and the changed
plan was reviewed again in the same way. The frozen areas gave cases DR-12 to
DR-15. A review of the redrawn floorplan (section 6 of the specification and
the floorplan scripts, on a floorplan built with stand-in tile views) gave
FR-1 to FR-6. They are listed in the table below.

.. table:: Faults found in the frozen outline and its floorplan

   =====  ==================================================  ========  ==================================================  ==================================================
   Id     Failing case                                        Severity  Fix                                                 Covered by
   =====  ==================================================  ========  ==================================================  ==================================================
   DR-12  At W = 4,549 and H = 3,012 um the column where T1   high      Tile pins within the first 445 um of the north      Trial placements and top run 20: congestion of the
          stands over T2 needs 3,013.6 um for two tiles and             edge. T0 and T1 in MX with pins over the band,      column and layout picture, *Localizer top level
          two corridors, with the pixel stream and SRAM                 T2 and T3 in MY with pins facing the corner         on the frozen outline*. CI floorplan check of the
          write ports still to cross it.                                region, so no corridor crosses the column.          tile pin window and the top's tile pin positions.
   DR-13  The band over the notch holds one row of macros,    high      The band holds the input stage and the spot         Trial placements and top run 20: global-route
          and with all other SRAMs and logic in the corner              SRAMs of T0 and T1 with their readers; the corner   overflow and layout picture.
          region that region is about 87% dense.                        holds the row buffer, detector, extractor, the
                                                                        other spot SRAMs, packer and FIFO.
   DR-14  The top's maximum was derived with tiles of         medium    The top's maximum follows the tile's:               Locked ``die_area_um2`` goals at both levels, and
          1,728,002 um2, not 1,730,000, so the example                  13,711,000 um2, frozen at 13,720,000 um2.           the floorplan check's outline area.
          rectangle exceeds its own limit.
   DR-15  A flat tile of 1,600 x 1,081 um meets its own       medium    The tile stays square, at most 1,315.3 um a side.   CI floorplan check of the tile's width and height.
          outline but needs a top of at least 14.07 mm2.
   FR-1   Every row-buffer channel opened at one end only:    high      Three equal mouths, between T1 and column A,        Trial 2 and top run 20: global-route overflow at
          column A's west ends faced T1 across 40 um and                between the columns and at the right edge, so       the channel mouths (116 and 88 against 3,463 for
          column B's east ends the core edge, the layout                every channel opens at both ends. With five pairs   trial 1).
          that overflowed in top run 11.                                in two columns the mouths were the only vertical
                                                                        tracks, so column A takes the four raw pairs with
                                                                        80 um channels and column B the filter pair.
   FR-2   The register slices follow the old distances: the   medium    No change of the frozen RTL. The reader gap is      Top run 20: setup at global route and sign-off,
          reader-to-tile routes are now 100 to 300 um with              100 um, the most that column A's four pairs         and the flat boundary timing.
          two or three stages, while tags, queue handshakes             leave. The long unsliced routes measure 0.5 to
          and T0's results run about 4 mm.                              1.1 ns per 3 to 3.5 mm on run 19f.
   FR-3   The 52% figure rests on one run's area, and the     medium    The floorplan check judges utilization on the       ``make -C flow/localizer check-floorplan-final``
          check read the placed database.                               final database (``--stage final``) and reports      and its tile counterpart in ``make signoff``.
                                                                        the placed figure for information. The margin is
                                                                        stated in the specification.
   FR-4   The column between T1 and T2 carries about 460      low       Text corrected.                                     Specification, section 6.2.
          wires, not the 82 stated.
   FR-5   The spot SRAMs of T0 and T3 are held at the core    low       Text corrected.                                     Specification, section 6.2.
          edge, 127 um from their tiles' pin centre.
   FR-6   The stand-in tile's pins were on Metal2 in port     low       The stand-in takes the tile's group order, layer,   ``flow/localizer/provisional_tile.py``.
          order, not the tile's layer and groups.                       first pin and pitch.
   =====  ==================================================  ========  ==================================================  ==================================================

2 Planted faults
================

Each finding whose fault lies in the RTL or the constraints is planted by a
``[[fault]]`` entry in the sign-off configuration of its level. The patch is
kept in ``tests/cases/faults/`` and is applied to a copy of the project, and
the entry names the check or bench run that must fail on the copy while it
passes without the patch. The findings on the outline, the SRAM placement
and the SRAM clocks (DR-8 to DR-11) need a layout of their own and have no
entry. The floorplan check has its own fault set in
``scripts/floorplan_faults.py``, which was not run for this section.

The entries were run with ``signoff run signoff/fit_tile.toml --only
lock,design,bench,faults`` and ``signoff run signoff/localizer.toml --only
lock,design,bench,faults`` on the benches of this commit. Their results are
listed below.

.. table:: Planted faults and their result

   ===========================  =======  ==============================================  ==========================  ======
   Entry                        Finding  Planted fault                                   Must fail                   Result
   ===========================  =======  ==============================================  ==========================  ======
   ``dr3_rejected_copy``        DR-3     a rejected pass overwrites the normalised copy  tile ``test=review``        caught
   ``dr4_pivot_floor``          DR-4     a pivot floor of 0, so a zero pivot is          tile ``test=review``        caught
                                         inverted
   ``dr4_position_clamp``       DR-4     x and y not clamped at the low edge             tile ``test=review``        caught
   ``dr7_fetch_after_solve``    DR-7     the next pass requested at the end of the       tile ``test=workload``      caught
                                         update
   ``r1_stop_on_position``      R-1      the stop test on the x and y steps alone        tile ``test=review``        caught
   ``r1_stop_without_width``    R-1      the stop test without the width step            tile ``test=review``        caught
   ``r4_failed_pivot_pass``     R-4      a failed pivot before the cap requests a new    tile ``test=review``        caught
                                         pass at the same point
   ``dr1_output_reset``         DR-1     the output stage also reset by ``core_rst_n``   top ``test=resets``         caught
   ``dr2_storage_unbounded``    DR-2     the storage read paths a setup false path       ``constrained`` item        caught
                                         instead of the 6.0 ns bound                     ``crossings/func``
   ``dr5_queue_live_settings``  DR-5     a queued candidate takes the cap and width of   top ``test=config``         caught
                                         the newest frame
   ``dr5_settings_at_input``    DR-5     a complete packet applied at once instead of    top ``test=config``         caught
                                         at the next start of frame
   ``dr6_tie_rule``             DR-6     both of two equal neighbours accepted           top ``test=detector``       caught
   ``r2_threshold_at_input``    R-2      suppression takes the input stage's threshold   top ``test=config``         caught
                                         instead of switching at the marker
   ``r3_pointer_ahead``         R-3      a write pointer synchronizer of one stage       top ``test=reset_sweep``    caught
   ``r3_write_pointer_stages``  R-3      a write pointer synchronizer of two stages, as  ``crossings`` item          caught
                                         many as the reset indication                    for the write pointer
   ===========================  =======  ==============================================  ==========================  ======

Every planted fault is caught. Four were missed at first, and their tests
were improved as described below.

``r1_stop_without_width`` failed the tile's workload, bound, stall and reset
runs, but not the review run, because in every iteration of
``r1_centred_width`` in which the width step was over 1/64 pixel another step
was over its limit as well. The review run now ends with case
``r1_width_step``, in which amplitude, background, x and y are under their
limits while the width still moves by 1/64 pixel or more, and the fault fails
it (width 0x220 against 0x21f, 4 iterations against 5).

``dr7_fetch_after_solve`` moved the fetch out of the solve, which lengthened
the longest iteration only from 383 to 386 cycles. The tile specification
states when the next pass is requested after a width change over its limit,
and the workload, review and delays runs now check that ``fetch_valid`` rises
exactly 10 cycles before the iteration ends. The fault fails all three.

``dr5_settings_at_input`` passed every top run at first, because each stage
takes its settings at its own frame marker and no packet of the
configuration run fell where the difference shows. The configuration run now
sends a packet inside the first line of its fifth frame, before the
suppression stage switches, and the fault fails that run on the six records
that the model predicts lost or stopped at the new cap.

``r3_write_pointer_stages`` passes every top run, because with two stages
the cleared write pointer and the core reset indication reach the fabric side
in the same cycle of a zero-delay simulation. The write pointer's crossing
entries now state their four stages, so the ``crossings`` check fails on the
synthesized two-stage copy, and the entry names that check.
