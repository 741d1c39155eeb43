.. ==========================================================================
.. clocking.rst : clocks, resets and crossings of the localizer
.. ==========================================================================

====================================
Clocks, resets and crossings
====================================

1 Clock domains
===============

The localizer has two asynchronous clock domains. ``core_clk`` (period Tc,
7.52 ns) clocks the stream front, the spot SRAMs, the dispatcher, the region
readers, the register slices, the packer, the write side of the result FIFO
and the four tiles. ``fabric_clk`` (period Tf, 10.0 ns) clocks only the read
side of the result FIFO and the output stage that drives ``res_*``. Tf may
take any value above the 6.0 ns crossing bound, and the minimum reset
lengths then follow from the formulas of section 4.3. Every signal that
passes between the domains is listed in section 3, and nothing else
crosses.

The top has no clock gate of its own. The tiles gate their own datapaths, and
the line store saves power through the SRAM memory enables. The SRAM clock
pins are clocked early, as *Single-molecule localizer*, section 5, describes.

The flip-flops of each domain are listed below by unit.

.. table:: Units in each clock domain

   ==============  ==============================================================
   Clock           Units
   ==============  ==============================================================
   ``core_clk``    ``u_core_reset``, ``u_result_reset``, ``u_stream_front``, spot SRAM write register,
                   ``u_dispatcher``, ``link[0..3]`` (spot SRAM, region reader,
                   slices), ``u_tile0`` to ``u_tile3``, ``u_packer``, write side
                   of ``u_result_fifo`` with ``u_fabric_up_sync`` and
                   ``u_read_pointer_sync``
   ``fabric_clk``  ``u_fabric_reset``, read side of ``u_result_fifo`` with
                   ``u_core_up_sync`` and ``u_write_pointer_sync``,
                   ``u_result_output``
   ==============  ==============================================================

2 Result path between the clocks
================================

2.1 Result FIFO
---------------

The packer writes each record of 192 bits into the result FIFO as one entry.
The FIFO holds two entries. Two are enough because every tile hands its result
to a register slice and goes on with the next fit, so a burst of finished
tiles waits in the slices and no tile stalls. Each side keeps a binary and a
Gray pointer of two bits. The Gray write pointer is taken into the fabric
domain by a four-stage synchronizer, and the Gray read pointer into the core
domain by another.

The storage is written on ``core_clk`` and read through a select that the
fabric-side read pointer drives. The select output is loaded by the output
stage only when the synchronized write pointer shows the entry. An entry is
written in the same core cycle in which the write pointer moves, and the
pointer needs more than three fabric cycles to leave its synchronizer, so the
entry has been stable for far longer than its 6.0 ns bound when it is loaded.

2.2 Output stage
----------------

The output stage (``u_result_output``) copies a whole entry into three beat
registers and advances the read pointer in the same cycle. It then sends beat
0, 1 and 2 on ``res_*`` with ``res_tlast`` on beat 2, and loads the next entry
in the cycle in which beat 2 is taken. ``res_tdata``, ``res_tvalid`` and
``res_tlast`` come straight from flip-flops. The stage is reset only by the
fabric reset, so a record that has appeared on the port is always completed,
whatever happens in the core domain.

2.3 Reset indications
---------------------

Each domain's synchronized reset is taken into the other domain by a
two-stage synchronizer as a level (``u_core_up_sync`` and
``u_fabric_up_sync``). The core-up indication gates the fabric side and the
fabric-up indication gates the core side, as section 4 describes. Each pointer
synchronizer has two stages more than the indication from the same source.
A pointer that a reset clears jumps to zero in a single step, which is not a
Gray step, and this order makes sure that the receiving side already ignores
the pointer when the jump arrives.

3 Crossings
===========

The crossings are listed below. Each is bounded by
``set_max_delay -ignore_clock_latency`` and has its hold check removed by
``set_false_path -hold``. The bound is below Tc and Tf, so the bits of a Gray
pointer arrive within one cycle of each other and at most one bit is in
doubt. ``test_mode`` and ``scan_en`` are static in each mode and are not
crossings.

