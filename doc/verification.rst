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
   ``review.hex``    14     the review cases of section 1.6
   ``stress.hex``    16     realistic spots, one failed pivot and one cap of 1
   ================  =====  ====================================================

A realistic spot has its centre within 0.6 pixel of the region centre in x
and y, a width of 0.8 to 2.5 pixels, an amplitude of 200 to 40,000 and a
background of 50 to 5,000 (both drawn log-uniformly), and Gaussian noise of
the Poisson variance on every pixel. Its starting amplitude and background
are those of *Localizer arithmetic*, section 4, with the reset cap of 10
and the reset width of 0x0140.

The first word of a file is the number of cases. Each case then takes 60
words of 32 bits, laid out as below. A comment line before each case gives
its name, cap, starting width, iterations, passes and status.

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
   11-59   the 49 region pixels in raster order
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
                               while ``core_rst_n`` is low
   watchdog                    a job or result transfer within every 40,000
                               cycles, and 1,500,000 cycles in all
   ==========================  ==================================================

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

1.5 Runs
--------

The runs are listed below. The stall and reset runs are made with
``+seed`` of 1, 2 and 3, which draws their gaps and reset points, so the
bench has eight runs.

.. table:: Runs of the tile bench

   =========================  ============  ======================================  ====================
   Run                        Vectors       Stimulus and added checks               Figures
   =========================  ============  ======================================  ====================
   ``+test=workload``         workload.hex  jobs back to back, the next offered     ``iteration_cycles``
                                            while a fit runs, reader and result
                                            sink always ready, iteration time
   ``+test=review``           review.hex    as the workload                         ``iteration_cycles``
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
   DR-4    ``dr4_flat_noise``       background and noise only
   DR-4    ``dr4_saturation``       the first pass saturates at least one sum
   DR-4    ``dr4_edge_low``         x is clamped to 0
   DR-4    ``dr4_edge_high``        x is clamped to 0x0600
   R-1     ``r1_centred_width``     a noise-free spot at the centre, width 2.0 against
                                    a start of 1.25, takes more than one iteration
   R-4     ``r4_failed_pivot``      a step clamps the amplitude to 0, that point is
                                    accepted and every damping level fails its pivot
   R-4     ``r4_zero_amplitude``    a start amplitude of 0, every level fails
   cap     ``cap_reached``          cap of 3, ended by the cap
   cap     ``cap_one``              cap of 1
   cap     ``cap_zero``             cap of 0, taken as 1
   width   ``width_below_range``    start width 0x0040, clamped to 0x0080
   width   ``width_above_range``    start width 0x0700, clamped to 0x0400
   ======  =======================  ==================================================

1.7 Results
-----------

The bench was run on the tile RTL with the functional checks of the
sign-off command (``signoff run signoff/fit_tile.toml --only
lock,design,bench``). The checks ``lock``, ``design`` and ``bench`` pass,
and the verdict is SIGNOFF PARTIAL because the other checks were left out.
The eight runs take 0.9 s of simulation after a build of about 10 s. Their
results are given below.

.. table:: Tile bench results

   =========================  =======  =============  ===============================
   Run                        Verdict  Results exact  Longest iteration (ports, tile)
   =========================  =======  =============  ===============================
   ``+test=workload``         pass     32 of 32       383, 386
   ``+test=review``           pass     14 of 14       387, 386
   ``+test=stalls +seed=1``   pass     16 of 16       not measured
   ``+test=stalls +seed=2``   pass     16 of 16       not measured
   ``+test=stalls +seed=3``   pass     16 of 16       not measured
   ``+test=reset +seed=1``    pass     10 of 10       not measured
   ``+test=reset +seed=2``    pass     10 of 10       not measured
   ``+test=reset +seed=3``    pass     10 of 10       not measured
   =========================  =======  =============  ===============================

The sign-off figure ``bench_max_iteration_cycles`` is 387, against the
specification's bound of 400. In the stall runs a later fit fetched its
passes 24 to 35 times while a result waited. Each reset run discards six
jobs in its three resets.

An earlier RTL held ``job_ready`` high while ``core_rst_n`` was low and in
the two cycles of the reset synchronizer after it rose, so a job offered
then was taken and lost. Every run failed with the reset check and the
lost cases, and the reset runs ended at the watchdog. With the current
RTL the reset check passes and no job is lost.

