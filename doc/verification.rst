.. ==========================================================================
.. verification.rst : testbenches, runs and their results
.. ==========================================================================

====================================
Verification
====================================

1 Fitting tile bench
====================

1.1 Bench
---------

The fitting tile is verified on its own by ``tb/fit_tile_tb.sv``, a
self-checking testbench written from *Localizer interface*, sections 4 and
5, *Localizer arithmetic* and the reference model ``model.fit``. It
instantiates ``fit_tile`` once, with its default ``LANES``, and stands in for
the three top-level units that face a tile:

* a job source that offers the cases of a vector file in order, each in a
  free slot, and offers the next case in the cycle after a transfer;
* a region reader that holds the eight slots, takes up to two fetch requests
  and streams 49 pixels in raster order for each, ``region_last`` on the
  49th;
* a result sink that checks each result against the model and frees its
  slot.

The bench uses no DPI, writes no files and does not look inside the tile.
It runs under Verilator from the project root, once for each entry of the
bench list in ``designs/fit_tile.json``, with ``+period_ns`` appended by
the sign-off command. The clock period follows ``+period_ns`` (7.52 ns by
default). The tile's test inputs are held at 0.

1.2 Vectors
-----------

``tests/gen_fit_cases.py`` runs ``model.fit.fit_spot`` on every case and
writes the stimulus and the expected results to ``tests/cases/fit/``. Each
random source is seeded, so the files change only when the model or the
generator changes. The files are committed and are read by ``$readmemh``.

.. table:: Vector files

   ================  =====  ====================================================
   File              Cases  Contents
   ================  =====  ====================================================
   ``workload.hex``  32     realistic spots
   ``review.hex``    25     the review cases of section 1.6
   ``bound.hex``     40     one pass and the bound, over the range of chi2,
                            four faint spots, an exact fit and a saturated
                            bound
   ``stress.hex``    16     realistic spots, one failed pivot and one cap of 1
   ``delays.hex``    14     one fit whose width pivot fails after an update,
                            repeated
   ================  =====  ====================================================

A realistic spot has its centre within 0.6 pixel of the region centre in x
and y, a width of 0.8 to 2.5 pixels, an amplitude of 200 to 40,000 and a
background of 50 to 5,000 (both drawn log-uniformly), and Gaussian noise of
the Poisson variance on every pixel. Its starting amplitude and background
are those of *Localizer arithmetic*, section 4, with the reset cap of 10
and the reset width of 0x0140.

The first word of a file is the number of cases. Each case then takes 62
words of 32 bits, laid out as below. A comment line before each case gives
its name, cap, starting width, iterations, passes and status.

A bound case fits a noise-free spot at the region centre with a cap of 1,
starting from its true amplitude and width and a background that is off by
a chosen amount. The offsets are chosen so that the accepted chi2 takes
every bit length from 8 to 39 for which the bound is valid, and 3 and 6.
The bound of these cases is 0 for a chi2 of up to 14 bits, so they do not
test the short end of the bound's mantissa chain. Four faint spots therefore
follow, with amplitudes under 12 counts and a background off by 1 to 5
counts. In each, the first product of the chain (the chi2 mantissa times the
inverse element) is 18, 19, 20 or 21 bits long, and the bound would change
if that product kept only ten bits.

Two more bound cases reach the ends of the bound's range. In
``exact_fit`` every pixel equals the model's value at the start point, so
chi2, the gradient and every step are 0, the fit converges in one
iteration, the block exponent has no nonzero product, and both bounds are
0. In ``bound_saturated`` a spot of 1 to 3 counts lies on a background of
30,000 to 60,000 with a width of 3 to 4 pixels, and both bounds saturate at
0xFFFF without a failed pivot.

The fit of ``delays.hex`` starts far from its spot (width 0x00A0) and is
taken from seeded candidates. One of its iterations ends in an update and
the next, which has a pass, fails its pivot at the width column. The fit
ends by the cap and its bound is invalid.

.. table:: Words of one case

   ======  ================================================================
   Word    Contents
   ======  ================================================================
   0       ``[5:0]`` job cap, ``[31:16]`` job width
   1       ``[19:0]`` job amplitude
   2       ``[19:0]`` job background
   3       ``[5:0]`` iterations, ``[11:8]`` status, ``[22:16]`` trace records
   4, 5    pass mask, bit ``n`` set when trace record ``n`` has a pass
   6       ``[15:0]`` x, ``[31:16]`` y
   7       ``[15:0]`` width, ``[31:16]`` ``crb_x``
   8       ``[15:0]`` ``crb_y``
   9       ``[19:0]`` amplitude
   10      ``[19:0]`` background
   11, 12  width mask, bit ``n`` set when the width change of trace record
           ``n`` is 1/64 pixel or more
   13-61   the 49 region pixels in raster order
   ======  ================================================================

The model keeps one trace record for each solve and one for a pass that
ends the fit by a rejection at the strongest damping. A record has a pass
unless it follows a failed pivot.

1.3 Checks
----------

Every run applies the checks below. A failed check prints a line that
starts with ``ERROR`` and names the vector file, the case and the field, and
the run then ends with ``BENCH FAIL``.

.. table:: Checks of every run

   ==========================  ==================================================
   Check                       Rule
   ==========================  ==================================================
   result fields               x, y, width, amplitude, background, ``crb_x``,
                               ``crb_y``, iterations and status equal the model
   order                       results leave in job order. A result that carries
                               the slot of a later job marks every earlier
                               outstanding job as lost
   passes                      the fetch transfers of a fit equal the passes of
                               its trace, and each names a slot that holds an
                               outstanding job
   handshakes                  ``fetch_valid`` and ``result_valid`` stay high,
                               with their payload unchanged, until taken
   reset                       ``job_ready``, ``fetch_valid``, ``region_ready``
                               and ``result_valid`` are low at every clock edge
                               while ``core_rst_n`` is low, except the first two
                               edges of the power-on reset
   watchdog                    a job or result transfer within every 40,000
                               cycles, and 1,500,000 cycles in all
   ==========================  ==================================================

The first two edges of the power-on reset are not judged, because the reset
has not acted on every flip-flop before them. From a random start the
synchronizer ``u_reset_sync`` can power up low, so its output never falls
and the tile's flip-flops are cleared only by a clock edge. The gated units
get their first edge one cycle later, once the gate enables that the reset
sets have reached the clock gates. The power-on reset lasts three edges, so
its last edge is judged, and so is every edge of a later reset, which
asserts asynchronously from a known state. The check was seen to fail on a
copy of ``fit_control.sv`` whose ``job_ready`` leaves out ``running``. The
workload run and the random-start run then report ``job_ready`` high at
cycle 2, the third edge of the power-on reset.

1.4 Iteration time
------------------

The iteration of *Localizer interface*, section 4.2, runs from a fetch
transfer to the updated parameters, which the ports do not show. The bench
therefore measures the interval between two successive fetch transfers of
one fit, and uses it only where the two passes belong to adjacent trace
records, so that no iteration without a pass lies between them. The region
reader offers the first pixel in the cycle after the fetch transfer. The
longest interval of the run is printed as ``FIGURE iteration_cycles`` and
must not exceed 400 cycles.

The tile requests the next pass up to ten cycles before its parameters are
ready (*Fitting tile*, section 3.3), so an interval can be shorter than the
iteration it spans. ``result_longest`` must therefore lie within 16 cycles
of the longest interval measured for the same fit, and must itself keep
to the same bound. Both checks apply only in the runs whose region reader never
stalls, and only to fits with at least two adjacent passes.

A tighter check rests on *Fitting tile*, section 4. A solve that ends in
an update takes a fixed number of cycles after its first pixel, the update
length, so its iteration lasts that number plus the reader latency from the
fetch transfer to the first pixel. The bench records that latency for every
pass. A pass leads to an update when the next trace record has a pass, or
when it is the last record of a converged fit. The last record of a capped
fit may instead end at a failed pivot, so where its latency exceeds the
others ``result_longest`` may follow from either.

The update length is not written into the bench, because the tile's
pipeline depth may still change. It is taken from the first fit of the run
whose longest iteration is known to be a full one, and it is printed (374
cycles with the current RTL, as in that section). Every fit of the run must
then report exactly the length that its own latencies give, and a fit whose
only candidate is a last record of a capped fit must report no more than
that. A fit with neither is not checked by this rule. The check was seen to
fail on a copy of the RTL that adds one cycle to ``result_longest`` of every
fit in an odd slot: the workload run then reports 16 errors of 387 cycles
against 386.

The same runs check where the fetch of the next pass falls in the
iteration. The width is stepped first (*Fitting tile*, section 3.3), so a
width change of 1/64 pixel or more is known by cycle 19 of the substitution
and the next pass is requested in that cycle. ``fetch_valid`` then rises
10 cycles before the iteration ends, the end being the first pixel of the
pass plus the update length. The bench applies this to every trace record
that is set in the width mask and followed by a pass, and fails a run that
times no such request. A tile that requests the pass only at the end of the
update hides no fetch behind the solve, yet its iterations, counted from the
fetch, stay within 400 cycles, so only this check shows it. The planted
fault ``dr7_fetch_after_solve`` does this, and the workload run then reports
85 errors of ``fetch_valid`` rising 1 cycle after the iteration end.

1.5 Runs
--------

The runs are listed below. The stall and reset runs are made with
``+seed`` of 1, 2 and 3, which draws their gaps and reset points. The reset
run with seed 3 also holds ``test_mode`` high (``+test_mode``), so that the
reset pin acts on the tile's registers past its synchronizer. A fourth
reset run, with seed 4, starts from a random state, so the bench has eleven
runs.

The sign-off command builds the bench with ``--x-initial unique``, so
Verilator's own plusargs set the start state of a run. The random-start run
adds ``+verilator+rand+reset+2 +verilator+seed+4``, which fills every
flip-flop and memory of the tile and every uninitialised variable of the
bench with seeded random values before the power-on reset. The later
``+verilator+seed`` replaces the one that the command puts first.

.. table:: Runs of the tile bench

   =========================  ============  ======================================  ====================
   Run                        Vectors       Stimulus and added checks               Figures
   =========================  ============  ======================================  ====================
   ``+test=workload``         workload.hex  jobs back to back, the next offered     ``iteration_cycles``
                                            while a fit runs, reader and result
                                            sink always ready, iteration time
                                            and fetch request lead
   ``+test=review``           review.hex    as the workload                         ``iteration_cycles``
   ``+test=bound``            bound.hex     as the workload, no iteration time      none
   ``+test=delays``           delays.hex    as the workload, but ``fetch_ready``    ``iteration_cycles``
                                            rises only after ``fetch_valid`` has
                                            been high for n cycles in case n, so
                                            a fetch transfer falls 1 to 13 cycles
                                            after each request
   ``+test=stalls +seed=N``   stress.hex    gaps in ``region_valid`` (single        none
                                            cycles and bursts up to 64),
                                            ``fetch_ready`` low one cycle in four,
                                            gaps between jobs up to 1,123 cycles,
                                            ``result_ready`` low for 300 to 3,000
                                            cycles at a time. A later fit must
                                            fetch while a result waits
   ``+test=reset +seed=N``    stress.hex    ``core_rst_n`` low for two cycles,      none
                                            asserted at a random point of a cycle,
                                            during a pass, 20 to 110 cycles after
                                            a pass and while a result waits. At
                                            most two jobs are outstanding. A job
                                            is offered throughout each reset and
                                            in the first cycle after it, and the
                                            next reset waits for that job's result
   ``+test=reset +seed=4``    stress.hex    as the reset runs, from a random start  none
                                            (``+verilator+rand+reset+2`` and
                                            ``+verilator+seed+4`` added)
   =========================  ============  ======================================  ====================

