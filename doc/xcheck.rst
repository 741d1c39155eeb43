.. ==========================================================================
.. xcheck.rst : four-state reset check of the tile and the top
.. ==========================================================================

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
