.. ==========================================================================
.. interface.rst : ports, registers and records of the localizer
.. ==========================================================================

====================================
Localizer interface
====================================

1 Top-level ports
=================

The localizer has two clock domains. Every port is timed against the clock
named in the table below, except the resets and the test inputs.

.. table:: Top-level ports of ``localizer``

   ===================  =====  ===========  ==========================================
   Port                 Dir    Clock        Function
   ===================  =====  ===========  ==========================================
   ``core_clk``         in     --           core clock, 133 MHz (7.52 ns)
   ``core_rst_n``       in     async        core reset, active low, asynchronous assert
   ``fabric_clk``       in     --           fabric clock, 100 MHz, asynchronous to core
   ``fabric_rst_n``     in     async        fabric reset, active low
   ``pix_tdata[31:0]``  in     core_clk     two pixels, or one configuration word
   ``pix_tvalid``       in     core_clk     beat valid
   ``pix_tready``       out    core_clk     beat accepted; low in reset and while the line store holds the input
   ``pix_tlast``        in     core_clk     last beat of a line or of a configuration packet
   ``pix_tuser``        in     core_clk     first pixel beat of a frame
   ``pix_tid``          in     core_clk     1 marks a configuration beat
   ``res_tdata[63:0]``  out    fabric_clk   spot record beat
   ``res_tvalid``       out    fabric_clk   beat valid
   ``res_tready``       in     fabric_clk   beat accepted
   ``res_tlast``        out    fabric_clk   third beat of a record
   ``spots_dropped``    out    core_clk     16-bit saturating count of dropped candidates
   ``scan_en``          in     --           scan shift enable
   ``test_mode``        in     --           bypasses the reset synchronizers
   ``scan_in[8:0]``     in     --           chains 0 to 7 on ``core_clk``, 8 on ``fabric_clk``
   ``scan_out[8:0]``    out    --           chain outputs
   ===================  =====  ===========  ==========================================

``spots_dropped`` is ``spots_dropped[15:0]``. It counts every confirmed
candidate that was not fitted, for the reasons that *Stream front*, section 9
lists (a full extractor queue, no free slot, or an expired or overwritten
region). It holds at 65,535 and is cleared only by the core reset. Every row
of a frame from row 3 to the fourth row from its end is judged, so each
candidate of a legal frame is either fitted or counted.

2 Pixel stream
==============

2.1 Pixel beats
---------------

A pixel beat (``pix_tid`` = 0) carries two 16-bit unsigned pixels of one line.
``pix_tdata[15:0]`` is the pixel in the even column and ``pix_tdata[31:16]``
the pixel in the next, odd column. ``pix_tuser`` marks the first beat of a
frame (row 0, columns 0 and 1) and ``pix_tlast`` the last beat of each line.
Frames may follow each other with no idle cycle. ``pix_tready`` is low while
the core domain is in reset and rises in the second cycle after the reset
ends. With lines of L pixels at any rate it then stays high. After a line
shorter than L, or at a start of frame that lowers L, the localizer can hold
the input with ``pix_tready`` low until the line store can take the next
line without overwriting rows that the detector or the extractor still
needs. A line longer than L can be held for one cycle at its end. After
short lines the hold lasts at most about as many cycles as they lacked. At a
start of frame that lowers L to a third or less, the fourth line after the
end of the earlier frame is held until the last pass over that frame has
ended (*Stream front*, sections 9.1 and 10).

2.2 Configuration packets
-------------------------

A configuration beat (``pix_tid`` = 1) writes one register of the pending set.
A packet is one or more configuration beats, the last with ``pix_tlast`` = 1.
Configuration beats may arrive between frames or between the pixel beats of a
line, and do not count as pixels. The beat format is given below.

.. table:: Configuration beat

   ===============  ==========================================
   Bits             Meaning
   ===============  ==========================================
   ``[31:28]``      register address
   ``[27:16]``      ignored
   ``[15:0]``       value
   ===============  ==========================================

The registers are listed below. An address not in the table is ignored.

