Uberaba-MTI interface
=====================

You see Uberaba-MTI as one block, ``mti_top``, with a sample input on the west edge, a result output on the east edge
and a register port on the south edge. This document specifies what you see at its ports and registers, and what the
lane tile ``mti_lane`` sees at its own pins, fully enough to verify from.

Top ports
---------

===================  =====  ======  ===========  ==================================================
Port                 Dir    Width   Clock        Description
===================  =====  ======  ===========  ==================================================
``core_clk``         in     1                    core clock, 1.0 GHz (west)
``core_rst_n``       in     1       async        core reset, active low (west)
``in_valid``         in     1       core_clk     sample valid
``in_ready``         out    1       core_clk     sample ready
``in_i``             in     16      core_clk     sample I, Q1.15
``in_q``             in     16      core_clk     sample Q, Q1.15
``in_bin``           in     11      core_clk     bin index
``out_valid``        out    1       core_clk     result valid (east)
``out_ready``        in     1       core_clk     result ready
``out_i``            out    16      core_clk     residual I, Q1.15
``out_q``            out    16      core_clk     residual Q, Q1.15
``out_power``        out    16      core_clk     residual power, 16-bit floating point
``cfg_clk``          in     1                    register clock, 200 MHz (south)
``cfg_rst_n``        in     1       async        register reset, active low
``reg_req``          in     1       cfg_clk      register request
``reg_we``           in     1       cfg_clk      write (1) or read (0)
``reg_addr``         in     16      cfg_clk      byte address
``reg_wdata``        in     32      cfg_clk      write data
``reg_ack``          out    1       cfg_clk      acknowledge
``reg_rdata``        out    32      cfg_clk      read data
``test_mode``        in     1       static       0 in functional mode
``scan_en``          in     1       static       scan shift enable
``scan_in``          in     N       see below    scan chain inputs
``scan_out``         out    N       see below    scan chain outputs
===================  =====  ======  ===========  ==================================================

The scan buses carry one bit per chain, ``N`` = 4 x ``LANES`` + 3 = 51. Bit ``4n + c`` is chain ``c`` of tile
``u_lane_n``, the next two bits are the top's ``core_clk`` chains and the last bit is its ``cfg_clk`` chain, which
shifts on ``cfg_clk``. In functional mode ``test_mode`` and ``scan_en`` are 0, and ``scan_in`` is ignored.

Sample input
------------

A sample is transferred in a cycle in which ``in_valid`` and ``in_ready`` are both high. ``in_valid``, ``in_i``,
``in_q`` and ``in_bin`` must not change while ``in_valid`` is high and ``in_ready`` is low. ``in_ready`` does not depend
on ``in_valid`` in the same cycle.

The range FFT must deliver each symbol's bins in ascending order, starting from bin 0. Bin ``b`` belongs to lane
``b mod LANES`` and to that lane's word ``b div LANES``. At the full rate a sample can be accepted every cycle into the
input queue and one every 64 / ``LANES`` cycles on average, so a symbol of 128 x ``LANES`` bins takes 8,192 cycles.
Symbols follow each other with no gap. With 12 lanes the indices 1,536 to 2,047 are out of range.

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - Case
     - Outcome
   * - Index 128 x ``LANES`` or more
     - Accepted. It goes to no lane and yields a zero result (I, Q and power 0) in its place in the order. The sticky
       range error is set and ``RANGE_COUNT`` counts it.
   * - Index neither 0 nor the previous index plus one
     - Accepted and processed as usual. The sticky order error is set and ``ORDER_COUNT`` counts it. Every accepted
       index, including an out-of-range one, is checked and becomes the previous index. A clear leaves the previous
       index alone. After a core reset the previous index is taken as none, so only 0 is in order.
   * - A bin repeated within one lane's interlock window
     - Processed in order. The second update of the word waits in its lane until the first has written its factor word
       back (the address interlock), so results are the same as with a long symbol, only slower.

Result output
-------------

