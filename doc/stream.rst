.. ==========================================================================
.. stream.rst : input stage, row buffer, detector and extractor
.. ==========================================================================

====================================
Stream front
====================================

1 Design
========

The stream front (``stream_front``) takes the pixel stream at two pixels per
core cycle, keeps the last eight lines in the row buffer, finds candidate
spots and copies the 7x7 region of each candidate into a slot of a tile's
spot SRAM. It contains four units in stream order.

.. table:: Units of the stream front

   ===================  ==========================================================
   Unit                 Function
   ===================  ==========================================================
   ``input_stage``      stream registers at the pins, configuration sets, line and
                        frame framing, word assembly, a four-entry write queue and
                        the input hold
   ``row_buffer``       eight raw and two filtered ``line_sram`` instances, their
                        access decisions, line lengths and read selection
   ``detector``         one pass over each closed line, box filter
                        (``detector_filter``), filtered rows, non-maximum
                        suppression (``detector_peak``) and confirmation
   ``extractor``        candidate queue (``extractor_queue``), region read-back,
                        starting estimates, slot writes and the drop counter
   ===================  ==========================================================

A line is written into the row buffer as it arrives. Once its last word is
written the line is closed, and the detector makes one pass over it. A pass
over newest line m reads lines m-4 to m, computes the filtered row m-2,
stores it over row m-4 in the filtered SRAMs, and judges row m-3 against rows
m-4 and m-2. A candidate at row r = m-3 is therefore confirmed in the pass of
row r+3, which exists by construction. Its region covers rows m-6 to m, and
the extractor reads it back while the stream writes line m+1. Line m+2
overwrites row m-6, which sets the deadline of every region.

The filtered rows of a frame's first four lines (rows -2 to 1) take part in
no decision, so those lines get no pass, and the first pass of a frame is
over row 4. Every other pass covers the full line length L and reads the
missing pixels of a short line as zero, so it takes the L/2 cycles of a full
line at the full rate. At the full input rate with lines of L pixels the pass
of line m runs while line m+1 arrives, and the detector keeps pace with the
stream. A line that arrives in fewer cycles than its pass would leave every
later pass behind, so the input stage then holds the input until the older
pass is near its end (section 9.1).

2 Ports
=======

Every port is on ``clk`` (``core_clk``), and ``rst_n`` is the synchronized
core reset. The ports are listed below.

.. table:: Ports of ``stream_front``

   =========================  =====  ========================================================================
   Port                       Dir    Function
   =========================  =====  ========================================================================
   ``clk``                    in     core clock
   ``rst_n``                  in     core reset, active low, already synchronized
   ``pix_tdata[31:0]``        in     two pixels or one configuration word
   ``pix_tvalid``             in     beat valid
   ``pix_tready``             out    beat accepted, low in reset and while the input is held
   ``pix_tlast``              in     last beat of a line or of a configuration packet
   ``pix_tuser``              in     start of frame, on a pixel beat
   ``pix_tid``                in     1 marks a configuration beat
   ``alloc_valid``            in     the dispatcher offers a free slot
   ``alloc_tile[1:0]``        in     tile of the offered slot
   ``alloc_slot[2:0]``        in     offered slot, stable while ``alloc_valid`` is high and ``alloc_take`` low
   ``alloc_take``             out    one-cycle pulse, the offered slot is taken
   ``spot_write``             out    one word into port A of a spot SRAM
   ``spot_write_tile[1:0]``   out    spot SRAM of the word
   ``spot_write_addr[7:0]``   out    slot x 32 + word
   ``spot_write_data[31:0]``  out    word as in *Localizer interface*, section 5
   ``job_post``               out    one-cycle pulse in the cycle after the last job word is written
   ``job_post_tile[1:0]``     out    tile of the posted slot
   ``job_post_slot[2:0]``     out    posted slot
   ``spots_dropped[15:0]``    out    confirmed candidates not posted, saturating at 65,535
   =========================  =====  ========================================================================

Every output comes from a flip-flop. ``pix_tready`` rises in the second
cycle after the reset ends.

3 Framing
=========

The input stage acts on the beat one cycle after it is taken at the pins.
A pixel beat opens a line when no line is open, and ``pix_tlast`` closes it.
The rules below decide every other case.