.. table:: Configuration registers

   =======  =================  =====  =========  ===========================================
   Address  Register           Bits   Reset      Meaning
   =======  =================  =====  =========  ===========================================
   0        ``threshold``      16     0x0200     detection threshold on the filtered value
   1        ``iteration_cap``  6      10         iterations per fit (0 is taken as 1)
   2        ``start_width``    16     0x0140     starting Gaussian width, Q8.8 pixels
   3        ``line_length``    11     1024       pixels per line, multiple of 4, 8 to 1,024
   =======  =================  =====  =========  ===========================================

The registers are held in three sets. A beat writes the pending set. The beat
that carries ``pix_tlast`` copies the whole pending set into the shadow set.
At each start of frame the shadow set is copied into the active set, so a
packet takes effect at the first frame that starts after its last beat. A
packet whose beats straddle a start of frame is therefore applied whole, at
the following start of frame. The ``line_length`` register holds the low 11 bits of the value. A length
outside 8 to 1,024 is clamped to that range, and the result is rounded down
to a multiple of 4. A row buffer word holds four pixels and is written and
read in one two-cycle slot, so a line of 4k + 2 pixels would need k + 1 slots
while it arrives in 2k + 1 cycles, and could not be sustained at full rate.

3 Result stream
===============

Each fitted spot is sent as one record of three 64-bit beats on ``res_*``,
``res_tlast`` on the third. A record is never split or merged: the result
FIFO holds whole records, and the fabric-side output stage always completes
a record that it has begun. Records leave in the order in which the packer
accepted them, which is not the order of detection.

.. table:: Record beat 0

   ===========  ======================  ==========================================
   Bits         Field                   Meaning
   ===========  ======================  ==========================================
   ``[15:0]``   ``frame``               frame number, 0 for the first frame after core reset
   ``[25:16]``  ``origin_col``          column of the region's upper-left pixel
   ``[35:26]``  ``origin_row``          row of the region's upper-left pixel
   ``[41:36]``  ``iterations``          iterations taken, 1 to the cap
   ``[45:42]``  ``status``              see below
   ``[47:46]``  ``tile``                fitting tile, 0 to 3
   ``[50:48]``  ``slot``                spot SRAM slot, 0 to 7
   ``[59:51]``  ``longest_iteration``   longest iteration of the fit, cycles, 511 at most
   ``[63:60]``  --                      zero
   ===========  ======================  ==========================================

.. table:: Record beat 1

   ===========  ======================  ==========================================
   Bits         Field                   Meaning
   ===========  ======================  ==========================================
   ``[15:0]``   ``x``                   position, Q8.8 pixels in region coordinates
   ``[31:16]``  ``y``                   position, Q8.8 pixels in region coordinates
   ``[47:32]``  ``width``               Gaussian width, Q8.8 pixels
   ``[63:48]``  ``crb_x``               Cramer-Rao bound on x, Q8.8 pixels
   ===========  ======================  ==========================================

.. table:: Record beat 2

   ===========  ======================  ==========================================
   Bits         Field                   Meaning
   ===========  ======================  ==========================================
   ``[15:0]``   ``crb_y``               Cramer-Rao bound on y, Q8.8 pixels
   ``[35:16]``  ``amplitude``           amplitude, counts
   ``[55:36]``  ``background``          background, counts
   ``[63:56]``  --                      zero
   ===========  ======================  ==========================================

Region coordinates put pixel (row i, column j) of the 7x7 region at x = j,
y = i, so the region centre is (3.0, 3.0). The position in the frame is
``origin_col + x`` and ``origin_row + y``.

.. table:: Status bits

   =====  ===================  ==================================================
   Bit    Name                 Set when
   =====  ===================  ==================================================
   0      ``converged``        the stopping rule was met
   1      ``cap``              the iteration cap ended the fit
   2      ``failed``           a step was rejected at the strongest damping
   3      ``crb_invalid``      a pivot of the bound's factorisation failed the floor
   =====  ===================  ==================================================

4 Fitting tile ports
====================

``fit_tile`` has one clock, ``core_clk``, and its own reset synchronizer. All
its signal ports are on ``core_clk`` and use valid/ready handshakes: a
transfer takes place in a cycle in which both are high, valid never waits for
ready, and the payload holds while valid is high and ready is low.