A result is transferred in a cycle in which ``out_valid`` and ``out_ready`` are both high, and stays on ``out_i``,
``out_q`` and ``out_power`` until it is. ``out_valid`` does not depend on ``out_ready`` in the same cycle. The output
carries exactly one result for every accepted sample, in the order of acceptance.

A result is the residual and the residual power of its bin as defined in ``plan.rst``. During the warm-up of a bin (its
first three samples after a clear or reset) and for an out-of-range index both are 0. A bin accepted while
``CTRL.ENABLE`` is 0 passes through with its input sample as the residual and a power of 0.

With the source always valid and the sink always ready, successive full symbols start 8,192 cycles apart (limit 8,200)
and the last result of a symbol leaves at most 8,920 cycles after its first sample was accepted. After a stall, the
results waiting at the east edge, up to four, leave in consecutive cycles while ``out_ready`` stays high. While
``out_ready`` stays high, every result leaves within 4,000 cycles of the acceptance of its sample.

Register port
-------------

The port is a four-phase request and acknowledge on ``cfg_clk``. The master raises ``reg_req`` with ``reg_we``,
``reg_addr`` and ``reg_wdata`` and holds them until it sees ``reg_ack`` high. ``reg_ack`` rises in the cycle after the
block sees ``reg_req`` high, and stays high until the cycle after ``reg_req`` falls. ``reg_rdata`` is valid while
``reg_ack`` is high for a read, and is 0 otherwise, also for a write. A write takes effect in the cycle in which
``reg_ack`` rises. A new request may start once ``reg_ack`` is low. A request held high through a cfg reset is answered
after the release like a first access. The port always answers: no register waits for the core, including while the core
is held in reset.

Addresses are byte addresses of 32-bit registers. Only the listed addresses are in the map. Any other address,
including an unaligned one, reads 0 and ignores writes, and is acknowledged as usual. A write to a read-only register is
ignored. Note that a write of ``CTRL`` = 0x2 clears ``ENABLE``, so write 0x3 to clear while processing stays enabled.

==========  ================  ======  ===========  ===============================================================
Address     Name              Access  Reset        Fields
==========  ================  ======  ===========  ===============================================================
0x0000      ``CTRL``          rw      0x00000001   bit 0 ``ENABLE``, bit 1 ``CLEAR`` (write 1 to start a clear,
                                                   reads 0)
0x0004      ``FORGET``        rw      0x00000002   bits 1:0 ``K_SEL``, with k = 4 + ``K_SEL``
0x0008      ``STATUS``        ro      0x00000000   bit 0 ``CORE_RESET``, bit 1 ``CLEAR_BUSY``, bit 2
                                                   ``ORDER_ERROR``, bit 3 ``RANGE_ERROR``, bit 4 ``SATURATED``,
                                                   bit 5 ``MIRROR_VALID``
0x000C      ``BINS_IN``       ro      0            samples accepted
0x0010      ``BINS_OUT``      ro      0            results delivered
0x0014      ``SAT_COUNT``     ro      0            bins that saturated
0x0018      ``RANGE_COUNT``   ro      0            out-of-range indices
0x001C      ``ORDER_COUNT``   ro      0            out-of-order indices
0x0020      ``LANE_COUNT``    ro      ``LANES``    number of lanes
==========  ================  ======  ===========  ===============================================================

The counters are 32 bits wide and wrap. ``ORDER_ERROR``, ``RANGE_ERROR``, ``SATURATED`` and the counters live in the
core domain and are read through mirrors in the cfg domain. The mirrors are refreshed continuously, every 6 to 10
``cfg_clk`` cycles, from the end of the sweep that follows a core reset. A read shows every core event that happened 16
``cfg_clk`` cycles or more before its ``reg_ack`` rose, counting only cycles outside cfg reset. So the sticky errors
that a clear removes can still read 1 for up to 14 ``cfg_clk`` cycles after ``CLEAR_BUSY`` has fallen, and after a core
reset the mirrored fields keep their old values until at most 256 ``core_clk`` and 16 ``cfg_clk`` cycles after
``CORE_RESET`` has fallen. ``MIRROR_VALID`` is 0 after a cfg reset until the first refresh has arrived, at most 20
``cfg_clk`` cycles after the later of the release and the end of the core's sweep and at most 100 after the release of
both resets, and the mirrored fields read 0 until then. ``CORE_RESET`` is 1 while the core is in reset, from a
synchronizer on the core's reset rather than from a mirror. ``CLEAR_BUSY`` is held in the cfg domain.