.. table:: Clock-domain crossings

   ===========================  ===========  ===========  =====================  =======  ==========================================
   Signal                       From         To           Scheme                 Bound    Reason
   ===========================  ===========  ===========  =====================  =======  ==========================================
   ``write_gray``               core_clk     fabric_clk   synchronizer, four     6.0 ns   Gray code, one bit changes per write
                                                          stages
   ``read_gray``                fabric_clk   core_clk     synchronizer, four     6.0 ns   Gray code, one bit changes per read
                                                          stages
   ``storage``                  core_clk     fabric_clk   qualified by the       6.0 ns   entry stable for more than three fabric
                                                          write pointer                   cycles before its pointer is seen
                                                          synchronizer
   ``result_rst_n``             core_clk     fabric_clk   synchronizer, two      6.0 ns   level, held for at least the minimum reset
                                                          stages                          length
   ``fabric_sync_rst_n``        fabric_clk   core_clk     synchronizer, two      6.0 ns   level, held for at least the minimum reset
                                                          stages                          length
   ``core_rst_n`` pin           input        core_clk     reset synchronizer     6.0 ns   asynchronous assert, released by
                                                          in ``u_core_reset``             two stages
                                                          and in each tile
   ``fabric_rst_n`` pin         input        fabric_clk   reset synchronizer     6.0 ns   asynchronous assert, released by
                                                          in ``u_fabric_reset``           two stages
   ===========================  ===========  ===========  =====================  =======  ==========================================

The signal names are those inside ``u_result_fifo``, except the resets of
the top (section 4.1). Synthesis can merge the top bit of a Gray
pointer with the top bit of the binary pointer, because the two are equal.
No synchronizer stage drives anything but the next stage.

4 Resets
========

4.1 Reset synchronizers
-----------------------

Each domain synchronizes its own reset pin with ``reset_sync``, which clears
its two flip-flops at once when the pin falls and releases the domain at the
second or third rising clock edge after the pin rises. Each tile synchronizes
``core_rst_n`` itself, so the tiles leave reset at the same edge as the top or
one edge apart. Every control flip-flop has an asynchronous clear, and data
flip-flops that a valid bit qualifies have no reset. Both clocks must run
during a reset.

The packer and the core side of the result FIFO take their clear from
``reset_step`` (``u_result_reset``, output ``result_rst_n``), which passes
the synchronized core reset through two more flip-flops without a clear. Their
reset therefore asserts and releases only just after a ``core_clk`` edge, two
or three edges after the synchronized reset, and every one of their
flip-flops sees it in the same cycle. An asynchronous clear would reach the
write pointer and the packer's grant at different times through the reset
tree, and a write in that cycle could go to a cleared address and overwrite
an entry that the fabric side may still load. The core-up indication of the
fabric side samples ``result_rst_n`` as well, so that it falls with the write
pointer. In test mode ``reset_step`` is bypassed like ``reset_sync``.

4.2 Reset of one domain
-----------------------

The effect of each reset is given below. A record is never split or merged by
either reset, because the FIFO holds whole records and the output stage is
reset only by the fabric reset.

.. table:: Effect of a reset of one domain

   ==================  ==========================================================
   Reset               Effect
   ==================  ==========================================================
   ``core_rst_n``      The stream front, the dispatcher, the readers, the
                       slices and the tiles are cleared at once, and the
                       packer and the write pointer two or three edges later
                       on a clock edge, so every spot in flight is lost and
                       ``spots_dropped`` returns to 0. ``pix_tready`` is low.
                       A record that the packer writes in those edges goes to
                       a free entry, whose pointer reaches the fabric side
                       only after the core-up indication. The fabric side sees
                       the core go down, stops loading entries and returns its
                       read pointer to zero, which discards the records still
                       in the FIFO. A record already in the output stage is
                       sent in full.
   ``fabric_rst_n``    The output stage and the read pointer are cleared and
                       ``res_tvalid`` is low. A record partly sent is cut off.
                       The core side sees the fabric go down, returns its
                       write pointer to zero, which discards the records in
                       the FIFO, and holds the packer. Results wait in the tile
                       slices with their slots occupied and are packed once
                       both sides are out of reset.
   ==================  ==========================================================