Jobs that a reset discards produce no result and are not expected.

1.6 Review cases
----------------

Each case of *Design review* that concerns the tile is covered by a case of
``review.hex``, checked bit for bit in the review run together with its
iteration count, status and passes. The generator picks each case from
seeded candidates by a property of the model's trace, and stops with an
error if none has it.

.. table:: Review cases of the tile

   ======  =======================  ==================================================
   Fault   Case                     Property of the model's trace
   ======  =======================  ==================================================
   DR-3    ``dr3_overshoot``        the first step is rejected, the next pass is at a
                                    new point and is accepted, and the fit converges
   DR-3    ``reject_to_failed``     rejections run down to the strongest damping and
                                    the fit ends failed after a last pass
   DR-3    ``reject_valid_bound``   as ``reject_to_failed``, but the bound is valid and
                                    two iterations are left under the cap. The next
                                    job (``dr4_flat_noise``) needs ten passes
   DR-4    ``dr4_flat_noise``       background and noise only
   DR-4    ``dr4_saturation``       the first pass saturates at least one sum
   DR-4    ``dr4_edge_low``         x is clamped to 0
   DR-4    ``dr4_edge_high``        x is clamped to 0x0600
   norm    ``exact_start``          every pixel equals the model at the start point, so
                                    every gradient sum is 0 and the fit converges in one
                                    iteration. ``r1_centred_width`` follows it
   R-1     ``r1_centred_width``     a noise-free spot at the centre, width 2.0 against
                                    a start of 1.25, takes more than one iteration
   R-4     ``r4_failed_pivot``      a step clamps the amplitude to 0, that point is
                                    accepted and every damping level fails its pivot
   R-4     ``r4_zero_amplitude``    a start amplitude of 0, every level fails
   cap     ``cap_reached``          cap of 3, ended by the cap
   cap     ``cap_one``              cap of 1
   cap     ``cap_zero``             cap of 0, taken as 1
   cap     ``cap_at_failed_pivot``  a failed pivot on the last allowed iteration ends
                                    the fit by the cap
   width   ``width_below_range``    start width 0x0040, clamped to 0x0080
   width   ``width_above_range``    start width 0x0700, clamped to 0x0400
   R-1     ``r1_level_step``        x, y and width move by less than 1/64 pixel while
                                    amplitude or background moves past its limit, and
                                    the fit goes on
   R-1     ``r1_width_step``        amplitude, background, x and y are under their
                                    limits while the width moves by 1/64 pixel or
                                    more, so the fit takes another iteration
   steps   ``step_saturation``      the amplitude step saturates at the positive and
                                    the background step at the negative 22-bit limit
   steps   ``saturated_steps``      both 22-bit step limits are reached under a cap of
                                    2 to 10, and the fit would change if the steps
                                    wrapped instead of saturating
   MAC     ``mac_rounding``         the fit changes when every lane 0 product of the
                                    solver's MAC is off by 16, which the generator finds
                                    with a copy of the model's solve
   MAC     ``mac_lane_two``         the fit changes when bit 2 of every lane 2 product
                                    of the MAC is held at 1, found in the same way
   recip   ``reciprocal_borrow``    start width 0x00C0, whose Newton product M y0 has
                                    17 zero low bits, and the fit changes if the
                                    correction always took a borrow from them
   norm    ``gradient_order``       B's gradient word is the largest, y's is above those
                                    of A and x and not below that of s, and the fit
                                    changes if both set the block exponent, ORed
   ======  =======================  ==================================================

In ``r1_centred_width`` another step is always over its limit while the
width moves, so a stop test that leaves out the width gives the same fit.
``r1_width_step`` is the last case of the file. With the planted fault
``r1_stop_without_width`` the review run reports its width as 0x220 against
0x21f and 4 iterations against 5.

The expected values of ``reject_valid_bound``, ``exact_start``,
``saturated_steps``, ``mac_lane_two``, ``reciprocal_borrow`` and
``gradient_order`` were seen to be checked on a local copy of
``review.hex`` in which one expected field of each was changed by one
(``crb_y``, x, amplitude, x, x and width in that order). The review run
then failed with exactly those six fields.

1.7 Results
-----------

The bench was last run with ``signoff run signoff/fit_tile.toml --only
lock,design,bench,faults --out build/h_tile2/sig2`` on the tile RTL of
commit 0c62ff3, which changed only the gate enables of the frozen RTL. The
checks ``lock``, ``design`` and ``bench`` pass, and every planted fault of
the tile is caught by the run that its entry names. The eleven runs take
2.5 s of processor time together, and the bench check with its Verilator
build takes 13 s. The results are given below.

.. table:: Tile bench results

   ======================================  =======  =============  ===============================  =====================
   Run                                     Verdict  Results exact  Longest iteration (ports, tile)  ``result_longest``
                                                                                                    exact
   ======================================  =======  =============  ===============================  =====================
   ``+test=workload``                      pass     32 of 32       383, 386                         32 fits
   ``+test=review``                        pass     25 of 25       383, 386                         21 fits
   ``+test=bound``                         pass     40 of 40       not measured                     not checked
   ``+test=delays``                        pass     14 of 14       379, 385                         14 fits
   ``+test=stalls +seed=1``                pass     16 of 16       not measured                     not checked
   ``+test=stalls +seed=2``                pass     16 of 16       not measured                     not checked
   ``+test=stalls +seed=3``                pass     16 of 16       not measured                     not checked
   ``+test=reset +seed=1``                 pass     10 of 10       not measured                     not checked
   ``+test=reset +seed=2``                 pass     10 of 10       not measured                     not checked
   ``+test=reset +seed=3 +test_mode``      pass     10 of 10       not measured                     not checked
   ``+test=reset +seed=4``, random start   pass     10 of 10       not measured                     not checked
   ======================================  =======  =============  ===============================  =====================

The sign-off figure ``bench_max_iteration_cycles`` is 383, against the
specification's bound of 400, and the update length is 374 cycles in the
three runs that measure it. In the review run, ``result_longest`` of
``cap_one``, ``cap_zero`` and ``step_saturation`` must not exceed the length
of their single pass, and ``r4_zero_amplitude``, which has no full
iteration, is not checked by the exact rule. In the stall runs a later fit
fetched its passes 24 to 37 times while a result waited. Each reset run
discards six jobs in its three resets.

The previous bench judged every edge of the power-on reset. It fails the
random-start run with ``region_ready`` high at the first two edges
(``ERROR cycle 0`` and ``ERROR cycle 1``), and the workload run from random
starts with seeds 1 and 2 fails at the first edge with ``fetch_valid``
high. The current bench passes the workload run and the first reset run
from random starts with seeds 1 to 12. These runs were made outside the
sign-off command, on Verilator builds with the bench check's options in
``build/h_tile/``, and repeated for this revision of the bench in
``build/h_tile2/``.

An earlier RTL held ``job_ready`` high while ``core_rst_n`` was low and in
the two cycles of the reset synchronizer after it rose, so a job offered
then was taken and lost. Every run failed with the reset check and the
lost cases, and the reset runs ended at the watchdog. With the current
RTL the reset check passes and no job is lost.

1.8 Coverage
------------

The coverage check of sign-off counts the lines and branches that the ten
runs reach. Its results are given below, before and after the cases and the
``test_mode`` run of this section were added, and for the current bench on
the frozen RTL of commit 9f566b6. The row of the current bench was made by
``signoff run signoff/fit_tile.toml --only lock,design,bench,coverage --out
build/tile_mutants/cov``, with the exclusion below in the configuration.

.. table:: Coverage of the tile

   =====================================  ===================  ===================
   Bench                                  Lines                Branches
   =====================================  ===================  ===================
   before (committed RTL)                 98.57 %, 1241/1259   96.69 %, 526/544
   after (RTL of the working tree)        99.18 %, 1329/1340   98.57 %, 552/560
   after, with the exclusion below        99.33 %, 1329/1338   98.75 %, 552/559
   current bench, frozen RTL              99.33 %, 1326/1335   98.74 %, 550/557
   random-start run added, frozen RTL     99.78 %, 1332/1335   99.46 %, 554/557
   =====================================  ===================  ===================

The last row was made by ``signoff run signoff/fit_tile.toml --only
lock,design,bench,coverage --out build/h_tile/cov``. The points that it adds
are the two shift caps of the rounding unit, the positive saturation of the
MAC quotient and the default arm of the solver's phase decode. The
random-start run reaches them only in its first cycles, from the random
contents of registers that have no reset or that the reset has not yet
cleared, and no case of the bench reaches them.

The bar is 90 % of each. The exact fit reaches the zero-chi2 bound and the
block exponent without a nonzero product, the saturated bound reaches the
saturation of the square root, and ``step_saturation`` reaches both limits
of the wide rounding. In the run of the current bench the branches still
missed are the caps of the rounding unit's shift (above 63 places to the right and 23 to
the left), both saturations of the MAC quotient, the default arms of the
solver's phase decode and of its rounded-result decode, and the arm of the
multiplier's row select that its parameters never take. A search of about
10,000 model fits, random and extreme, saturated no factor, forward or back
substitution word and no normalised word, and never shifted past either
cap. With the random-start run, the negative saturation of the MAC
quotient, the default arm of the rounded-result decode and the multiplier's
row select are still missed.

One exclusion is proposed, given below. It was tested with a copy of the
configuration that adds it, and it matches exactly one point.

.. table:: Proposed coverage exclusion

   ================  ===============================  ==================================================
   Module            Text                             Reason
   ================  ===============================  ==================================================
   ``fit_frontend``  ``residual_full > 23'sd131071``  A pixel is at most 65,535 and neither the
                                                      background nor the model value is negative, so the
                                                      residual never exceeds 65,535. Only its negative
                                                      limit can be reached.
   ================  ===============================  ==================================================

1.9 Mutants
-----------

The mutant check was run with ``signoff run signoff/fit_tile.toml --only
lock,design,bench,mutants``, first on the committed RTL and bench, then
twice on the RTL of the working tree while the tile's pipelining was being
edited, and then on the frozen RTL of commit 9f566b6, before and after the
review cases ``reject_valid_bound``, ``exact_start``, ``saturated_steps``,
``mac_lane_two``, ``reciprocal_borrow`` and ``gradient_order`` were added.
The edits to ``fit_multiplier.sv``, ``fit_round.sv`` and ``fit_solver.sv``
moved several mutants of the draw, so the first three rows do not draw the
same mutants. The two rows after them draw the same 30 and 20, and so do
the last three.