``ORDER_ERROR``, ``RANGE_ERROR`` and ``SATURATED`` are the sticky errors. ``SATURATED`` is set by every bin that
``SAT_COUNT`` counts. The sticky errors and the counters are cleared by a core reset. The sticky errors are also cleared
by a clear.

Configuration
   ``CTRL.ENABLE`` and ``FORGET.K_SEL`` reach the core within 20 ``cfg_clk`` cycles of the write's acknowledge. Every
   bin is processed entirely with the values that its lane had when it accepted the bin, so a write never splits one
   update. The values are taken when the lane accepts the bin, not at the input, so a bin accepted at the input a
   few cycles before the values reach the core can already use them.

Clear
   A write of 1 to ``CTRL.CLEAR`` raises the clear request, so ``CLEAR_BUSY`` reads 1 from the cycle after the write's
   acknowledge. The core raises its done level when it accepts the request and the register side then lowers the
   request. The core stops input, waits until every accepted sample has left as a result and no memory request has been
   seen for 32 cycles, zeroes every factor and history word in 256 cycles, and lowers its done level once the sweep has
   ended and the request is low. A clear has started once its done level has risen. ``CLEAR_BUSY`` is 1 while either the
   request or the done level is high. A clear written while ``CLEAR_BUSY`` is 1 is ignored. While a clear waits for
   results to leave, it waits for ``out_ready``. ``in_ready`` rises again at most 310 cycles after the last result has
   left, or after it fell if nothing was outstanding. A clear written while the core is in reset or in its sweep runs
   after the sweep.

Reset
-----

=========================  ===========================================================================================
Case                       Outcome
=========================  ===========================================================================================
``core_rst_n`` low         ``in_ready`` and ``out_valid`` fall in the cycle in which the reset is asserted. Bins in
                           flight are dropped. After the release the core sweeps every SRAM to zero (256 cycles), and
                           ``in_ready`` rises after that. The counters and sticky errors return to 0. The register
                           port goes on answering, ``STATUS.CORE_RESET`` reads 1 and the mirrors keep their last
                           values. Configuration reaches the core again by the handshake after the release.
``cfg_rst_n`` low          ``reg_ack`` falls in the cycle in which the reset is asserted. The registers return to their
                           reset values, which then reach the core by the handshake while processing goes on. A clear
                           that had started runs to its end. A clear that had not started may run or be dropped.
                           ``MIRROR_VALID`` reads 0 until the next refresh.
Both low together          Both of the above. After both releases the block is as after power-up.
=========================  ===========================================================================================

No port accepts a transfer while the logic behind it is in reset: ``in_ready`` and ``out_valid`` are low during a core
reset, and ``reg_ack`` is low during a cfg reset.

Minimum reset lengths
   ``core_rst_n`` must be low for at least 16 ``core_clk`` cycles while ``core_clk`` runs, which is long enough for
   every lane's own synchronizer and pipeline and for ``STATUS.CORE_RESET`` to be seen in the cfg domain (3 ``cfg_clk``
   cycles). ``cfg_rst_n`` must be low for at least 4 ``cfg_clk`` cycles while ``cfg_clk`` runs. Either clock may stop
   while its own reset is held, once the minimum length has passed, and the other domain goes on working. The first
   access after a reset may start in the first cycle after its release. Because ``reg_ack`` is gated by the two-stage
   reset synchronizer, ``reg_ack`` then rises at most 3 ``cfg_clk`` cycles after ``reg_req``, and ``in_valid`` waits for
   ``in_ready``.