The bench has not been run on the synthesised or final netlists, and its
coverage and mutant scores have not been measured.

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
   0x0B    ready           ``res_tready`` policy: high, random, or long low stretches
   0x0C    trial           waits for the start of the 125-cycle clock phase pattern
   0x0D    reference       measures the first ``res_tvalid`` after the trial start
   0x0E    checksum        compares the beat checksum with the generator's
   0x0F    watchdog        sets the cycle limit of the run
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
   timing fields           ``longest_iteration`` is 1 to 511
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
   pixel ready             ``pix_tready`` is high outside reset, and high
                           by the third core edge after ``core_rst_n`` rises
   resets                  ``res_tvalid`` is low at every ``fabric_clk`` edge
                           while ``fabric_rst_n`` is low, ``pix_tready`` is
                           low at every ``core_clk`` edge while ``core_rst_n``
                           is low
   stream checksum         the beats taken equal the generator's beats
   watchdog                the program ends within its cycle limit, each drain
                           within its time
   ======================  ==================================================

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
point. This covers the write into the result FIFO, the pointer
synchronizers, the load of the output stage, the three beats and the return
of the read pointer. Each trial then sends a second frame, whose record must
arrive once, and an earlier record may arrive at most once.

2.5 Runs
--------

The runs are listed below. Every run prints ``FIGURE input_stall_cycles``,
``FIGURE iteration_cycles`` (the largest ``longest_iteration`` of its
records) and ``FIGURE spots_dropped``.

.. table:: Runs of the top-level bench

   =======================  =============================================================
   Run                      Stimulus
   =======================  =============================================================
   ``+test=workload``       four frames back to back, two pixels every cycle, 256 pixels
                            by 48 lines, 12 realistic spots a frame, ``res_tready`` high,
                            drops allowed
   ``+test=full_lines``     two frames back to back of 1,024 pixels by 16 lines, 16
                            realistic spots a frame, drops allowed
   ``+test=config``         every register changed at a frame boundary with spots
                            queued and weak spots in the last candidate rows, a packet
                            inside the last line of a frame, a packet split across a
                            start of frame, and a ``line_length`` of 3 clamped to 8
   ``+test=framing``        beats ahead of the first start of frame, short and long
                            lines, a start of frame in mid-line, idle cycles inside
                            lines and between frames
   ``+test=detector``       a bead of 40,000 counts and three equal pairs of maxima
                            (side by side, stacked and diagonal), one candidate each
   ``+test=short_lines``    the detector scene at a ``line_length`` of 32, frames back to
                            back, drops allowed
   ``+test=backpressure``   ``res_tready`` random at 30%, then low for up to 3,000 fabric
                            cycles at a time, drops allowed
   ``+test=resets``         each reset alone and both in mid-frame, at minimum length and
                            longer, both released in each order, and each reset alone in
                            every beat of a record with ``res_tready`` high and low
   ``+test=reset_min``      twelve resets at minimum length, alone and together, at a
                            random point of random traffic, a random phase and a random
                            release order
   ``+test=reset_sweep``    a reference trial, then each reset alone and both together at
                            every core cycle of a record's crossing
   =======================  =============================================================

The workload keeps the per-pixel load of the full frame. The specified
density of one spot per 1,050 pixels gives 11.7 spots in 256 x 48 pixels,
rounded to 12, at the same two pixels per cycle, so the tiles receive spots
at the rate of 1,000 spots per 1,024 x 1,024 frame. The model fits these
spots in 3.2 iterations on average, fewer than the five of the throughput
estimate, so the run does not load the tiles to their limit. The full-line
run applies the same density at the full line length.

The other runs follow the limits of *Stream front*, section 10. Their
frames use line lengths that are multiples of four and at least 96 pixels,
and place at most one spot in each pair of lines, so no candidate misses
its extraction time and any drop fails them. A short line, or a line cut by
a start of frame, is followed by as many idle cycles as it lacks, because
the detector's pass still covers the whole line. The frame of 8-pixel lines
has 72 idle cycles after each line, which is enough for one region copy.
Below 64 pixels an isolated candidate may miss its deadline, so the
short-line run and the sweep allow drops or send one frame at a time.

2.6 Results
-----------

The results below are from ``signoff run`` with ``--only
lock,design,bench`` on the RTL at the time of writing. The ten runs take
about 3 s of simulation together.

.. table:: Results of the top-level bench

   ======================  ======  =======  ===========  ==========  =======
   Run                     Result  Records  Input stall  Iteration   Dropped
   ======================  ======  =======  ===========  ==========  =======
   ``+test=workload``      pass    48       0            384         0
   ``+test=full_lines``    pass    32       0            384         0
   ``+test=config``        pass    13       0            384         0
   ``+test=framing``       pass    9        0            384         0
   ``+test=detector``      pass    4        0            384         0
   ``+test=short_lines``   pass    0        0            0           4
   ``+test=backpressure``  pass    26       0            384         0
   ``+test=resets``        pass    87       0            384         0
   ``+test=reset_min``     pass    56       0            384         0
   ``+test=reset_sweep``   pass    118      0            384         0
   ======================  ======  =======  ===========  ==========  =======

The workload takes 24,580 beats in 24,580 consecutive cycles, with
``pix_tvalid`` high throughout and no stall, and every one of its 48
records equals the model. The longest iteration is 384 cycles, against the
specification's 400.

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