.. table:: Mutant check of the tile

   ======================================  ===============  =================  ======================
   Bench and RTL                           All modules      Control logic      Proved equivalent
                                                                               (all, control)
   ======================================  ===============  =================  ======================
   committed bench and RTL                 24 of 30         18 of 20           2, 4
   earlier bench, RTL of the working tree  25 of 30         17 of 20           1, 0
   earlier bench, later RTL of the         24 of 30         17 of 20           1, 0
   working tree
   earlier bench, frozen RTL               22 of 30         18 of 20           1, 4
   (``build/tile_mutants/run1``)
   current bench, frozen RTL               23 of 30         18 of 20           1, 4
   (``build/tile_mutants/final``)
   random-start run added, frozen RTL      23 of 30         18 of 20           1, 4
   (``build/h_tile/sig``)
   request lead and ``r1_width_step``      23 of 30         19 of 20           1, 4
   added, RTL of commit 0c62ff3
   (``build/h_tile2/mut2``)
   same bench, RTL of commit f35e8a6       23 of 30         19 of 20           1, 4
   (``build/mutants_review/final``)
   ======================================  ===============  =================  ======================

The one mutant that the new cases add to the catch holds bit 2 of the lane
2 product at 1 where the MAC inverts it (``fit_solver.sv``, line 347). Lane
2 carries only the third product of a MAC, which is used in columns 3 and
4 of the factorisation, rows 3 and 4 of the forward substitution and rows
0 and 1 of the back substitution. The error of 4 in the 2\ :sup:`11`
rounding changes a word only near a rounding boundary, so the generator
searches seeded spots for one whose fit changes when the model's solve has
the same error. The review run then reports the amplitude 0x10ca against
0x10cb and the background 0xf5 against 0xf4 in ``mac_lane_two``, and the
amplitude of ``saturated_steps`` is wrong as well.

The random-start run catches no mutant that the other runs miss, and every
mutant of the row that adds it is caught, proved or survives as in the row
before it. The check took 449 s. The request lead and ``r1_width_step``
catch no further mutant of the draw. In their row the check sets one
control mutant aside by its rule and draws another in its place (bit 1 of
``column_hot_next`` after ``step_hot[30]``), which gives 19 of 20. The
report kept in ``build/h_tile/sig`` reads the same. The check took 412 s.
The last row was made by ``signoff run signoff/fit_tile.toml --only
lock,design,bench,mutants -j 4 --out build/mutants_review/final``. It draws the same
mutants, every verdict is that of the row before, and the check took 324 s.
The bench, its vectors and the tile RTL are those of the row before.

The item over all modules still fails against the 26 required, and the
control item passes against 14. The other seven survivors of the draw over
all modules, and the two in control logic, cannot change a port value in a
simulation of any bench, for the reasons given below. On this draw the
check can therefore catch 23 of 30 at most, and the item over all modules
stays open. One of the seven (the rounding mask of ``inverse_rounded``) is
proved equivalent to the RTL by the proof of section 1.10, which the
check's own proof did not decide within its time limit.

.. table:: Surviving mutants of the frozen RTL

   ==============================================  ==============================================================
   Mutant                                          Reason it survives
   ==============================================  ==============================================================
   ``fit_round.sv``, negative saturation value of  No normalised word can saturate. By the Cauchy-Schwarz
   the narrow normalising round (all)              inequality an off-diagonal sum, and every partial sum of it,
                                                   is at most the geometric mean of its diagonal sums. Each
                                                   diagonal exponent takes its word under 2\ :sup:`15`, and a
                                                   saturated diagonal sum is at most 1.24 times too small, so no
                                                   matrix word reaches 2\ :sup:`16`. The gradient's block
                                                   exponent holds its words to 13 bits.
   ``fit_tile.sv``, solver wait term of            Only the lane clock changes, while the lanes are idle. The
   ``lanes_enable`` (all)                          solver's busy flag keeps the gate open from the pass end to the
                                                   start of the wait, and the front end's busy flag opens it long
                                                   before the first terms reach the lanes in cycle 18 of a pixel.
                                                   The lane tags are clear whenever the gate closes, and no
                                                   product is read while the solver waits. The gate then breaks
                                                   the rule of *Fitting tile*, section 6, which no port shows.
   ``fit_solver.sv``, bit 8 of the index of        The inverted bit is the sign of the signed index, which then
   ``NORMALISE_ORDER`` (all)                       points below the constant. Verilator reads the select through
                                                   the low index bits, so the simulated tile is unchanged and no
                                                   bench can show the mutant.
   ``fit_solver.sv``, ``bit_length`` tree, the     The group of bits 12 to 15 is then found when it is empty and
   found flag of bits 12 and 13 inverted in        missed when only bit 12 or 13 is set, so a length goes wrong
   ``product_length`` (all)                        only where the value has no bit above 15. A nonzero diagonal
                                                   product always has one, because its reciprocal mantissa is at
                                                   least 2\ :sup:`16`, and the length of a zero product is masked
                                                   by ``product_nonzero``.
   ``fit_solver.sv``, forward-step operand         In the bound the forward-step operands are loaded onto the
   select kept on in the bound (all)               lanes at step 6 of a column, and their products appear at step
                                                   8. No MAC is issued for them, the reciprocal reads lane 2 at
                                                   steps 7 and 10 and the multipliers of the column read lane 0
                                                   from step 13, so nothing reads them.
   ``fit_solver.sv``, address bit 2 of             The read of product 3 moves to index 7, outside the array,
   ``diagonal_product`` in ``product_nonzero``     and simulates as a nonzero value. A zero product 3 then offers
   (all)                                           the length of an empty value to the block exponent, at least
                                                   17 bits below any nonzero product of the same scale. The
                                                   exponents of two pivots' reciprocals lie between 5 and 16, so
                                                   the zero product never wins. Where every product is 0, every
                                                   scaled word and every step is 0 at any block exponent.
   ``fit_solver.sv``, bit 10 of the rounding       Equivalent, proved in section 1.10. The shift of that rounding
   mask of ``inverse_rounded`` (all)               is at most 7, so bits 8 and above of the mask are always 0.
   ``fit_solver.sv``, bit 1 of                     Both assignments in question write 5'd1 or keep the column,
   ``column_hot_next`` stuck at 0 after            which is 0 after column 4, so bit 1 is already 0.
   ``step_hot[30]`` (control)
   ``fit_solver.sv``, inverted condition of        The tag then follows the column in every cycle but the start.
   ``reciprocal_slot_tag`` (control)               The column does not change between a reciprocal's start and
                                                   its result, so the result is written to the same slot.
   ==============================================  ==============================================================

Two more draws of the same RTL (``--seed 2`` and ``--seed 3``) were run to
look for weak spots of the bench beyond the draw of sign-off. Their results
are given below. The earlier run of the second draw had the bench before
this revision's cases. The first run of the third draw, which had all but
``exact_start``, only served to list its survivors.

.. table:: Review draws of the frozen RTL

   ======================================  ===============  =================  ======================
   Draw and bench                          All modules      Control logic      Proved equivalent
                                                                               (all, control)
   ======================================  ===============  =================  ======================
   ``--seed 2``, earlier bench             20 of 30         15 of 20           2, 1
   (``build/tile_mutants/seed2``)
   ``--seed 2``, current bench             23 of 30         17 of 20           2, 1
   (``build/tile_mutants/seed2_final``)
   ``--seed 3``, current bench             26 of 30         17 of 20           1, 1
   (``build/tile_mutants/seed3_final``)
   ======================================  ===============  =================  ======================

The new cases close the gaps below, each of which left a survivor of these
draws.

.. table:: Gaps closed by the new review cases

   ======================  ==================================================  ==============================
   Case                    Mutant it catches                                   What the review run shows
   ======================  ==================================================  ==============================
   ``reject_valid_bound``  ``failed`` stuck at 0 as the condition of the       bound invalid, status 0xc
                           bound start after a rejection, so that the bound    against 0x4
                           starts at step 2 of its first column
   ``reject_valid_bound``  ``bounding`` stuck at 0 in the pass request flag,   the next job never fetches
                           so that the bound sets the flag                     its second pass (watchdog)
   ``saturated_steps``     the negative fit test of the wide rounding stuck    x, y, bounds and amplitude
                           at 0, so that a step wraps instead of saturating    wrong
   ``reciprocal_borrow``   the borrow of the reciprocal's correction stuck     four passes too many
                           at 1
   ``gradient_order``      the priority select of the gradient's block         position, width, bounds and
                           exponent lets y through beside B                    amplitude wrong
   ``exact_start``         the nonzero flags of the gradient words loaded in   amplitude and background of
                           every cycle but their own, so that the next job     ``r1_centred_width`` wrong
                           uses the flags of the zero gradient
   ======================  ==================================================  ==============================

``reject_to_failed`` missed the first two, because its bound is invalid and
its bound factorisation stops before the substitution. ``step_saturation``
stops at its cap of 1, so its saturated steps never reach a pass.

Most survivors left in these draws change only a clock enable, a value that
no later step reads or a case that the arithmetic excludes, as for the
draw of sign-off. Four of them could be reached by a case that the bench
does not have yet:

* the saturation of ``H(y,s)`` taking the sign of ``g(A)`` (``--seed 2``).
  It shows only where ``H(y,s)`` overflows while ``g(A)`` has the other
  sign, which needs saturated ``Jy`` and ``Js`` terms on more than 32
  pixels of a region whose pixels exceed the model;
* the MAC's negative saturation starting at -122,880 instead of -131,072
  (``--seed 2``). It needs a factor, forward or back substitution word
  between those two values, close to the saturation that the searches of
  section 1.8 never reached;
* bit 8 of the difference of table entry 469 inverted (``--seed 3``). It
  needs a pixel whose exponent argument falls in that entry with a nonzero
  fraction;
* a found flag of the length encoder of ``g(B)`` inverted (``--seed 3``),
  which gives a wrong length only where the magnitude of ``g(B)`` is below
  256.

The job start of an idle tile one cycle earlier, with the solver's gate
held open (``--seed 2``), is seen only as a shorter latency from the job to
the first fetch request, for which the specification gives no figure.

The bench has not been run on the synthesised or final netlists.

Each of the seven survivors of the sign-off draw was answered with a test
where one could reach it and with an equivalence proof where one could be
made. No test reaches any of them, and one is proved. The answers are given
below.