.. table:: Framing rules

   ============================================  ==============================================================
   Case                                          Outcome
   ============================================  ==============================================================
   pixel beats before the first start of frame   discarded, including their ``pix_tlast``
   after reset
   start of frame while a line is open           the open line is closed as it stands and ends its frame, and
                                                 the beat becomes column pair 0 of row 0 of the new frame
   line longer than L pixels                     pixels from column L on are discarded, and the line closes
                                                 at its ``pix_tlast`` beat
   line shorter than L pixels                    its pixels from the last beat to column L-1 read as zero
   configuration beat inside a line              not a pixel, and the line continues with the next pixel beat
   ``pix_tuser`` on a configuration beat         ignored
   line open when the input ends                 never closed, so never examined
   ============================================  ==============================================================

Frame numbers start at 0 for the first frame after reset and count every
start of frame modulo 65,536. Rows count from 0 at each start of frame and
wrap at 1,024, the width of the origin row field. A row is eligible as the
bottom row of a region from row 6 on, and this holds after the row number
wraps.

Short lines are padded without writing the padding. The row buffer keeps the
length of each of the eight raw lines in pixel pairs, set when the line
closes, and every read returns zero for pairs at or beyond that length. The
pixels of a line's last, half-filled word above its length are never used.

4 Configuration timing
======================

Configuration beats write the pending set, the beat with ``pix_tlast``
copies it to the shadow set, and a start-of-frame beat copies the shadow set
to the active set, as *Localizer interface*, section 2.2, states. The line
length field is the low 11 bits of the value, clamped to 8 to 1,024 and
rounded down to a multiple of 4. An iteration cap of 0 is passed on unchanged, and the
tile takes it as 1.

The frame's settings travel with row 4, the first line that gets a pass.
The pass stage takes the line length from the active set when it starts that
line. The confirmation stage takes the threshold and line length, and opens a
new entry of a four-entry table holding the frame number, cap and starting
width, when the first pair of that pass reaches it. A candidate carries the
index of its table entry, and the extractor writes words 25 and 29 from it.
A candidate of frame N confirmed after frame N+1 has started therefore keeps
frame N's settings. Four entries suffice because a queued candidate expires
within three lines of its confirmation, and at most three starts of frame
fit in that time.

Both stages copy from the active set and frame number of the input stage.
The input can only have moved on to another frame by then if the frame has
fewer than six lines, and such a frame has no candidates. A frame of fewer
than five lines gets no pass and opens no table entry.

5 Row buffer
============

5.1 Access schedule
-------------------

A free-running phase bit alternates every cycle. Each SRAM's access
registers are loaded in one cycle and drive the macro in the next, so the
decision for a phase-0 access is taken in a phase-1 cycle and the other way
round. Every SRAM is accessed at most once a cycle. The uses of each phase
are given below.

.. table:: SRAM accesses by phase

   ==================  =============================================  =============================================
   SRAM                Phase 0                                        Phase 1
   ==================  =============================================  =============================================
   raw line of the     stream write of one word                       none
   open line
   raw lines m-4..m    pass read of word j                            extractor read, at most one SRAM
   other raw lines     none                                           extractor read, at most one SRAM
   filtered line X     read of row m-4, word j                        write of row m-2, word j
   filtered line Y     read of row m-3, word j                        none
   ==================  =============================================  =============================================

X is filtered SRAM m mod 2 and Y the other one, so each pass overwrites
the older filtered row with the new one. The byte mask is tied to all ones,
``A_DLY`` is tied to 1 and the BIST inputs are tied off in ``line_sram``,
whose read register sits directly at ``A_DOUT``.

5.2 Pass timing
---------------

Every pass step is timed from its decision cycle d, the phase-1 cycle in
which the raw read of word j is decided. The offsets are given below.

.. table:: Pipeline of one pass word

   ===========  ==================================================================
   Cycle        Step
   ===========  ==================================================================
   d of word 0  five cycles after the cycle in which the input stage acts on the
                last beat of line m if that cycle is in phase 0, and six if it is
                in phase 1. If a pass is still running, two cycles after that
                pass's last decision.
   d            raw read of word j decided for rows m-4 to m
   d+1          raw read at the macros
   d+3          word j of each line in the read registers, both pairs selected
   d+4          low pair (columns 4j, 4j+1) at the filter
   d+5          high pair (columns 4j+2, 4j+3) at the filter
   d+8          filtered low pair of row m-2 ready, high pair at d+9
   d+9          filtered read of word j in X and Y
   d+10         filtered write of row m-2, word j, into X
   d+11         low pairs of rows m-4, m-3 and m-2 at the peak stage
   d+13         candidates in columns 4j and 4j+1 confirmed
   d+14         candidates in columns 4j+2 and 4j+3 confirmed
   ===========  ==================================================================