Test mode
   With ``test_mode`` = 1 the top's three reset synchronizers are bypassed, so that a scan tester controls the reset of
   the top's logic directly from ``core_rst_n`` and ``cfg_rst_n``. The logic enters reset as in functional mode and
   leaves it two cycles of its clock sooner. ``in_ready`` and ``out_valid`` are low while ``core_rst_n`` is low, and
   ``reg_ack`` while ``cfg_rst_n`` is low, because the pins themselves gate them. The first access after the release of
   ``cfg_rst_n`` is acknowledged in the cycle after ``reg_req``, like any other access. ``STATUS.CORE_RESET`` follows
   the core reset synchronizer in test mode too, so it falls two ``core_clk`` cycles after the top's logic leaves reset.
   The minimum reset lengths are those of functional mode. With ``scan_en`` = 0 the block otherwise works as in
   functional mode. The figures of the clock crossings in ``cfg_clk`` cycles hold at the functional clocks. Change
   ``test_mode`` only while both resets are asserted.

   Each tile bypasses its own reset synchronizer in the same way, from the top's ``test_mode``. The two flops of each
   tile's synchronizer are not on the scan chains, because the ASAP7 kit has no scan flop with an asynchronous reset,
   and in test mode nothing reads them. After ``core_rst_n`` rises, counted in rising edges of ``core_clk``, you see
   the following.

   ==============================================  =====================  ===============
   Event                                           Test mode              Functional mode
   ==============================================  =====================  ===============
   each tile leaves reset                          with ``core_rst_n``    edge 2
   ``bin_ready`` rises at each tile                edge 2                 edge 4
   ``in_ready`` rises, after the 256-cycle sweep   edge 265               edge 267
   ==============================================  =====================  ===============

   The selected reset opens the tile's gates on ``bin_ready``, ``res_valid``, ``fac_req``, ``his_req`` and ``sts_sat``.
   The last four stay low until the tile has taken a sample, and the top sends none before ``in_ready`` rises. In test
   mode every tile leaves reset in the cycle in which ``core_rst_n`` rises, so the ports behave identically cycle by
   cycle whatever the phase of the release within the cycle, and two edges sooner than in functional mode. In
   functional mode a release of ``core_rst_n`` within the recovery or removal window of a synchronizer's first stage
   may be taken at the nearer edge or the next one, so a tile leaves reset and raises ``bin_ready`` one edge sooner or
   later, and the tiles can leave reset in different cycles. Every tile is still out of reset at least 260 cycles
   before ``in_ready`` rises, and the results, their order, the throughput and the edge at which ``in_ready`` rises
   are unchanged. A tile starts each bin at the start of a 64-cycle frame that is counted from its own release,
   however, so the cycles in which ``in_ready`` and ``out_valid`` are low under traffic can move. If you compare the
   ports cycle by cycle after a functional reset, release ``core_rst_n`` away from the rising edges of ``core_clk``.
   The top's own core synchronizer behaves in the same way, and ``in_ready`` then rises at edge 266 or 268.

Lane tile pins
--------------

Every tile port is registered inside the tile next to its pin. In functional mode ``core_rst_n`` reaches only the
tile's own two-stage reset synchronizer. With ``test_mode`` = 1 the synchronizer is bypassed and ``core_rst_n`` resets
the tile directly, as at the top. The selected reset gates ``bin_ready``, ``res_valid``, ``fac_req``, ``his_req`` and
``sts_sat``, so they fall in the cycle in which ``core_rst_n`` is asserted.