.. table:: Answers to the survivors of the sign-off draw

   ==============================  ====================================================================
   Survivor                        Answer
   ==============================  ====================================================================
   narrow normalising round,       No test, because no input saturates a normalised word. A proof of
   negative saturation value       the mutated ``fit_round`` or ``fit_solver`` alone cannot hold,
                                   because the sums are free inputs there and do saturate it. A proof
                                   over the tile would have to carry the bound on the sums.
   ``lanes_enable`` wait term      No test, because only the lane clock changes. The bench sees only
                                   the ports, and the mutant check runs it on a flattened netlist in
                                   which the enable has no name. The property ``lanes_gate_open``
                                   below checks the enable against its rule and refutes the mutant.
                                   An equivalence proof cannot hold, because the lane registers hold
                                   other values during the wait, and the check's own proof was
                                   undecided.
   ``NORMALISE_ORDER`` index       No test and no proof. The index is out of range. Verilator 5.046
   bit 8                           reads the part select through its low index bits, which gives the
                                   original word, while Yosys takes it as undefined.
   ``bit_length`` found flag in    No test, because every nonzero diagonal product has a bit above
   ``product_length``              15. A proof of the mutated ``fit_solver`` alone cannot hold,
                                   because the lane products are its inputs.
   forward-step select kept on     No test, because nothing reads the extra products. The mutant
   in the bound                    changes the solver's lane operands, which are its outputs. A
                                   proof over the whole tile, made as in section 1.10, leaves the 12
                                   changed bits of ``select_a_next`` unproven. With the selects,
                                   the lane multipliers and the solver's product wires left
                                   unmatched, ``equiv_simple`` with four-cycle windows gave no
                                   verdict within 25 minutes, and it could not prove the pivot
                                   test's registers from their cones, which read those products
                                   from states that no reset reaches. ``equiv_induct`` over four
                                   steps alone gave no verdict within 14 minutes (4.8 GB). A
                                   proof needs the one-hot step and phase registers as
                                   assumptions proved on their own. Those rules are now proved
                                   (section 1.10, ``solver_sequence``), but a proof over two
                                   whole tiles that assumes them gave no verdict within 900 s
                                   (section 1.10). The mutant is not proved equivalent.
   ``diagonal_product`` address    No test and no proof. Index 7 is outside the array of 5.
   bit 2 in ``product_nonzero``    Verilator 5.046 reads it as a fixed nonzero value whatever the
                                   start state, while Yosys takes it as undefined.
   bit 10 of the rounding mask     Proved equivalent, section 1.10.
   of ``inverse_rounded``
   ==============================  ====================================================================

The narrow round and the found flag rest on arithmetic bounds that the
proofs of section 1.10 cannot carry. The second bound was checked in the
model: ``model.arith.reciprocal`` gives a mantissa of 65,536 to 131,070 over
all 131,072 normalised inputs, so a nonzero diagonal product has a
magnitude of at least 2\ :sup:`16`. Where that magnitude is exactly
2\ :sup:`16` and the product is negative, its complement sets bits 14 and
15, so the changed flag is not used. No test or proof of either mutant
was found.

The two out-of-range reads were confirmed with a small module built with
the bench's Verilator options (``--x-initial unique --x-assign unique``)
and run with ``+verilator+rand+reset`` of 0, 1 and 2. Neither value depends
on the start state, so the random-start run does not expose them either.

The rule for the lanes' gate in *Fitting tile*, section 6, is checked by
``make formal`` with Yosys rather than by the bench. The bench was built
against the mutant check's netlist with one line that counts the cycles of
``dut.lanes_enable``, and Verilator stopped with ``Can't find definition of
'lanes_enable' in dotted variable/method: 'dut.lanes_enable'``
(``build/mutants_review/hier``). Yosys reads ``fit_tile`` with every unit as a
black box, and ``tests/formal/lanes_gate_check.sv`` instantiates it and
asserts that ``lanes_enable`` equals a register that is set in reset and otherwise takes
the OR of the solver's wait, the front end's busy flag and the solver's busy
flag. The units' flags and the synchronized reset are then free inputs, so
the property holds for any behaviour of the units. A temporal induction
from a zero start (``sat -tempinduct``) must succeed for the RTL and find a
counterexample for the copy without the wait term. A check that ends
without either, or whose exposed nets or checker ports do not match the
RTL, fails.

The results of ``make formal OUT=build/mutants_review/formal_final`` are given
below.

.. table:: Results of the lanes' gate property

   ===========================  =========================  =========================================  ======
   Check                        Copy                       Verdict                                    Time
   ===========================  =========================  =========================================  ======
   ``lanes_gate_open``          RTL                        holds, induction of length 1               < 1 s
   ``lanes_gate_without_wait``  wait term left out         refuted, counterexample at step 2          < 1 s
   ===========================  =========================  =========================================  ======

The check was also seen to fail when the refuted copy was expected to hold,
when an exposed net was misnamed and when a checker port was misnamed. The
sign-off count does not change, because the property is not part of the
mutant check.

The mutant check was run again on the landed bench and RTL (``signoff run
signoff/fit_tile.toml --only mutants -j 4 --out build/mutants_work``, 352 s),
and every verdict was that of the last row of the first table. A check on
the lanes' gate enable, added to a scratch copy of the bench, caught the
mutant of the wait term in all six runs of the bench and passed on the RTL,
but it does not build against the mutant check's netlist for the reason
above, and sign-off's bench rules do not allow a bench to look inside the
device. It was therefore not added.

An index check was considered for the two out-of-range reads. It cannot be
written for every cycle: ``normalise_count`` rests at 20 between
normalisations, so ``NORMALISE_ORDER`` is then read at bits 100 to 104, past
the end of the 100-bit constant, and the word read indexes ``WORD_SUM``,
``WORD_ROW`` and ``WORD_COLUMN`` out of range as well. Nothing is written
while ``normalise_active`` is low, so the values are unused, but an index
check would have to be limited to active cycles.

1.10 Equivalence proofs
-----------------------

``tests/formal/prove.py`` proves a mutated copy of a module equivalent to
the RTL with Yosys. Each mutant is one edited line of a copy in the output
folder, and the proof stops when the line does not occur exactly once in
the RTL. Both designs are read with ``read_slang``, flattened, their
memories mapped to flip-flops and their asynchronous resets made
synchronous. ``equiv_make`` matches them by signal name, ``equiv_simple``
and ``equiv_induct`` (two steps each) prove the matched signals, and
``equiv_status -assert`` fails on any left unproven. The induction starts
from every state, not only from those that a reset reaches.

A proof passes only when Yosys prints that equivalence is proven and exits
with 0. A missing tool, a crash, a log without a verdict and a time-out of
900 s fail. The targets are given below. Their outputs go to
``build/formal/NAME/`` (``OUT=`` moves them), and neither is part of
``make ci``.

.. table:: Targets of the equivalence proofs

   ==============================  ===========================================================
   Target                          Proofs
   ==============================  ===========================================================
   ``make -C tests/formal``        the mutants listed as equivalent, each of which must pass
   ``make -C tests/formal fault``  a mutant that changes the tile, whose proof must fail
   ==============================  ===========================================================

The proofs were run with both targets and ``OUT=build/h_tile/formal``. The
results are given below.

.. table:: Results of the equivalence proofs

   ======================  ============  ===============================================  ======
   Mutant                  Module        Verdict                                          Time
   ======================  ============  ===============================================  ======
   ``inverse_mask_bit10``  fit_solver    equivalent, 8,500 matched signals proved         21 s
   ``inverse_mask_bit2``   fit_solver    not proved, ``inverse_rounded[0]`` left open     45 s
   ======================  ============  ===============================================  ======

The second mutant clears bit 2 of the same mask, which shifts of 3 to 7
use, so its proof must fail and does. The sign-off check still counts the
proved mutant as a survivor.

``tests/formal/solver_sequence_check.sv`` holds the rules of the solver's
sequencer, which a proof of a solver mutant over the whole tile has to
assume. ``fit_solver`` is read alone with every other port free, and a
temporal induction from the reset (``sat -tempinduct``, reset asserted in
the first step, at most 20 steps) must prove them. The rules are listed
below.

.. table:: Sequencer rules

   ======================================  ================================================
   Register                                Rule
   ======================================  ================================================
   ``phase``                               IDLE to DONE
   ``phase_hot``                           exactly the bit of ``phase``
   ``step_hot``                            one-hot
   ``column_hot``                          one-hot or zero, one-hot in FACTOR
   ``step_hot`` in IDLE and DONE           step 0
   ``step_hot`` in INIT                    steps 0 to 9
   ``step_hot`` in WAIT_PASS               steps 0, 10 and 31
   ``step_hot`` in DECIDE and RESTART      steps 0 to 4
   ``step_hot`` in FACTOR                  steps 0 to 14, or 0 to 11 in column 4
   ``step_hot`` in SOLUTION                steps 0 to 30, or 0 to 26 in the bound
   ``step_hot`` in FORWARD                 steps 0 to 20
   ``step_hot`` in FLOAT                   steps 0 to 17
   ``step_hot`` in ROOT                    steps 0 to 16
   ======================================  ================================================

WAIT_PASS starts at step 10 after INIT and at step 31 after an update,
because those transitions keep the step's shift. The rules are inductive
by themselves. A copy of the checker in which INIT ends at step 8 must be
refuted. The results of ``make -C tests/formal`` and ``make -C tests/formal
fault`` on the landed files are given below.

.. table:: Results of the sequencer rules

   ==============================  ============  ===============================================  ======
   Check                           Target        Verdict                                          Time
   ==============================  ============  ===============================================  ======
   ``solver_sequence``             equivalence   holds, induction of length 1                     6 s
   ``solver_sequence_short_init``  fault         refuted, counterexample 12 steps after reset     --
   whole equivalence target        equivalence   ``FORMAL PASS``                                  27 s
   whole fault target              fault         ``FORMAL PASS``                                  94 s
   ==============================  ============  ===============================================  ======

A proof of the forward-step select mutant over two whole tiles was then
attempted with a scratch script that is not kept. Both tiles were read
into one design, with the kit's gate cell modelled as a latch and an AND
and turned into clock enables (``formalff -declockgate``), the front end a
black box whose outputs both tiles shared, and the sequencer rules assumed
once proved for both solvers. Every register was matched by name except
the lane operand selects and the mutant's lane multipliers, whose products
were taken from the first tile except where the operands had differed. Of
235 registers (5,208 bits) compared, the base case held up to length 3,
the induction failed at lengths 1 and 2, and the induction of length 3
(4.4 million variables, 12 million clauses) gave no verdict within 900 s,
with 5.9 GB in use. The same proof was then run once more without a time
limit, up to its bound of five steps. The base case held up to length 4
and the induction failed at every length from 1 to 4, all within 17
minutes, and the base case of length 5 (5.7 million variables) had not
ended 46 minutes later, at 7.2 GB, when the run was stopped. The matched
registers are therefore not k-inductive for k up to 4 under the sequencer
rules alone, and a proof needs further invariants. A failed induction does not show that
the mutant differs, and its counterexamples were not examined. An earlier
form with ``equiv_induct -seq 4`` over both tiles needed 6.4 GB and was
stopped after 11 minutes, with ``u_accumulator.sum_reg`` among its first
failing bits. The narrow normalising round, the found flag and the two
out-of-range reads were not attempted again.

2 Top-level bench
=================

2.1 Bench
---------

The top level is verified by ``tb/localizer_tb.sv``, a self-checking
testbench written from *Localizer interface*, *Localizer arithmetic* and the
reference model ``model.localizer``. It instantiates ``localizer`` once as
``dut``, with the four fitting tiles simulated as their RTL and the kit's
SRAM models. ``core_clk`` runs at ``+period_ns`` (7.52 ns) and
``fabric_clk`` at 10.0 ns from the same time origin, so the phase between
the clocks repeats every 125 core cycles. The test inputs are held at 0.
The bench uses no DPI, writes no files and does not look inside the design.

