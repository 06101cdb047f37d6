Design review
=============

The plan was reviewed before design work by readers who had only the
requirements and the plan. They worked concrete cases through it and reported
faults that they could show. A second reading of the plan against the
requirements followed, on the reset views, the ring framing and the start-up
of the consistency unit. Each fault below was checked and the plan changed as
stated. The last column names the testbench run (``+test=NAME``) or flow run
that covers it.

.. list-table::
   :header-rows: 1
   :widths: 5 10 40 30 15

   * - id
     - severity
     - failing case
     - fix
     - covered by
   * - R1
     - serious
     - The gain-trend sums subtracted the entry ``2**m`` epochs old before
       that many entries existed. The history memories start random, so the
       sums kept an offset of about ``2**m * 2048``, the trend read about
       +2048 and bit 5 never fired. Rewriting ``m`` from 4 to 3 left 16
       entries in a sum divided by 8.
     - A count of logged entries, cleared by reset, clear and every write of
       ``HIST_M`` and saturating at ``2**m``, gates the subtraction. Until it
       is full the mean is over the logged entries, and bits 4 and 5 stay
       off.
     - ``history``; gate-level runs from random starts
   * - R2
     - serious
     - Batches were framed by the epoch timer, whose phase the correlator
       cannot see. A burst of 64 starting 20 cycles before a boundary was
       split over two batches with no error, and its alarm came an epoch
       late.
     - Batches are framed on the channel stream: a batch opens at the first
       estimate after the last close, copies the latest finished epoch
       record, and closes at its 64th estimate or with bit 6 after
       ``BATCH_GAP`` idle cycles.
     - ``batch_boundary``; alarm latency figure of ``workload``
   * - R3
     - serious
     - The ring node saw the core reset through a plain two-flop
       synchronizer, up to 85 ns late, so a frame in that window was
       accepted while the core was in reset. A ring reset could also clear
       the request payload after the core had caught the request.
     - Each domain sees the other's reset through a view that asserts from
       the other reset without waiting for a clock edge of the other domain.
       Payload registers have no reset.
     - ``reset_core``, ``reset_ring``; crossings check
   * - R4
     - serious
     - The consistency clock gate was enabled only while a batch was open. A
       batch closes at its 64th estimate, so that estimate's read, residual,
       join and alarm froze until the next batch, and a 65th estimate met an
       unclocked input register.
     - The gate is enabled while a batch is open, while any stage holds work,
       and while ``ch_valid`` is high. Input register, batch counter and epoch
       timer are never gated.
     - ``long_batch``; alarm latency figure of ``workload``
   * - R5
     - serious
     - The outline was to be sized from synthesized cell area. Scan, hold
       padding and the clock tree add at least 0.1 mm2, so 53% from the
       synthesized area ends at 54.7% or more.
     - The outline is sized at RTL freeze from the standard-cell area of the
       first routed run, with scan, tree and repair in and fill out.
     - layout report of ``make signoff``; run B3 held 1.454 mm2 of cells,
       57.1% of the trial core, which froze a die of 2656 x 1978 um
   * - R6
     - serious
     - The delay 1 and delay 2 channel (80 x 703 um) was to hold stages 1 and
       2 and the first complex multiplier, 83 to 100% full before hold cells
       and routing.
     - Channels hold only launch and capture registers, address counters and
       butterflies, at a placement density of at most 60%. Multipliers and
       twiddle tables sit in the centre at the channel mouths.
     - placement density and global-route overflow of the first placed run
   * - R7
     - minor
     - Slow-corner SRAM input hold is 0.89 to 1.09 ns against a launch
       flop's 0.27 ns, so about 674 pins would need two delay cells each in
       the tight channels.
     - The clock tree clocks every SRAM about 0.9 ns before its channel
       registers, which clears that hold and adds margin to the read paths.
       Write setup at the SRAM (at most 0.41 ns) allows it.
     - hold at slow and fast in sign-off timing; hold-buffer count in the run
       record. Run B3: SRAM lead 1.015 ns, 535 hold buffers after the tree
       and 248 in the ECO stage, hold met at every corner
   * - R8
     - minor
     - A ring read of a bin memory on the read port could meet the power
       unit's write-back to the same word, which the macro leaves undefined.
     - The write-back shares the read cycle of its band, a multiple of three
       cycles after the read, and a ring access takes only cycles that the
       data path leaves free. No two-port macro is read and written at one
       address in one cycle.
     - ``readback``
   * - R9
     - minor
     - With ``rec_ready`` low over two epochs, records were dropped while
       alarms left, and neither named its epoch, so records paired with the
       wrong alarms.
     - The record carries the joined epoch number and the batch's alarm
       vector.
     - ``backpressure``
   * - R10
     - minor
     - Identifier band bits 11 name no band, so the trend lookup read an
       undefined value.
     - Such an estimate is an input error, sets bit 6, and leaves the
       statistics alone.
     - ``bad_input``
   * - R11
     - serious
     - The view of the other domain's reset was a flop cleared
       asynchronously by that reset, and fed the ring node's accept and
       status logic directly. A reset falling just before a ``ring_clk``
       edge reached some of those flops and not others, so the node could
       take an illegal state.
     - The view's synchronizer is followed by two more flops of the receiving
       clock, and only their output is used. The view therefore asserts
       within three cycles, which the interface states for frames in that
       window.
     - ``reset_core``, ``reset_ring``; crossings check
   * - R12
     - serious
     - A frame has no start marker. A frame that began one cycle after a
       ring reset was read two bytes late, and every later frame stayed out
       of step, so a matching address byte could cause a stray write.
     - A frame is eight consecutive bytes with at least one idle cycle
       between frames, and after its reset the node decodes and forwards
       nothing until it has seen ``ring_in_valid`` low.
     - ``reset_ring``
   * - R13
     - serious
     - A core reset during a ring access left the node waiting for a
       response that never came, and a write request still high at the reset
       was performed after it, over the fresh reset values.
     - The node abandons an accepted access when it sees the core reset at
       any time between the status byte and the end of the handshake, and
       accepts frames again only when the core is out of reset and the
       acknowledge is low. The core takes no request for 64 cycles after its
       reset, by when the node has dropped every request raised before it
       saw the reset, and after a ring reset it takes one only once it has
       seen the request low. The testbench's sweep found two ways in which
       the first form of this fix still let a write land after a short core
       reset; both are closed.
     - ``reset_core``
   * - R14
     - serious
     - After a core reset the first batch opened before any epoch boundary
       and joined a record of reset values, with zero wideband excess, so
       bits 3 and 7 could fire, and the estimates seeded the statistics with
       an unmeasured trend.
     - The epoch record has a valid flag, set at the first boundary after
       every band has finished an excess. A batch that joined a record
       without it keeps bits 0 to 5 off and leaves the statistics unchanged.
     - ``reset_core``

Not reached by the review
-------------------------

The review did not reach scan capture between the two clocks, chain lengths,
or floorplans for FFT lengths of 128 and 512. The specification now settles
the FFT fill and first valid frame, the C/N0 conversion at full scale (clamped
at 90 dB-Hz), the history entry's fields, a write of ``EPOCH_LEN`` in
mid-epoch, and ring access to the statistics memory while a batch is running.
These have had no separate review.