=================  =====  ======  ==============================================================================
Pin                Dir    Width   Description
=================  =====  ======  ==============================================================================
``core_clk``       in     1       core clock (east edge, middle)
``core_rst_n``     in     1       core reset, active low, asynchronous
``bin_valid``      in     1       one-cycle strobe: a sample for this lane
``bin_ready``      out    1       the input buffer has room for a sample
``bin_i``          in     16      sample I
``bin_q``          in     16      sample Q
``bin_addr``       in     7       word of the bin in this lane
``res_valid``      out    1       the result queue holds a result, shown on ``res_*``
``res_ready``      in     1       one-cycle strobe: the shown result was taken
``res_i``          out    16      residual I
``res_q``          out    16      residual Q
``res_power``      out    16      residual power
``fac_req``        out    1       one-cycle strobe: a factor SRAM request
``fac_gnt``        in     1       one-cycle strobe: the request is granted
``fac_we``         out    1       write (1) or read (0)
``fac_addr``       out    7       word
``fac_wdata``      out    256     factor word to write
``fac_rdata``      in     256     factor word read, in the cycle after ``fac_gnt``
``his_req``        out    1       one-cycle strobe: a history SRAM request
``his_gnt``        in     1       one-cycle strobe: the request is granted
``his_we``         out    1       write (1) or read (0)
``his_addr``       out    7       word
``his_wdata``      out    113     history word to write
``his_rdata``      in     113     history word read, in the cycle after ``his_gnt``
``ctl_k``          in     2       ``K_SEL`` (k = 4 + ``ctl_k``)
``ctl_enable``     in     1       ``CTRL.ENABLE``
``sts_sat``        out    1       one-cycle strobe: a bin saturated
``scan_en``        in     1       scan shift enable
``test_mode``      in     1       test mode: the tile's reset bypasses its synchronizer
``scan_in``        in     4       scan chain inputs
``scan_out``       out    4       scan chain outputs
=================  =====  ======  ==============================================================================

Because both sides register the pins, the sample and result interfaces are flow-controlled pushes with a hold-off, not
same-cycle valid/ready handshakes.

Sample pins
   The lane takes a sample in every cycle in which ``bin_valid`` is high at its pin. The input buffer has 2 entries.
   ``bin_ready`` at the pin, two cycles after a cycle with ``bin_valid`` high, already counts that sample. The top sends
   only when the ``bin_ready`` that it sees was sampled after that, which it ensures by waiting 8 cycles after each send
   to the lane.

Result pins
   ``res_valid`` is high while the result queue is not empty, with the head result on ``res_i``, ``res_q`` and
   ``res_power``. A ``res_ready`` strobe pops the head. Two cycles after the strobe the pins show the new head. The top
   pops a lane again only 8 cycles after its previous pop of that lane.

Memory pins
   The lane raises ``fac_req`` (or ``his_req``) for one cycle and holds ``fac_we``, ``fac_addr`` and ``fac_wdata`` until
   it has seen ``fac_gnt``. It has at most one request per SRAM outstanding. ``fac_gnt`` is high in one of the cycles 1
   to 4 after ``fac_req``, and ``fac_we``, ``fac_addr`` and ``fac_wdata`` are held through the ``fac_gnt`` cycle. The
   pair access drives the SRAM from the lane's pins in the cycle of ``fac_gnt``, so read data is at the lane's
   ``fac_rdata`` pin in the next cycle. Requests of the two lanes of a pair are served in the order of arrival, and in the same cycle lane
   ``2p`` goes first. The order of two requests to the same word from different lanes is free, because the words of
   the two lanes never overlap.

Clear sweep against traffic
   The sweep starts only when no bin is in flight in any lane and stops the dispatch until it ends, so no lane request
   meets it. A lane requests a bin's factor and history writes no later than the cycle in which its result appears on
   ``res_valid``, and the top also waits for 32 cycles without a memory request. The pair access grants no lane request during the sweep.

Control pins
   ``ctl_k`` and ``ctl_enable`` are sampled with each accepted sample. ``sts_sat`` is a one-cycle strobe for each bin
   that saturated, high in the cycle in which the bin's result enters the result queue.

Lane reset
   A core reset drops every bin in the lane. The lane requests nothing until its frame restarts after the release,
   and ``bin_ready`` rises at the second edge after the selected reset rises, the fourth after ``core_rst_n`` rises
   in functional mode and the second in test mode. Until then ``bin_ready``, ``res_valid``, ``fac_req``, ``his_req`` and ``sts_sat`` are low. A release that
   the synchronizer's first stage takes one edge late delays all of this, and the lane's frame, by one cycle, and
   changes nothing else at the lane's pins.