.. table:: Ports of ``fit_tile``

   ============================  =====  ==============================================
   Port                          Dir    Function
   ============================  =====  ==============================================
   ``core_clk``                  in     core clock
   ``core_rst_n``                in     reset, active low, asynchronous assert
   ``scan_en``                   in     scan shift enable
   ``test_mode``                 in     bypasses the reset synchronizer
   ``scan_in[1:0]``              in     two scan chains
   ``scan_out[1:0]``             out    chain outputs
   ``job_valid``                 in     a spot is ready to fit
   ``job_ready``                 out    the tile accepts a job
   ``job_slot[2:0]``             in     spot SRAM slot of the region
   ``job_amplitude[19:0]``       in     starting amplitude, counts
   ``job_background[19:0]``      in     starting background, counts
   ``job_cap[5:0]``              in     iteration cap of the spot's frame
   ``job_width[15:0]``           in     starting width of the spot's frame, Q8.8
   ``fetch_valid``               out    request for one pass over the region
   ``fetch_ready``               in     the region reader takes the request
   ``fetch_slot[2:0]``           out    slot to read
   ``region_valid``              in     region pixel valid
   ``region_ready``              out    the tile takes the pixel
   ``region_data[15:0]``         in     region pixel, unsigned
   ``region_last``               in     last (49th) pixel of a pass
   ``result_valid``              out    fit result valid
   ``result_ready``              in     the packer takes the result
   ``result_slot[2:0]``          out    slot of the fitted spot
   ``result_x[15:0]``            out    x, Q8.8
   ``result_y[15:0]``            out    y, Q8.8
   ``result_width[15:0]``        out    width, Q8.8
   ``result_amplitude[19:0]``    out    amplitude
   ``result_background[19:0]``   out    background
   ``result_crb_x[15:0]``        out    Cramer-Rao bound on x, Q8.8
   ``result_crb_y[15:0]``        out    Cramer-Rao bound on y, Q8.8
   ``result_iterations[5:0]``    out    iterations taken
   ``result_status[3:0]``        out    status bits as in the record
   ``result_longest[8:0]``       out    longest iteration of the fit, cycles, saturating
   ============================  =====  ==============================================

4.1 Jobs, passes and results
----------------------------

A fit starts at region centre (3.0, 3.0) with the job's amplitude,
background and width. For each pass the tile requests the region with one
fetch transfer. The region reader then sends the region's 49 pixels in
raster order (row 0 column 0 first), ``region_last`` on the 49th. It sends
exactly one pass for each fetch transfer, and passes for one tile never
overlap. The tile takes one pixel every ``ceil(15 / LANES)`` cycles
at most. The tile may request the next pass before the current solve ends,
and may accept the next job while a fit runs. Every accepted job produces
exactly one result, and results leave in the order of their jobs. A slot is
free for reuse once its result has been transferred.

4.2 Iteration time
------------------

An iteration runs from the fetch transfer of its pass to the moment the
updated parameters are ready. An iteration that follows a failed pivot has
no pass and starts at its solve. With the region reader answering without
stalls, every iteration takes at most 400 cycles. The tile measures each
iteration and reports the longest in ``result_longest``, and a bench
measures the same interval at the ports.

5 Spot SRAM slots
=================

Each tile has one two-port 256x32 spot SRAM of eight 32-word slots. Slot
``s`` occupies addresses ``32 s`` to ``32 s + 31``. The extractor writes a
slot through port A and the tile's region reader reads it through port B.
The word layout is given below.

.. table:: Words of one slot

   ========  ==========================================================
   Word      Contents
   ========  ==========================================================
   0 to 24   region pixels ``2k`` in ``[15:0]`` and ``2k+1`` in ``[31:16]``,
             raster order, word 24 ``[31:16]`` zero
   25        ``[15:0]`` frame number, ``[25:16]`` origin column
   26        ``[9:0]`` origin row
   27        ``[19:0]`` starting amplitude
   28        ``[19:0]`` starting background
   29        ``[5:0]`` iteration cap, ``[31:16]`` starting width
   30, 31    zero
   ========  ==========================================================

A slot is allocated by the dispatcher when the extractor starts to write it,
posted as a job once word 29 is written, and freed when the packer has
written its record into the result FIFO. A freed slot can be allocated again
in the next cycle. Its old words are then overwritten before it is posted,
so the order of a free and a new write is never seen at the ports.