Each run executes a program of 64-bit words read by ``$readmemh``. The
program drives ``pix_*`` through an AXI4-Stream source that holds each beat
until it is taken, sets the ``res_tready`` policy, and asks a reset
sequencer for resets. A record monitor on ``res_*`` assembles each record
and a scoreboard compares it with the records that the model expects.
Records may arrive in any order. The random ``res_tready`` policy draws from
``+seed`` (1 by default).

Every run starts from a random state. Its plusargs add
``+verilator+rand+reset+2`` and a Verilator seed of its own, one more than
the run's place in the run table, so every register, SRAM word and
uninitialised variable starts at a random value. The planted-fault entries
of the sign-off configuration name the runs with these plusargs. A
reset synchronizer that starts low holds its domain in reset without a
falling edge, so the registers behind it are cleared only at the first
clock edge. The bench therefore judges ``pix_tready`` and ``res_tvalid``
from the second clock edge of the power-on reset, and at every edge of each
later reset.

2.2 Programs and expected records
---------------------------------

``tests/gen_frames.py`` builds every program and runs the model on the
beats that it sends. The files are written to ``tests/cases/frames/`` as
``NAME.program.hex`` and ``NAME.expected.hex`` and are committed. All random
draws are seeded, so the files change only with the model or the generator.

Frames are described rather than listed, to keep the files small. A line
word names an image, a row, a first column and a number of beats. The pixel
at (row, column) of an image is the value of a patch where one covers it,
and otherwise the image's base level plus four fields of ``bits`` bits of
a 32-bit hash of the image seed, image number, row and column. The bench
and the generator compute the same hash, and a checksum of the beats taken
by the design is compared with the generator's at the end of each run. A
spot is a 9x9 patch holding the background plus a Gaussian of random
sub-pixel centre, width and amplitude with shot noise.

The program words are listed below. The opcode is held in bits
``[63:56]``.

.. table:: Program words

   ======  ==============  ===========================================================
   Code    Word            Action
   ======  ==============  ===========================================================
   0x00    end             ends the run and prints the figures and the verdict
   0x01    beat            one beat with the given ``pix_tid``, ``pix_tuser``,
                           ``pix_tlast`` and ``pix_tdata``
   0x02    line            beats of one row of an image, with ``pix_tuser`` on the
                           first and ``pix_tlast`` on the last where asked
   0x03    idle            ``pix_tvalid`` low for the given number of core cycles
   0x04    image           seed, base level and noise width of an image
   0x05    patch           a square of pixels of an image, four to a following word
   0x06    reset           a reset of one or both domains, its trigger, its phase
                           delay and the word at which the program resumes after a
                           core reset
   0x07    wait reset      waits until the requested reset has ended
   0x08    epoch           the range of expected records that later records may match
   0x09    drain           waits until every required record of the epoch has
                           arrived, and states whether drops are allowed
   0x0A    baseline        takes ``spots_dropped`` as the base of the drop count,
                           and checks that it is 0 after a core reset
   0x0B    ready           ``res_tready`` policy: high, random, long low stretches, or
                           low until the next ready word
   0x0C    trial           waits for the start of the 125-cycle clock phase pattern
   0x0D    reference       measures the first ``res_tvalid`` after the trial start
   0x0E    checksum        compares the beat checksum with the generator's
   0x0F    watchdog        sets the cycle limit of the run
   0x10    rate            opens the full-rate window, marks the first frame at the
                           rated load, or closes the window
   0x11    hold            lets ``pix_tready`` be low outside reset for the rest of
                           the run
   ======  ==============  ===========================================================

Each line of an expected file holds a record (beat 0 in bits ``[63:0]``)
and, in bit 196, whether it is required. A core reset ends the model's
stream. The beats that may have been sent before it form one segment, and
the model runs again from its reset state on the beats after it. Records of
frames that a reset may cut are optional. Every record of an epoch has its
own frame number and origin, so a record is found by those fields alone.

2.3 Checks
----------

Every run applies the checks below. A failed check prints a line that
starts with ``ERROR``, and the run then ends with ``BENCH FAIL``.

.. table:: Checks of every run

   ======================  ==================================================
   Check                   Rule
   ======================  ==================================================
   record fields           every field but ``tile``, ``slot`` and
                           ``longest_iteration`` equals the model's record of
                           the same frame and origin, the zero fields included
   timing fields           ``longest_iteration`` is 1 to 400, the
                           specification's bound
   repeated fits           two records with equal beats 1 and 2, iterations
                           and status, of a fit of two or more iterations,
                           carry the same ``longest_iteration``
   framing                 ``res_tlast`` is high on the third beat of each
                           record and low on the others
   uniqueness              a record matches a candidate of the current epoch
                           and no record arrives twice
   completeness            every required record arrives, or is counted by
                           ``spots_dropped``, within the drain time
   drops                   ``spots_dropped`` does not rise in a run that
                           allows no drops, and is 0 after a core reset
   result handshake        ``res_tvalid`` stays high with its beat unchanged
                           until ``res_tready`` takes it
   pixel ready             ``pix_tready`` is high by the third core edge
                           after ``core_rst_n`` rises, and then stays high
                           until the next reset unless the run has a hold
                           word
   pixel handshake         a pixel beat that is not taken is still offered,
                           unchanged, at the next core edge, unless
                           ``core_rst_n`` is low at either edge
   full rate               one beat is taken at every core edge from the
                           first beat of the full-rate window to its last
   resets                  ``res_tvalid`` is low at every ``fabric_clk`` edge
                           while ``fabric_rst_n`` is low, ``pix_tready`` is
                           low at every ``core_clk`` edge while ``core_rst_n``
                           is low, the first edge of the power-on reset
                           excepted
   filled slots            in a run at the rated load, every tile sends a
                           record from slot 7
   stream checksum         the beats taken equal the generator's beats
   watchdog                the program ends within its cycle limit, each drain
                           within its time
   ======================  ==================================================

The repeated-fit check holds because the four tiles and their region
readers are identical, and the longest iteration of a fit of two or more
iterations is one whose pass was fetched during the previous update
(*Fitting tile*, section 4). The first iteration of a fit is left out,
because its length includes the reader's latency from the fetch, which at
the top varies by one cycle between trials of the sweep run (385 or 386
cycles for a fit of one iteration). The
specification gives no latency for the top-level region reader, so the
bench cannot check ``longest_iteration`` against a figure of its own.

2.4 Resets
----------

The sequencer asserts a reset asynchronously, at least 1 ps after a clock
edge, and holds it low for the minimum time of *Clocks, resets and
crossings*, section 4.3. A release that would fall within 2 ps of a clock
edge is moved 5 ps later. The low times applied are given below. A longer
reset adds 16 core cycles per step.

.. table:: Reset low times applied

   ==================  ========  ==============================================
   Reset               Low time  Release
   ==================  ========  ==============================================
   ``core_rst_n``      50 ns     alone
   ``fabric_rst_n``    37.6 ns   alone
   both together       50 ns     together, fabric first at 37.6 ns, or core
                                 first with the fabric 13 ns later
   ==================  ========  ==============================================

A reset is triggered at once, at a given beat of the next record (with
``res_tready`` high, or held low for three fabric cycles first), or at a
given core cycle from the reference point of a trial. During a core reset
the source already offers the first beat of the traffic that follows, so
a pixel beat waits in the first cycle after the reset ends. ``res_tready``
is high throughout a fabric reset and in the first fabric cycle after it.

The sweep run first measures, in a reference trial, the core cycle at which
the first beat of a record appears. Each later trial starts at the same
clock phase and sends the same frame, so its record crosses at the same
cycle, and a reset lands 16 core cycles before to 10 core cycles after that
point. The bench checks this premise. The reference trial is repeated once,
one 125-cycle period later so that the core cycle count since power-up has
the other parity, and must give the same cycle. In every trial the first
result beat must not appear before that cycle, and must appear at exactly
that cycle when the reset comes after it. Every control flip-flop is
cleared by the core reset (*Clocks, resets and crossings*, section 4.1),
so a trial cannot depend on the state that preceded its reset. This covers the write into the result FIFO, the pointer
synchronizers, the load of the output stage, the three beats and the return
of the read pointer. Each trial then sends a second frame, whose record must
arrive once, and an earlier record may arrive at most once.

2.5 Runs
--------

The runs are listed below. Every run prints ``FIGURE input_stall_cycles``
(the core cycles outside reset with ``pix_tready`` low), ``FIGURE
iteration_cycles`` (the largest ``longest_iteration`` of its records) and
``FIGURE spots_dropped``.

.. table:: Runs of the top-level bench

   ============================  =============================================================
   Run                           Stimulus
   ============================  =============================================================
   ``+test=workload``            a frame of 1,024 pixels by 32 lines with 60 spots that fills
                                 the slots, then four frames of 1,024 pixels by 64 lines at the
                                 rated load, 62 spots a frame, all back to back at two pixels
                                 every cycle, every fit of five iterations, ``res_tready`` high,
                                 drops allowed
   ``+test=full_lines``          two frames back to back of 1,024 pixels by 16 lines, 16
                                 realistic spots a frame and the region of ``mac_rounding``
                                 in the corner of the first, drops allowed, then three frames
                                 of 24 lines of exactly L pixels at every L from 8 to 64 and at
                                 256 and 1,024, flat at 300 counts, at the full rate
   ``+test=config``              every register changed at a frame boundary with spots
                                 queued and weak spots in the last candidate rows, a packet
                                 inside the last line of a frame, a packet split across a
                                 start of frame, a packet inside the first line of a frame,
                                 and a ``line_length`` of 3 clamped to 8
   ``+test=framing``             beats ahead of the first start of frame, short and long
                                 lines, a start of frame in mid-line, idle cycles inside
                                 lines and between frames
   ``+test=detector``            a bead of 40,000 counts, three equal pairs of maxima
                                 (side by side, stacked and diagonal) and a falling
                                 diagonal ridge, one candidate each, and the ridge again in
                                 the next frame, which is fitted by another tile
   ``+test=short_lines``         the detector scene at a ``line_length`` of 32, frames back to
                                 back, drops allowed
   ``+test=backpressure``        ``res_tready`` random at 30%, then low for up to 3,000 fabric
                                 cycles at a time, then low throughout five frames of six
                                 spots, drops allowed
   ``+test=resets``              each reset alone and both in mid-frame, at minimum length and
                                 longer, both released in each order, and each reset alone in
                                 every beat of a record with ``res_tready`` high and low
   ``+test=reset_min``           twelve resets at minimum length, alone and together, at a
                                 random point of random traffic, a random phase and a random
                                 release order
   ``+test=reset_sweep``         a reference trial and its repeat, then each reset alone and
                                 both together at every core cycle of a record's crossing
   ``+test=tiles``               one frame of 1,024 pixels on a flat background at an
                                 iteration cap of 20, four candidates in one row that take
                                 the four tiles, three equal spots and a double spot of seven
                                 iterations, then five candidates in a later row after the
                                 third tile has freed its slot
   ``+test=full_rate_errors``    the short lines, the line cut by a start of frame and the
                                 8-pixel frame of the framing and configuration runs, then
                                 bright isolated spots after a cut line, after a fall of the
                                 line length, around one-beat lines and among random short
                                 lines, then frames of much shorter lines, or of one to four
                                 lines, after frames of long lines, all at the full rate with
                                 no idle cycle
   ============================  =============================================================