Both pairs are selected and registered in the cycle after the read
register, because an extractor read in phase 1 replaces the register's
contents at d+4, and because the selection gathers data from eight macros
spread over the row buffer. Which of the eight read registers feeds each of
the five rows, and whether a word lies past the end of its line, is decided
in two register stages: the line length of each row and the word address
are held from d+1, and their compare, decoded with the line into one
select for each row and line, from d+3, so that the selection in d+3 is one
AND-OR level.
The filtered high pair at d+12 relies on the macro keeping ``A_DOUT`` across a
write without ``A_REN``, as its model does.

6 Detector
==========

The filtered value of pixel (r, c) is F = S3 - ((23 x S5) >> 6), where S3
and S5 are the 3x3 and 5x5 box sums centred on it, and it is kept as
F16 = 0 for F < 0 and F >> 4 otherwise. Stored rows and the row computed in
the pass use this one format. A pixel is a candidate when all of the
following hold:

- 3 <= r and 3 <= c <= L-4, and row r+3 exists in the frame
- F16(r, c) is greater than the threshold
- F16(r, c) is greater than F16 at (r-1, c-1), (r-1, c), (r-1, c+1) and (r, c-1)
- F16(r, c) is at least F16 at (r, c+1), (r+1, c-1), (r+1, c) and (r+1, c+1)

The filter handles two columns a cycle, with a window of three pairs for
the horizontal sums. Values at columns 0, 1, L-2 and L-1, and across the
boundary between two passes, are computed from neighbouring data but never
take part in a decision. Two adjacent columns can never both be candidates,
so at most one candidate is confirmed a cycle.

A closed line from row 4 on waits for its pass when the previous pass is
still running. The input hold of section 9.1 lets at most two lines wait.
The detector catches up in idle input cycles and in the first four lines of
each frame, which get no pass.

7 Extractor
===========

7.1 Candidate queue
-------------------

Confirmed candidates enter an eight-entry queue holding the region origin,
the line sequence number of the region's top row and the settings index.
An entry expires once the line that overwrites its top row has closed. At
the full input rate the first read of a region's top row must be decided
within 2W - 23 cycles of confirmation, where W is the number of words a line
(W = 256 and 489 cycles at L = 1,024). This is the shortest case, a
candidate in column 4k+2 of a pass whose d of word 0 falls six cycles after
the line's last beat (section 5.2). Other columns and the other phase allow
one to four cycles more. A region takes 54 cycles when each row spans two
words and 68 cycles when it spans three, so seven to nine queued regions
meet that deadline, and the depth is eight.

7.2 Region copy
---------------

The extractor starts on the queue head as soon as ``alloc_valid`` is high.
The head waits for an offer until its first read would come too late, and
is then dropped. At the start the extractor latches the offered tile and
slot. It reads rows r-3 to r+3 from their raw SRAMs in phase 1, two or three
words a row, with one idle slot after each row, and writes words 0 to 24 of
the slot in raster order as the rows arrive. Before each read it checks
that the line that overwrites the row has neither reached that word nor
closed. The starting background is B0 = (sum of the 24 border pixels
x 2731) >> 16 and the starting amplitude is A0 = max(centre - B0, 0). The
job words follow in the order 25, 26, 29, 28, 27, and ``job_post`` is
asserted in the cycle after the last of them is written.

The slot is written before it is taken. ``alloc_take`` is asserted once every
read of the region has passed its check, in the cycle in which word 25 is
written. A region that fails a check is dropped, and the words already written
stay in a slot that is still free and is overwritten before it is next
posted. The dispatcher must therefore hold its offer stable while
``alloc_valid`` is high and ``alloc_take`` is low.

8 Conflicts and their outcomes
==============================

Requests that can meet on one SRAM, word or slot are resolved as listed
below.