A record discarded from the FIFO has already freed its slot. The packer
resumes two or three core edges after the fabric domain leaves reset, and the
output stage resumes loading two or three fabric edges after the core domain
leaves reset. With both resets together, each must meet its own minimum below, and
they may be released in either order.

4.3 Minimum reset length
------------------------

A reset of one domain must last until the other domain has seen it, has
cleared its own pointer, and has flushed the jumped pointer out of its
synchronizer. The steps after ``result_rst_n`` falls are given below, counted
in rising edges of ``fabric_clk``. The first edge may resolve to the old
value, so each count includes one edge for that.

.. table:: Fabric-side steps after a core reset

   =========================================================  ==============
   Step                                                       Latest edge
   =========================================================  ==============
   core-up indication leaves its synchronizer low             3
   read pointer cleared to zero                               4
   write pointer synchronizer holds zero at its output        5
   =========================================================  ==============

Two conditions follow. The core-side read pointer synchronizer leaves reset
with the core, and must then sample the cleared read pointer, which has
settled 6.0 ns after edge 4. The fabric side sees the core up again no
earlier than two fabric edges after the core releases, and by then the write
pointer synchronizer must hold zero. The reset of the FIFO's core side,
``result_rst_n``, stays low at least Tc longer than the pin, so the pin must
stay low for at least 4 Tf + 6.0 ns - Tc, which is 38.5 ns. The fabric reset gives the same
conditions with the clocks exchanged, 4 Tc + 6.0 ns - Tf, which is 26.1 ns.

Because the bound leaves out the difference in insertion delay between the
two clock trees, one cycle of the other clock is added to each, and the sum
is rounded up to whole cycles. The minimum lengths are given below, with each expressed in cycles of both clocks at the
nominal periods. The tiles and the top's own logic need no longer reset,
because every control flip-flop is cleared when the reset asserts.

.. table:: Minimum reset lengths

   ==================  ===========  ===========  =============
   Reset               Low time     Core cycles  Fabric cycles
   ==================  ===========  ===========  =============
   ``core_rst_n``      50 ns        7            5
   ``fabric_rst_n``    37.6 ns      5            4
   both together       50 ns        7            5
   ==================  ===========  ===========  =============

5 Test mode
===========

``test_mode`` = 1 bypasses both reset synchronizers and the tiles' own, so
each reset pin clears its domain directly and is released directly. The reset
indications between the domains still pass through their synchronizers.
``test_mode`` is 1 in mode ``shift`` and 0 in mode ``func``, and the tester
holds both resets high during shift.

6 Scan chains
=============

The top declares nine chains on ``scan_in[8:0]`` and ``scan_out[8:0]``.
Chains 0 to 7 shift on ``core_clk`` and chain 8 on ``fabric_clk``, both at
50 ns with ``scan_en`` and ``test_mode`` at 1. The plan is given below.

.. table:: Scan chains

   ======  ============  ============================================================
   Chain   Clock         Contents, from ``scan_in`` to ``scan_out``
   ======  ============  ============================================================
   2t      core_clk      chain 0 of ``u_tile<t>``, then one eighth of the top's own
                         core flip-flops
   2t+1    core_clk      chain 1 of ``u_tile<t>``, then one eighth of the top's own
                         core flip-flops
   8       fabric_clk    every fabric flip-flop outside the synchronizers
   ======  ============  ============================================================

In the RTL, ``scan_in[2t+1:2t]`` and ``scan_out[2t+1:2t]`` connect to tile t
directly, and ``scan_out[8]`` is tied low. The flow inserts the top's own
segments after the tiles and builds chain 8. The flip-flops of the pointer
synchronizers, the reset indications and the reset synchronizers stay out of
the chains, so that each synchronizer stage keeps its single fanout.

A Yosys synthesis of the top with the tiles as black boxes gave 7,174
flip-flops, of which about 210 are on ``fabric_clk`` and 24 are synchronizer
flip-flops. Each core chain
then carries about 870 top flip-flops after its tile chain.