The detector and the extractor switch to the settings of a frame when its
first line pass reaches the suppression stage, which is after that line has
been written. The packet that the configuration run sends inside the first
line of its fifth frame raises the threshold from 0x20 to 0x50, lowers the
cap from 6 to 2 and sets a starting width of 1.0 pixel. It must wait for the
sixth frame, the 8-pixel frame, whose own packet then sets the line length
of 3 and restores the other three registers. A set applied at once would
already reach the detector for the fifth frame. The generator runs the model
again with the packet moved ahead of that frame's start and requires that
this loses candidates and changes fits. The model then loses four of the
frame's six candidates, and the other two fits stop at the cap of 2. With
the planted fault ``dr5_settings_at_input`` the run fails on exactly these
six records (``signoff run signoff/localizer.toml --only faults -D
variant=base --out build/h_top2/faults_base``).

In the ridge of the detector run every pixel of a falling diagonal line is
exceeded only by its upper-left neighbour, so each pixel of the line depends
on that one comparison of the suppression. The tile run places the second
row of candidates while the fourth tile still fits its double spot, so a
dispatcher that marks that tile's slot free early offers it again, and the
new region overwrites the spot being fitted. Its three equal spots are
fitted by three different tiles, so the repeated-fit check compares their
``longest_iteration``.

The workload carries the rated load of *Single-molecule localizer*,
section 1.1, which is 994 spots per frame of 1,024 x 1,024 pixels and 62
spots in each of its frames of 64 lines. The spots are 0.8 to 1.0 pixels
wide, and the configuration packet sets a starting width of 2.5 pixels and
an iteration cap of 5. Each of these fits needs five or more iterations and
stops at the cap. The generator checks that every record of the model has
five iterations.

With frames back to back the rated load is only 1.4% above what the tiles
fit, so the run would need several full frames before the 32 slots filled.
A first frame of 32 lines with 60 spots fills them, and the frames at the
rated load then keep them full. The dispatcher gives a tile's slot 7 only
when its other seven slots are taken, so the bench requires a record from
slot 7 of every tile.

The run measures the tile's time per spot as the shortest spacing of two
records of one tile, which is reached when the next job already waits in
the tile (``FIGURE spot_cycles``). It also prints the lines and the drops of
the frames at the rated load (``rated_lines``, ``rated_spots_dropped``) and
their start and end (``rated_start_ns``, ``rated_end_ns``). The power check
of sign-off takes its activity from this run between those two times.

The full-line run places one spot per 1,050 pixels at the full line length.
It also places the 49 pixels of the tile case ``mac_rounding`` (section
1.6) at rows 0 to 6 and columns 0 to 6 of its first frame, with no other
spot within 12 pixels. That region is the first candidate of the run and is
fitted by tile 0. Its fit depends on the rounding of the solver's MAC, so a
change in a low bit of a lane 0 product of that tile changes its record.
The generator checks that the model detects the region at its centre and
fits it as in the tile bench.

The other runs follow the limits of *Stream front*, section 10. Their frames
use line lengths that are multiples of four and at least 96 pixels, and
place at most one spot in each pair of lines, so no candidate misses its
extraction time and any drop fails them. The tile run instead places up to
five candidates in one row of 1,024 pixels, fewer than the seven to nine
regions that meet the extraction deadline at that length (*Stream front*,
section 7.1). A short line, or a line cut by a start of frame, is followed
by as many idle cycles as it lacks, because the detector's pass still covers
the whole line. The frame of 8-pixel lines has 72 idle cycles after each
line, which is enough for one region copy. Below 64 pixels an isolated
candidate may miss its deadline, so the short-line run and the sweep allow
drops or send one frame at a time.

The runs ``config``, ``framing`` and ``full_rate_errors`` send lines
shorter than L or lower L at a start of frame, after which the input may be
held. Their programs therefore start with a hold word, and their low cycles
of ``pix_tready`` are counted in ``input_stall_cycles`` instead of failing
the run. Every other run sends lines of L pixels or more under one line
length and fails on a single low cycle outside reset, and the full-line run
also requires every beat of its last part to be taken in the cycle in which
it is offered. The source obeys
``pix_tready`` in every run.

The idle cycles of the framing and configuration runs hide a fault, so the
run ``full_rate_errors`` sends the same cases at the full rate. It has 14
segments, each with its own epoch and drain, and every segment after the
first starts with a reset of both domains. Segments 2 to 5 set a threshold
of 0x180, an iteration cap of 2 and a starting width of 1.0 pixel, and
place spots of 12,000 to 30,000 counts and 0.9 to 1.4 pixels wide on a
background of about 300 counts, all at least 16 pixels apart. No tile is
short of slots there, so only the stream front can lose a candidate. The
segments are listed below.

.. table:: Segments of ``full_rate_errors``

   =======  ===========================================================  ==========================
   Segment  Input, at one beat a cycle                                   Required
   =======  ===========================================================  ==========================
   1        the short lines, the cut line and the 8-pixel frame above    all 6 candidates received
            (L of 96, then 8)                                            or counted
   2        L of 256, a frame of 24 lines whose last line is cut after   all 12 candidates
            8 beats by the start of the next frame, then four frames of  received, no drop
            24 full lines with three spots each
   3        a frame of 14 lines of 256 pixels, a packet that sets L to   all 5 candidates received,
            128, and from the next cycle a frame of 26 lines of 128      no drop
            pixels with a spot in each of rows 5, 9, 13, 17 and 21
   4        L of 256, a frame of 30 lines with a spot of 20,000 counts   all 7 candidates received
            and 1.2 pixels in each of rows 5, 8, 11, 14, 17, 20 and 23,  or counted
            lines 12 to 14 of one beat each and the others full, then
            2,000 idle cycles
   5        L of 256, four frames of 24 lines, each line full with a     all 43 candidates received
            chance of 0.6 and otherwise 1 to 128 beats long, with four   or counted
            spots in rows of full lines and four at random rows
   6        L of 256, a frame of 12 lines with the two candidates of     both counted as dropped,
            row 8 below, a packet that sets L to 64, and from the next   no record
            cycle 20 lines of 64 pixels flat at 300 counts
   7 to 11  the same with two to four random spots in rows 7 to 10 and   all candidates received or
            L falling from 256 to 32 and 8 and from 1,024 to 256, 64     counted
            and 8
   12 to    a frame of 12 lines of 256 or 1,024 pixels with spots in     all candidates received or
   14       rows 7 to 10, then six frames of one to four lines of 8 or   counted
            32 pixels
   =======  ===========================================================  ==========================

Segment 1 gives five records and one counted drop.

Segments 2 to 5 check the passes that a frame's first four lines do not get
and the input hold (*Stream front*, sections 1 and 9.1). Without them, a line
that arrives in fewer cycles than its pass leaves the detector behind for as
long as the input runs at the full rate, and rows are left unjudged.

In segment 6 the last judged row of the frame, row 8, has two candidates
(columns 200 and 231 of three noise-free spots on 300 counts). The second
line of the next frame overwrites the top row of both regions before either
is read, so both expire, and the segment requires exactly two drops. In
segments 6 to 14 a line of the new frame written into a raw line that the
last pass of the earlier frame still reads corrupts that pass, which then
misses candidates or confirms ones that the model does not give.

In the last part of the back-pressure run ``res_tready`` stays low while
five frames arrive. The result FIFO fills, and then each tile holds a
result, a finished fit, a queued job and a job in its slices, so the next
job waits in its region reader with ``job_ready`` low. A job payload that
changes while it waits then reaches the tile, and its record differs from
the model.

2.6 Results
-----------

The results below are from the bench of the sign-off of top run 28r8 in
``make signoff`` (``build/signoff/localizer``), on the current RTL, with
every run from a random start. Records counts the records received, and
dropped the value of ``spots_dropped`` at the end of the run, which a reset
of the core domain clears.

.. table:: Results of the top-level bench

   ==========================  ======  =======  ===========  ==========  =======
   Run                         Result  Records  Input stall  Iteration   Dropped
   ==========================  ======  =======  ===========  ==========  =======
   ``+test=workload``          pass    293      0            386         15
   ``+test=full_lines``        pass    33       0            386         0
   ``+test=config``            pass    19       0            386         0
   ``+test=framing``           pass    9        2            386         0
   ``+test=detector``          pass    6        0            386         0
   ``+test=short_lines``       pass    0        0            0           6
   ``+test=backpressure``      pass    47       0            386         0
   ``+test=resets``            pass    87       0            386         0
   ``+test=reset_min``         pass    57       0            386         0
   ``+test=reset_sweep``       pass    120      0            386         0
   ``+test=tiles``             pass    9        0            386         0
   ``+test=full_rate_errors``  pass    70       5,040        386         1
   ==========================  ======  =======  ===========  ==========  =======

The figures of the paragraphs below were measured on earlier benches and
RTL. Every run also passes from four further random starts (Verilator seeds 1,
3, 4 and 21 in place of its own) and from a start of all ones. For the
runs ``config``, ``detector``, ``resets`` and ``reset_sweep`` this was
repeated on the current bench, on a Verilator build of the bench in
``build/h_top2``. The previous
bench, with all twelve runs started from a random state, failed three of
them at the first ``fabric_clk`` edge, with ``res_tvalid`` high while
``fabric_rst_n`` was low (``ERROR at core cycle 1: res_tvalid high while
the fabric domain is in reset``). The gate-level check of sign-off
(``signoff run signoff/localizer.toml --only gatesim --out
build/h_bench/gates``) passes every run on the synthesised netlist and on
the final netlist of the repaired routed database (``base_eco``), from
three random starts and from all ones, in 200 s. The workload takes 8.4 to 9.4 s of each of those eight
simulations and drops the same 15 spots.

The figures of the workload are given below.

.. table:: Sustained workload

   ==============================================  ======================
   Figure                                          Value
   ==============================================  ======================
   beats taken in the full-rate window             147,456 in 147,456
                                                   consecutive core cycles
   lines, of them at the rated load                288, 256
   input stall cycles                              0
   spots placed, records received                  308, 293
   iterations of every fit                         5
   longest iteration                               386 cycles
   tile time per spot, shortest record spacing     2,129 to 2,130 cycles
   records of tiles 0 to 3                         74, 74, 73, 72
   spacings within 8 cycles of the shortest        73, 73, 72, 71
   highest slot of every tile                      7
   spots dropped, all at the rated load            15 of 248
   ==============================================  ======================