.. table:: Conflicts

   ==================================================  ==============================================================
   Case                                                Outcome
   ==================================================  ==============================================================
   stream write and pass read on one raw SRAM          cannot occur, because a write to a raw line that a running or
                                                       waiting pass reads waits at the head of the write queue until
                                                       that pass has made its last read (section 9.1)
   stream write and extractor read on one raw SRAM     different phases, no conflict
   extractor read of a word the stream has rewritten   refused by the check before the read, and the region is dropped
   pass read of a line still being written             cannot occur, a pass starts after the line's last write
   filtered read and write of one word                 read in phase 0, write in the following phase 1
   next pass reads a filtered word not yet written     cannot occur, a word is read at least W slots after its write
   queue full when a candidate is confirmed            the candidate is dropped
   no slot offered before the head's deadline          the head is dropped
   start of frame during a pass or extraction          no effect on either, because the marker follows the lines
   ==================================================  ==============================================================

9 Drops and input hold
======================

Each confirmed candidate that is not posted adds one to ``spots_dropped``,
for the reasons below. Up to two can be counted in one cycle.

.. table:: Drop rules

   ==================================  ==========================================================
   Reason                              When
   ==================================  ==========================================================
   queue full                          a candidate is confirmed while eight are queued
   no slot                             no slot is offered before the head's first read is due
   expired                             the line that overwrites the head's top row has closed
   overwritten during the copy         a read check fails, and the slot is not taken
   ==================================  ==========================================================

Every row of a frame from row 3 to the fourth row from its end is judged, so
each candidate of a legal frame is either posted or counted.

9.1 Input hold
--------------

Lines shorter than L at the full rate close faster than their passes run. The
input stage therefore counts the closed lines from row 4 on that the
detector has not yet released, and it holds the input with ``pix_tready``
low while two such lines are counted. The detector releases a line when its
pass decides word W-4, six cycles before the pass's last decision, or as the
pass starts when W is 3 or less (L of 8 or 12). A line of L pixels at the
full rate closes no earlier than the release of the line before it, so such
lines are never held. After a short line the next line opens only once the
older line is released, and the region of a candidate has the deadline of
section 7.1 less at most three cycles.

The lines of a frame's first four rows get no pass and are not counted. To
keep every line out of the raw lines that a pass reads, a write queue entry
whose raw line is one of lines m-4 to m of a running or waiting pass over
line m waits at the head of the queue until that pass has made its last
read. Only a line of a frame's first four rows can meet this rule, while
the last passes of the frame before still run. The queue then fills, and the
input is held as described below.

The write queue takes up to two entries a cycle (a line cut by a start of
frame, and the word or end of the new beat) and gives at most one every
second cycle. The input is also held while the queue holds two or more
entries, which a line longer than L with an odd number of beats can cause
for one cycle.

``pix_tready`` is a register, so the hold takes effect one beat late. That
beat can close one more line of one beat, which replaces the top row of the
regions that the running pass confirms. A candidate of that pass then
expires and is counted. With the hold, a third line never waits for its pass,
a stream write never meets a pass read, and the write queue never overflows.

10 Limits
=========

The sustained rate and the extraction deadline depend on the line length,
as given below. They were measured in simulation against the reference
model.

.. table:: Limits at the full input rate

   ==========================================  ==================================================
   Condition                                   Behaviour
   ==========================================  ==================================================
   L, always a multiple of 4                   every line is examined with no idle cycle
   L below 64                                  an isolated candidate can miss its deadline and be
                                               dropped, unless idle cycles lengthen the deadline
   a line of n < L pixels                      the input can be held at the next line end for up
                                               to (L - n)/2 cycles, and the detector is back in
                                               step when that line opens
   a frame of L' <= L/3 after one of L,        the fourth line after the earlier frame's last line
   or frames of fewer than four lines after    is held in its first words until the last pass over
   a frame of long lines, with no idle cycles  that frame has ended, for L/2 + 1 - 3L'/2 cycles
                                               when that pass ran in step. Candidates of that
                                               pass whose top row the second of these lines
                                               overwrites expire and are counted
   ==========================================  ==================================================

The first four lines of a frame get no pass, and the fourth is not written
before the last pass of the frame before has ended, so the detector is in
step at the first pass of every frame. The testbench run ``full_rate_errors``
shows the cases: a frame whose last line
is cut to 16 pixels followed by four frames back to back, a fall of L from
256 to 128, one-beat lines inside a frame, random short lines, and frames of
much shorter lines, or of one to four lines, after frames of long lines. The
run ``full_lines`` ends with frames of exactly L pixels a line at every L
from 8 to 64 and at 256 and 1,024, with no hold allowed.