Every record equals the model. Every spacing of two records of one tile
lies within 8 cycles of the shortest, so each tile fitted back to back from
its first job to its last. The 15 drops are the loss at random arrival with
the slots already full, 6.0% of the spots at the rated load. The power
check of sign-off reads 428.99 mW over the frames at the rated load
(``signoff run signoff/localizer.toml --only power --out
build/h_bench/power``), against 425.5 mW from the earlier workload, with
each tile counted at the 72.24 mW of its own run.

The full-rate, filled-slot and iteration checks were each seen to fail. A
program with one idle cycle after the filling frame gave ``147456 beats in
147457 core cycles of the full-rate window``, the workload without its
filling frame reached slot 5 at most and failed on all four tiles, and a
copy of the bench with the bound lowered to 385 cycles failed the first
record of the tile run.

The scoreboard checks were each seen to fail on a stand-in for the design
that changes one bit of a record or sends a record twice, and on earlier
versions of the RTL that reported extra candidates, lost records and
dropped candidates.

In the short-line run every candidate is dropped. The specification allows
this below 64 pixels, but it means that the detector's own cases are not
fitted at that length.

The sweep shows where each reset takes the record. Offsets are counted in
core cycles from the reference point, the first core edge at which
``res_tvalid`` is high.

.. table:: Record of the first frame in the sweep

   ======================  =====================  ====================
   Reset                   Record lost            Record arrives whole
   ======================  =====================  ====================
   ``core_rst_n`` alone    offsets -16 to -4      offsets -3 to 10
   ``fabric_rst_n`` alone  offsets -8 to 3        offsets -16 to -9
                                                  and 4 to 10
   both                    offsets -16 to 3       offsets 4 to 10
   ======================  =====================  ====================

No record was sent twice in any trial, and the record of the second frame
arrived in every trial.

2.7 Mutants
-----------

The mutant check of sign-off draws 30 mutants over all modules and 20 more
in control logic, and needs 26 and 14 of them caught. It was run with
``signoff run signoff/localizer.toml --only lock,design,bench,mutants``.
Its results are given below, from the first benches to the current ones.
The third and fourth rows were run once the full-rate error run passed, the
fourth on an RTL that already held part of the pipelining of the tile. The
fifth row was run with ``--out build/h_bench/mut`` (1,262 s).

.. table:: Mutant check of the top level

   ===============================================  ============  ==============
   Bench                                            All modules   Control logic
   ===============================================  ============  ==============
   first benches                                    22 of 30      15 of 20
   repeated-fit check, trial timing, ridge, tiles   26 of 30      16 of 20
   full-rate error run added, RTL fixed             26 of 30      18 of 20
   held result stream and ``mac_rounding`` added    27 of 30      18 of 20
   random starts, workload at the rated load        27 of 30      18 of 20
   repaired stream front, full-rate segments 2-5    26 of 30      18 of 20
   mended input hold, lengths and segments 6-14     26 of 30      18 of 20
   ===============================================  ============  ==============

Both items pass. The mutants caught by the additions are given below. Each
addition was seen to fail with its mutant and to pass without it, the last
two on copies of the RTL built with the mutant by hand.

.. table:: Mutants caught by the added checks

   ==============================  ==================================================  ==========================
   Place                           Change                                              Failing run
   ==============================  ==================================================  ==========================
   ``fit_control.sv``, tile 1      early fetch does not start the early timer, so      ``+test=detector``
                                   the iteration after it reads one cycle short
   ``fit_control.sv``, tile 2      bit 8 of the early timer inverted                   ``+test=tiles``
   ``dispatcher.sv``               tile 3 marked free by the frees of tile 2           ``+test=tiles``
   ``detector_peak.sv``            odd column compared with the pixel above instead    ``+test=detector``
                                   of its upper-left neighbour
   ``stream_front.sv``             access phase not cleared by the core reset          ``+test=reset_sweep``
   ``region_reader.sv``, tile 2    job reads not stopped after the third word, so a    ``+test=backpressure``
                                   waiting job takes the cap and width of word 30
   ``fit_solver.sv``, MAC, tile 0  bit 4 of a lane 0 product inverted                  ``+test=full_lines``
   ==============================  ==================================================  ==========================

The sixth row is the sign-off of top run 27r5 (``signoff run
signoff/localizer.toml -j 8 --record --out build/signoff/localizer_27r5``),
on the RTL with the repaired stream front. Its draw leaves the five
survivors of the two rows before it and one more, in ``input_stage.sv``.
They are given below with the reason that no bench run catches them. The
sign-off of top run 27r8 in ``make signoff``, on the same RTL, drew the same
30 and 20 mutants and gave each the same verdict. The last row is the
sign-off of top run 28r8 in ``make signoff`` (``build/signoff/localizer``),
on the RTL with the mended input hold: it drew the same mutants, with the
line numbers of ``detector.sv`` and ``input_stage.sv`` one higher, and gave
each the same verdict.

.. table:: Survivors of the top level

   ==============================  ==================================================  ==============================================
   Place                           Change                                              Reason
   ==============================  ==================================================  ==============================================
   ``fit_round.sv``, tile 0        negative saturation of a 22-bit step taken as       A step saturates only from a start far outside
                                   -2^21 + 1                                           the spot, which the extractor's starting
                                                                                       estimates never give. The tile bench reaches
                                                                                       it with ``step_saturation``, and the clamp
                                                                                       after the add gives the same point either way.
   ``accumulator.sv``, sum 17      bit 22 of the saturated value stuck at 1            Unreachable. Sum 17 is H(B,y), 49 terms of 18
                                                                                       bits, which stays below 2^24 and never reaches
                                                                                       the limit of 2^39.
   ``clock_gate.sv``, tile 0       front-end gate enable stuck at 1                    The front end is clocked in every cycle. The
                                                                                       specification states no consequence at the
                                                                                       ports other than power.
   ``extractor.sv``                late test for a head one or more lines past the     The queue marks such an entry expired one
                                   overwriting line removed                            cycle after the line changes. A head that meets
                                                                                       that cycle starts, and its first read is then
                                                                                       found expired and aborted, which counts the
                                                                                       same drop.
   ``fit_solver.sv``, tile 0       ``bounding`` not cleared by reset                   Equivalent. It is cleared at every job start
                                                                                       before it is read.
   ``input_stage.sv``              ``beat_valid`` not cleared by reset                 It loads ``pix_tvalid & input_ready`` at every
                                                                                       edge, and ``input_ready`` is cleared, so it is
                                                                                       0 from the first edge in reset. It differs only
                                                                                       where a reset sees no clock edge, which the
                                                                                       rule that both clocks run during a reset
                                                                                       excludes (*Clocks, resets and crossings*,
                                                                                       section 4.1). Not proved equivalent.
   ==============================  ==================================================  ==============================================

2.8 Coverage
------------

The coverage check of sign-off was run with ``signoff run
signoff/localizer.toml --only lock,design,bench,coverage``, last with
``--out build/h_bench/cov``. The results are given below.

.. table:: Coverage of the top level

   ===========================================  ===================  ===================
   Bench and RTL                                Lines                Branches
   ===========================================  ===================  ===================
   eleven runs, full-rate error run left out    97.15 %, 2111/2173   95.50 %, 892/934
   twelve runs, detector fixed                  97.62 %, 2213/2267   96.14 %, 921/958
   held result stream and ``mac_rounding``      97.63 %, 2224/2278   96.16 %, 926/963
   random starts, workload at the rated load    98.69 %, 2254/2284   98.12 %, 939/957
   repaired stream front, top run 27r5          99.20 %, 2235/2253   98.61 %, 922/935
   ===========================================  ===================  ===================

The bar is 90 % of each. Most of the points still missed are in the tile,
where the top's frames reach no saturated sum, residual or Jacobian term
and no start width outside its range, and in the overflow and abort paths of
the stream front. The exclusion of section 1.8 applies here as well.

3 Four-state reset check
========================

3.1 Benches
-----------

The reset check runs each level in Icarus Verilog, where every variable
starts unknown. ``tb/xcheck_tile_tb.sv`` instantiates ``fit_tile`` and
``tb/xcheck_tb.sv`` instantiates ``localizer`` with its four tiles. Both read
the kit's clock gate cell and its UDPs from ``sg13g2_stdcell.v`` and
``sg13g2_udp.v``, and the top also reads the kit's SRAM models with
``FUNCTIONAL`` defined. The kit files are read in place from ``$PDK_ROOT``.

``core_clk`` runs at 7.52 ns. At the top, ``fabric_clk`` runs at 10.0 ns
and starts 1.7 ns later, so no edges of the two clocks coincide. The clocks
run for three core cycles with every register unknown before the reset pins
fall, 1.3 ns after a core edge. Each pin is held low for the minimum length
of *Clocks, resets and crossings*, section 4.3, counted in edges: 7 core
edges at the tile, and 7 core edges and 5 fabric edges at the top, where
both resets fall and rise together. The pins rise 2.1 ns after a core edge.

The inputs stay at idle values throughout the reset. Every valid input is
low, ``fetch_ready``, ``result_ready`` and ``res_tready`` are high, and
``test_mode``, ``scan_en`` and ``scan_in`` are low. The stimulus that
follows the reset is given below.

.. table:: Stimulus after the reset

   ==============  =============================================================
   Level           Stimulus
   ==============  =============================================================
   ``fit_tile``    one job (slot 5, amplitude 1,500, background 120, cap 1,
                   width 0x0140), offered four core cycles after the pin rises
                   and held until taken. A region source answers every fetch
                   with the 49 pixels of a symmetric spot on a background of
                   120. The run ends 200 cycles after the result, or 3,000
                   cycles after the job is offered.
   ``localizer``   a configuration packet (threshold 0x0080, cap 1, line length
                   96), then one frame of 12 lines of 96 pixels with one spot
                   centred at row 5, column 40. The run ends 200 core cycles
                   after the first record, or 6,000 core cycles after the frame.
   ==============  =============================================================

The job is offered late because the tile releases its own reset two or
three edges after the pin, and the main bench already covers an access in
the first cycle after a reset.

3.2 Checks
----------

Each output is sampled at every falling edge of its own clock, from the
first falling edge after the reset pins fall to the end of the run. A
failed check prints a line that starts with ``ERROR``, and the run ends with
``XCHECK FAIL`` and a non-zero exit. A passing run ends with
``XCHECK PASS fit_tile`` or ``XCHECK PASS localizer``.

.. table:: Checks of the reset runs

   ==============  ===================================  ==============================================
   Level           Outputs                              Rule
   ==============  ===================================  ==============================================
   ``fit_tile``    ``job_ready``, ``fetch_valid``,      0 or 1 at every sample
                   ``region_ready``, ``result_valid``,
                   ``scan_out``
   ``fit_tile``    ``job_ready``, ``fetch_valid``,      low while ``core_rst_n`` is low
                   ``region_ready``, ``result_valid``
   ``fit_tile``    ``fetch_slot``                       known while ``fetch_valid`` is high
   ``fit_tile``    every ``result_*`` payload port      known while ``result_valid`` is high
   ``fit_tile``    stimulus                             the job is taken and at least one pass is sent
   ``localizer``   ``pix_tready``, ``spots_dropped``,   0 or 1 at every core sample
                   ``scan_out``
   ``localizer``   ``pix_tready``                       low while ``core_rst_n`` is low
   ``localizer``   ``res_tvalid``, ``res_tlast``        0 or 1 at every fabric sample
   ``localizer``   ``res_tvalid``                       low while ``fabric_rst_n`` is low
   ``localizer``   ``res_tdata``                        known while ``res_tvalid`` is high
   ``localizer``   stimulus                             every configuration and pixel beat is taken
   ==============  ===================================  ==============================================

Data outputs may be unknown while their valid is low, because data
flip-flops that a valid bit qualifies have no reset. Each run prints the
number of such samples without checking it. It also prints whether each
handshake output was seen both low and high after the reset, and the
number of jobs, passes, results, beats and records, so that a run whose
stimulus stalled can be told from one that ran.

An RTL simulation takes the ``else`` branch of an ``if`` whose condition is
unknown, so a flip-flop without a reset can still be cleared by the first
clock edge when its idle inputs force it. The reset of ``result_valid`` in
``fit_control``, for example, can be removed without failing the RTL run,
because ``result_ready`` is high. A netlist run, in which the kit's cell
models propagate unknowns, does not have this weakness.

3.3 Running the check
---------------------

``python3 scripts/xcheck.py`` compiles and runs both levels and exits
non-zero unless both pass. The options are listed below.

.. table:: Options of ``scripts/xcheck.py``

   ====================  =====================================================
   Option                Effect
   ====================  =====================================================
   ``--level LEVEL``     ``tile``, ``top`` or ``all`` (default)
   ``--fault``           runs the RTL with one reset removed, see section 3.4
   ``--netlist FILE``    reads a netlist instead of the RTL. It is given once
                           at the tile, and at the top twice, for the top's
                           netlist and the tile's.
   ====================  =====================================================

The outputs go to ``build/xcheck/LEVEL_MODE/``, where MODE is ``rtl``,
``fault`` or ``netlist``, with ``compile.log`` and ``run.log``. The script
fails when ``iverilog`` exits non-zero or prints any line but the messages
below, when ``vvp`` exits non-zero or runs for more than an hour, and when
the run does not print its pass line. A run of the RTL takes a few
seconds. A netlist run takes about 25 s at the tile and 2 minutes at the
top.

.. table:: Compiler messages accepted

   ===============  ====================================================  ==========================================
   Source           Message                                               Reason
   ===============  ====================================================  ==========================================
   RTL              ``constant selects in always_* processes are not      the process is also woken by the other
                    fully supported``                                     bits, which changes no result
   RTL              ``Case unique/unique0 qualities are ignored``         the qualifier only adds a check
   cell models      ``ifnone with an edge-sensitive path is not           path delays, which the zero-delay run
                    supported``                                           does not use
   ===============  ====================================================  ==========================================

Icarus 13 rejects two constructs that the synthesis and Verilator accept: a
member select on an element of an unpacked array of structures (for
example ``queue[0].enable``, read or written), and a whole unpacked array in
a nonblocking assignment. Icarus 13 also reports every concatenation as
unknown in ``$isunknown``, so each bench assigns a group of outputs to a
vector of its own before testing it.

3.4 Fault demonstration
-----------------------

``--fault`` copies one RTL file of each level to
``build/xcheck/LEVEL_fault/fault/`` and changes the reset value of one
control flip-flop into its own value, so that it leaves the reset unknown.
The repository's RTL is not changed. The faults are listed below.

.. table:: Faults made by ``--fault``

   ==============  ===================================  =======================================
   Level           File                                 Flip-flop left without a reset
   ==============  ===================================  =======================================
   ``fit_tile``    ``rtl/fit_tile/fit_control.sv``      ``queue_valid``, which drives ``job_ready``
   ``localizer``   ``rtl/localizer/result_output.sv``   ``res_tvalid``
   ==============  ===================================  =======================================

Both faults were run with ``python3 scripts/xcheck.py --fault``, and the
check failed at both levels as intended. At the tile, ``job_ready`` is
unknown at every sample from the first falling edge after the reset falls,
and no job is taken. At the top, ``res_tvalid`` is unknown from the first
fabric sample on, and no record leaves.

3.5 Results
-----------

The results at the time of writing are given below.

.. table:: Results of the reset check

   ==============  ==========  ======  ===========================================================
   Level           Source      Result  Notes
   ==============  ==========  ======  ===========================================================
   ``fit_tile``    RTL         fail    ``job_ready`` is high during the reset, because it is
                                       ``!queue_valid``. No control output is unknown. The job is
                                       taken, one pass is sent and the result leaves 621 cycles
                                       after the job is offered, with every payload bit known.
   ``fit_tile``    netlist     fail    as the RTL, on the first synthesized netlist
   ``localizer``   RTL         pass    all 579 beats are taken and one record of three beats
                                       leaves 593 core cycles after the frame ends
   ``localizer``   netlist     pass    as the RTL, on the first synthesized netlists of the top and
                                       the tile
   ==============  ==========  ======  ===========================================================

A ``job_ready`` that is high while ``core_rst_n`` is low accepts a job that
the tile then loses, against the rule that no port accepts a transfer while
the logic behind it is in reset.

4 Result path reset skew
========================

4.1 Bench
---------

``tb/reset_skew_tb.sv`` instantiates ``localizer`` with its four tiles and
the kit models of the four-state check. It checks the rule of *Clocks,
resets and crossings*, section 4.2, that no reset splits or merges a
record, for a core reset that falls while the packer writes. Because a
zero-delay simulation clears every flip-flop at once, the bench delays the
clear of part of the result path. The write pointer and the read pointer
synchronizer follow the core reset port of ``u_result_fifo``. The reset
ports of ``u_packer`` and ``u_fabric_up_sync`` are forced to a copy of it
delayed by a skew. The fabric-up indication is delayed with the packer
because it gates the write. Cleared together with the write pointer, it
would block every write in the skew window, and a write side with an
asynchronous clear would pass.

The bench runs under Verilator. Icarus joins an input port to the net that
drives it, so a force on one port would reach every load of the core reset.
The bench repeats the force on every change of the copy, because Verilator
follows a forced value only when the force is executed again.

The run contains 18 core resets, and each follows the same sequence. A
configuration packet (threshold 0x0080, cap 1, line length 96) and a frame
of 12 lines with four spots in row 7, at columns 16, 36, 56 and 76, are
sent. The first record leaves, and ``res_tready`` falls after the second
record's second beat. The bench then waits for the case below and drops
``core_rst_n`` shortly before the core edge that ends the cycle.

- Record R0 waits in the output stage on its third beat, held by
  ``res_tready`` low.
- Record R1 is in FIFO entry 0 and visible to the fabric side.
- The packer writes record R2 into entry 1 in this cycle.

``res_tready`` rises at the reset or 1 ns after the next fabric edge, so
that R0's third beat is taken at the first or second fabric edge, while the
fabric side still sees the core up. The reset lasts at least 8 core and 6
fabric edges, and 40 fabric cycles with ``res_tready`` high follow its release.
The probes into ``u_packer`` and ``u_result_fifo`` only time the reset and
record what the packer writes. The sweep is given below.

.. table:: Sweep of the reset skew run

   =========================  ===================================================
   Parameter                  Values
   =========================  ===================================================
   reset before the edge      0.2, 0.4 and 0.6 ns
   skew                       0.2, 0.4 and 0.6 core periods (1.504, 3.008 and
                              4.512 ns)
   rise of ``res_tready``     at the reset, or 1 ns after the next fabric edge
   =========================  ===================================================

4.2 Checks
----------

A write of the packer is recorded only at a core edge at which neither the
FIFO's core reset port nor the packer's is low. The checks are listed below.
A failed check prints a line that starts with ``ERROR``, and the run then
ends with ``RESET SKEW FAIL localizer``. A passing run ends with
``RESET SKEW PASS localizer``.

.. table:: Checks of the reset skew run

   ===============  ===============================================================
   Check            Rule
   ===============  ===============================================================
   record content   every record on ``res_*`` equals, bit for bit, a record that
                    the packer wrote since the previous release
   record framing   ``res_tlast`` is high on the third beat of each record and on
                    no other, and no record is unfinished 40 fabric cycles after
                    the release
   case reached     R0, R1 and R2 are in place at one reset at least
   skew             the reset ports of ``u_packer`` and ``u_fabric_up_sync`` are
                    high 1 ps after the FIFO's core reset port falls and low one
                    skew later
   ===============  ===============================================================

Each reset prints a line with the case found or missed and the records
written and sent. The run ends with the number of resets at which each of
R0, R1 and R2 was in place, and the number of packer writes at an edge at
which only part of the result path was in reset.

4.3 Running the check and results
---------------------------------

``python3 scripts/reset_skew.py`` (``make reset-skew``) builds the bench in
``build/reset_skew/`` and runs it from a random start
(``+verilator+rand+reset+2 +verilator+seed+1``). It fails when Verilator
exits non-zero or prints any message but the kit's ``specify`` message and
the width message of the two-port SRAM model, when the build runs over
900 s or the run over 300 s, and when the run does not print its pass line.
The check takes about 22 s, nearly all of it in the build.

The check passes on the current RTL, in which ``reset_step`` clears the
packer and the FIFO's core side just after a core edge (*Clocks, resets and
crossings*, section 4.1): the case is in place at 18 of 18 resets, 54 records
are sent, and no packer write falls under a partial reset. The check was also
run on copies of the RTL and of the bench, with the results below. The skew
column names the reset ports that follow the delayed copy.

.. table:: Results of the reset skew run

   ============================  ===================  ======  =====================================
   Clear of packer and FIFO      Skewed ports         Result  Notes
   ============================  ===================  ======  =====================================
   ``reset_step`` (current)      packer, fabric-up    pass    R2 written whole before the FIFO's
                                 indication                   reset at every reset
   ``core_sync_rst_n``           packer, fabric-up    fail    case in place at 18 of 18 resets,
                                 indication                   R2 sent after 17 of them
   ``core_sync_rst_n``           packer               pass    no write in the skew window
   ``core_sync_rst_n``           none                 fail    skew check, at every reset
   register stage, output        packer, fabric-up    fail    record framing check, R0 cut after
   stage also cleared by the     indication                   its second beat at every reset
   core reset
   ============================  ===================  ======  =====================================

With ``core_sync_rst_n`` clearing the FIFO's core side directly, the clear
sets the write pointer to zero before the edge while the grant and the
fabric-up indication are still high. The edge writes R2 into entry 0 over R1,
and the fabric side loads entry 0 when R0's third beat is taken and sends R2
as an ordinary record. The run then ends as follows.

.. code-block:: text

   ERROR 10806.700 ns: record 0000078006900009_0009014003000300_0c10c81010490000 was not written whole by the packer before the reset
   RESET SKEW localizer: in place when the reset fell: R0 18, R1 18, R2 18, all three 18 of 18 resets
   RESET SKEW localizer: 54 records sent, 18 packer writes under a partial reset, 0 skew faults
   RESET SKEW FAIL localizer: 17 errors
