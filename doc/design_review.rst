Design review
=============

The plan was reviewed before design work by readers who had only the
requirements and the plan. They worked concrete cases through it and reported
faults that they could show. A second reading of the plan against the
requirements followed, on the reset views, the ring framing and the start-up
of the consistency unit. Each fault below was checked and the plan changed as
stated. The last column names what covers the fix as built: a run of the
testbench (``+test=NAME``), a unit test, a sign-off check, an item of the
layout check or a run record (runs B1 to B3, P5, P7), and says where the fix
rests on reasoning alone.

.. list-table::
   :header-rows: 1
   :widths: 4 8 30 28 30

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
     - ``history``: the trend from reset at ``HIST_M`` = 4 and across
       writes of ``HIST_M`` to 3, bit 5 of every batch against the bench's
       model and bit 4 against the count being full. Sign-off's gatesim
       check runs it on the synthesized and final netlists from random
       memory contents (run B3). The epoch unit test compares every record
       with its model across writes of ``HIST_M``.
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
     - ``batch_boundary``: bursts of 64 from 44 cycles before to 30 after
       a boundary each make one batch of 64 without bit 6, joining the old
       record before the record delay and the new one after it.
       ``long_batch`` checks the close by the gap. Alarm latency figure of
       ``workload`` (71 cycles).
   * - R3
     - serious
     - The ring node saw the core reset through a plain two-flop
       synchronizer, up to 85 ns late, so a frame in that window was
       accepted while the core was in reset. A ring reset could also clear
       the request payload after the core had caught the request.
     - Each domain sees the other's reset through a view that asserts from
       the other reset without waiting for a clock edge of the other domain.
       Payload registers have no reset.
     - ``reset_core``: at every ring cycle of a write and a read frame the
       status shows the core reset from three ring cycles after ``rst_n``
       falls. ``reset_ring`` and the ring unit test: a write that the core
       took before a ring reset completes. Sign-off's crossings check (run
       B3) confirms that each raw reset reaches only the first two stages
       of its synchronizer and of the other domain's view.
   * - R4
     - serious
     - The consistency clock gate was enabled only while a batch was open. A
       batch closes at its 64th estimate, so that estimate's read, residual,
       join and alarm froze until the next batch, and a 65th estimate met an
       unclocked input register.
     - The gate is enabled while a batch is open, while any stage holds work,
       and while ``ch_valid`` is high. Input register, batch counter and epoch
       timer are never gated.
     - ``long_batch``: 65 estimates back to back at five values of
       ``BATCH_GAP``, the first 64 alarming in cycle 71 and the 65th
       opening a batch of its own. The consistency unit test fails if the
       pipeline clock stops while a batch is active, or runs 12 cycles
       after the unit went idle. That the input register, batch counter and
       epoch timer are never gated rests on the RTL alone.
   * - R5
     - serious
     - The outline was to be sized from synthesized cell area. Scan, hold
       padding and the clock tree add at least 0.1 mm2, so 53% from the
       synthesized area ends at 54.7% or more.
     - The outline is sized at RTL freeze from the standard-cell area of the
       first routed run, with scan, tree and repair in and fill out.
     - Run B3: 1.454 mm2 of standard cells with scan, tree, repair and
       diodes in and fill out, 57.1% of the trial core, from which the
       outline was frozen at 2656 x 1978 um. Sign-off's goals check holds
       the die at that size, and both goals stand as pending. Not yet
       measured: the 53% on the frozen core is computed ((1.454 + 1.280) /
       5.161 mm2), since no routed run on that outline is recorded.
   * - R6
     - serious
     - The delay 1 and delay 2 channel (80 x 703 um) was to hold stages 1 and
       2 and the first complex multiplier, 83 to 100% full before hold cells
       and routing.
     - Channels hold only launch and capture registers, address counters and
       butterflies, at a placement density of at most 60%. Multipliers and
       twiddle tables sit in the centre at the channel mouths.
     - Layout check item ``channels`` (every macro channel at most 60%
       dense, no cell between macro backs): densest channel 24.6% on run
       P5, item passed on run P7. Global-route overflow 0 on runs B1, B2
       and B3 once the route hook set the layer adjustment of Metal3 to 0.3
       and of Metal5 to 0, after 95 overflowing gcells between the history
       macros before.
   * - R7
     - minor
     - Slow-corner SRAM input hold is 0.89 to 1.09 ns against a launch
       flop's 0.27 ns, so about 674 pins would need two delay cells each in
       the tight channels.
     - The clock tree clocks every SRAM about 0.9 ns before its channel
       registers, which clears that hold and adds margin to the read paths.
       Write setup at the SRAM (at most 0.41 ns) allows it.
     - Sign-off's slack check: hold met at slow, typical and fast in both
       modes on run B3 (worst +0.045 ns). The post-tree hook stops the flow
       if the lead leaves 0.85 to 1.05 ns, and run B3 read 1.015 ns. Run P5,
       with ideal clocks, had 280 SRAM input pins short of hold by up to
       0.67 ns. Not shown: that the lead clears the SRAM hold without delay
       cells. Run B3 also holds 818 hold cells and 631 SRAM-input buffers,
       and no run record says which of them serve SRAM pins.
   * - R8
     - minor
     - A ring read of a bin memory on the read port could meet the power
       unit's write-back to the same word, which the macro leaves undefined.
     - The write-back shares the read cycle of its band, a multiple of three
       cycles after the read, and a ring access takes only cycles that the
       data path leaves free. No two-port macro is read and written at one
       address in one cycle.
     - The power unit test fails if a bin memory is read and written at
       one address in one cycle, or if a ring read shares a cycle with a
       write, with ring reads throughout its stimulus. The consistency unit
       test does the same for the statistics memory. ``readback`` checks
       bins read over the ring during two passes of the model words against
       the model, but does not aim a read at a word being written back.
   * - R9
     - minor
     - With ``rec_ready`` low over two epochs, records were dropped while
       alarms left, and neither named its epoch, so records paired with the
       wrong alarms.
     - The record carries the joined epoch number and the batch's alarm
       vector.
     - ``backpressure``: records dropped and alarms merged with either
       ready input held low, with both, and with both at random. Records
       must come in epoch order, each record's alarm field must lie within
       the alarm taken for it, and the drop and merge counters must match.
   * - R10
     - minor
     - Identifier band bits 11 name no band, so the trend lookup read an
       undefined value.
     - Such an estimate is an input error, sets bit 6, and leaves the
       statistics alone.
     - ``bad_input``: identifiers 0xC0, 0xC5 and 0xFF set bit 6 and the
       record's input error bit, count toward the 64, and leave every
       statistics word unchanged, their own included.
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
     - ``reset_core`` checks the three-cycle bound at every ring cycle of a
       frame, and ``reset_ring`` that no frame cut by a ring reset reaches
       the core. The race itself cannot show in the project's simulations,
       which have no cell delays, so the fix is covered by reasoning only:
       the crossings check (run B3) confirms that each raw reset reaches
       only the first two stages of the view, and the RTL uses only the
       fourth.
   * - R12
     - serious
     - A frame has no start marker. A frame that began one cycle after a
       ring reset was read two bytes late, and every later frame stayed out
       of step, so a matching address byte could cause a stray write.
     - A frame is eight consecutive bytes with at least one idle cycle
       between frames, and after its reset the node decodes and forwards
       nothing until it has seen ``ring_in_valid`` low.
     - ``reset_ring``: a release inside a run, in the cycle before a
       frame and one idle cycle before a frame forwards and decodes nothing
       of that run or frame, and a frame five idle cycles after a release
       is decoded. The ring unit test cuts a frame by a ring reset at byte
       3 and checks that no frame is decoded from the rest of the run.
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
     - ``reset_core``: resets of 2 and of 100 cycles falling at every ring
       cycle of a write frame and of a read frame with their handshakes. No
       write lands after the reset (read again 30 ring cycles later), an
       accepted access that the reset cut shows the abandoned bit, and the
       node takes frames again within eight ring cycles of the release. The
       ring unit test covers an outstanding read and write and a reset that
       ends before the node has dropped its request.
   * - R14
     - serious
     - After a core reset the first batch opened before any epoch boundary
       and joined a record of reset values, with zero wideband excess, so
       bits 3 and 7 could fire, and the estimates seeded the statistics with
       an unmeasured trend.
     - The epoch record has a valid flag, set at the first boundary after
       every band has finished an excess. A batch that joined a record
       without it keeps bits 0 to 5 off and leaves the statistics unchanged.
     - ``reset_core``: the first batch after a reset, with boundaries
       passed but no frame finished, joins an invalid record, has bits 0 to
       5 off and leaves the statistics of eight identifiers unchanged. The
       first valid record is checked against the history entries with the
       words starting at each of 32 phases of the epoch.

Clock tree plan
---------------

The clock tree plan of release 1.2 (specification, section Clock tree, with
the sections Clocking and Clock gates) was read in the same way by a reader
who had only the requirements and the plan, and who checked its figures
against the Liberty. The reader confirmed the levels' transitions, delays
and input loads, the fanout limit, the buffers' internal power and the
SRAM lead's arithmetic, and reported the faults below.

.. list-table::
   :header-rows: 1
   :widths: 4 8 30 28 30

   * - id
     - severity
     - failing case
     - fix
     - covered by
   * - R15
     - serious
     - The SRAM lead band (0.85 to 1.05 ns, mean flip-flop arrival against
       the middle of the SRAM pins) does not give the hold that it is
       derived from. The latest SRAM pin (1.838 ns on run B3, 0.1 ns after
       the middle), a launch register earlier than the mean and the 5%
       derate on both branches give -0.20 ns at B3's lead and -0.35 ns at
       the band's floor. A lead that met hold at every pin alone would be
       about 1.22 ns.
     - No change to the band. The plan now says that the lead covers the
       bulk of the SRAM input hold and that the hold repair after the tree
       covers the tail, which the write side's setup margin allows. Hold at
       every SRAM pin is left to sign-off's slack check.
     - Run B8: sign-off's slack check passed at every corner in both modes,
       with the worst SRAM-pin hold at +0.112 ns at slow and +0.055 ns at
       fast (R2: +0.056 ns at slow on ``u_delay3``'s data pins) after the
       hold repair. No run measured the SRAM pins' hold before repair.
   * - R16
     - serious
     - ``sg13g2_slgcp_1`` has drive strength 1, and its output reaches
       150 ps at the slow corner at 21 fF. A gate that drove a leaf load of
       8 clock pins and 70 um of wire (36 fF) would reach 240 ps at slow and
       155 ps at typical. The plan gave no load at a gate's output.
     - The tree builder roots a subtree at each gate's output, so a gate
       drives the inputs of that subtree's first buffers. The plan now
       states the gates' loads as built.
     - Run B8 (runs/tree_b8.rst): each gate drives 17 fF of pins and
       1.4 fF of wire on average, and sign-off's clock-pin slew check held
       every gated flip-flop under 150 ps at typical. The gates' own output
       transition at slow was not read.
   * - R17
     - moderate
     - The plan judged the levels at typical only, while the requirements
       build the tree to the limit at slow: ``sg13g2_buf_4`` reaches 150 ps
       at 83 fF at slow against about 137 fF at typical.
     - The levels table gives each buffer's load at 150 ps at slow (340,
       171 and 83 fF), and every level keeps at least twice its load in
       hand.
     - Run B8 (runs/tree_b8.rst): the ``clk`` leaves stay under 118 ps
       at slow, but 22 nets of ``sg13g2_buf_8`` gave their pins more than
       150 ps at slow on placement estimates, and 7 ``ring_clk`` pins read
       205 ps at typical after routing, so sign-off's clocks check failed.
       The post-tree hook now sizes each tree buffer by the slew at its
       pins (commit 2603e01, 41 buffers on B8's placement), but on B8's
       tree that left the five ``ring_clk`` nets at 0.28 to 0.34 ns at
       slow, since their flip-flops lay 810 to 925 um from the driver and
       the wire set the slew. The hook then feeds flip-flops more than
       150 um from a driver whose pins exceed 150 ps at slow through a
       chain of buffers (commit 08f83fb). Run R3 (runs/back_r3.rst): 12
       chain buffers and 36 resized buffers, the worst clock pin at 90 ps
       at typical and 151 ps at slow, and sign-off's clocks check passed.
   * - R18
     - moderate
     - Insertion delay was not derived. Twenty-four levels of the table's
       delays give at least 2.97 ns at slow, the plan's 0.2 ns of growth had
       no derivation (the Liberty chain gives 0.17 to 0.62 ns), and the plan
       quoted both 2.42 ns (sign-off's mean on the extracted layout) and
       2.755 ns (the post-tree hook's mean on placement estimates) for run
       B3 without saying which the port budgets use.
     - The plan gives the measured growth (trial K3: 3.185 to 3.370 ns at
       slow on placement estimates) and names the mean that the port
       budgets follow (sign-off's clock arrival on the extracted layout).
       The integration notes give the built tree's insertion at each corner.
     - Trial K3 (runs/tree_k.rst) and run B8: sign-off's mean clock
       arrival rose from R2's 2.712 / 1.732 / 1.202 ns to 3.021 / 1.886 /
       1.272 ns at slow, typical and fast, and the port skew fell from 0.29
       to 0.25 ns. The integration notes (section Clocks, resets and
       budgets) give B8's arrivals.
   * - R19
     - moderate
     - The pipeline gate's enable takes ``ch_valid`` through logic. Its
       setup budget falls with every ns the register tree grows while the
       gate stays early in the tree: 0.523 ns on run B3 would fall to about
       0.32 ns with 0.2 ns more insertion and to about zero with 0.6 ns.
     - None in the RTL. The path is timed by sign-off like every other,
       and its slack on the new tree is read from the routed run.
     - Run B8: the pipeline gate's enable from ``ch_valid`` keeps
       +0.664 ns of setup at slow (R2: +0.606 ns), the least of the
       seven gates' enables.
   * - R20
     - moderate
     - Integration data was missing: insertion at the port registers at
       typical and fast, the ``ring_clk`` tree, and every fast-corner
       figure, although hold is signed off at fast.
     - The integration notes give a table of clock arrivals at the
       registers for both clocks at slow and typical from the routed run,
       and sign-off's clocks figures.
     - The integration notes (section Clocks, resets and budgets): run
       B8's minimum, mean and maximum arrivals of both clocks at slow and
       typical and sign-off's means at fast. Arrivals at the port registers
       alone are not tabulated.
   * - R21
     - minor
     - The power estimate mixed two activity factors (0.82 and 0.86),
       assumed 8 sinks a leaf where run R2 had 5.6, counted 100 um of wire
       an inner net where R2 had about 200 um, and left the dummy loads'
       input load out.
     - The estimate now uses R2's measured sinks a leaf, inner wire and
       activities (0.86 of the cells run, toggling at 0.82 of a free clock
       on the leaves and 0.78 on the inner levels), and the dummy loads
       are gone from the tree.
     - Run B8 (runs/tree_b8.rst): 27.26 mW in the clock network,
       against 28.5 mW from the plan and 27.7 mW in trial K3, with 5.3
       sinks a leaf and 27 fF a leaf.

Outline of release 1.3
----------------------

The outline of release 1.3 (specification, section Floorplan) was read by
one reviewer who had only the requirements and that section, its power
grid and peak load subsections included. Each fault below was checked and
the plan changed as stated. Run P12 is the first placement and global
route on the outline, K5 the tree and global route of release 1.3's hooks
on P12's placement (runs/outline_p12.rst), and R5 the first make signoff
on it (runs/back_r5.rst); release 1.3's run R6 (runs/back_r6.rst) has R5's
layout with hold buffers added in the ECO stage.

.. list-table::
   :header-rows: 1
   :widths: 4 8 30 28 30

   * - id
     - severity
     - failing case
     - fix
     - covered by
   * - R22
     - serious
     - The plan reopened the outline after RTL freeze without saying what
       the chip level sees. A chip floorplan built for 2656 x 1978 um would
       leave a 70 um gap at the north abutment or lift every supply pin
       70 um off its rail.
     - The integration notes give the new outline and which pins moved:
       the north and supply pins keep their x positions, the north pins
       stand on the new edge, and the west pins lie 68.04 um lower in die
       coordinates. A chip floorplan of an earlier release must take the
       new abstract.
     - Run P12: die, rows and every pin read back from the placed database
       into the integration notes. The hand-off's abstract, which is read
       back pin by pin against the layout, has not yet been built on the
       new outline.
   * - R23
     - moderate
     - The grid's figures were still those of the 2636 x 1958 um core
       (straps of 1950 um). The shorter straps gain about 0.3 mV, less than
       the 1.9 mV by which the estimate missed R3's ``VDD`` drop.
     - Section Peak load gives the estimate at the new height beside the
       drop measured at the new peak.
     - Run R5: 11.6 mV on ``VDD`` and 12.5 mV on ``VSS`` at the sustained
       load (estimate 10.6 and 12.4 mV), 14.5 and 15.6 mV at 1.25 times
       it, the worst ``VSS`` point in the north band.
   * - R24
     - moderate
     - Current density was shown at 1.25 times run B3's whole-run power,
       not at 1.25 times the peak. The Metal1 rail that set B3's 0.42 of
       the limit was estimated at 0.03.
     - The IR report reads every strap, rail and cut at 1.25 times the
       sustained load, and the release record gives the worst of each.
     - Run R5, the project's IR report at 1.25 times the sustained load:
       worst 0.35 of the limit on a ``VSS`` Metal1 rail, and no strap or
       cut above Metal1 over 0.15.
   * - R25
     - moderate
     - The band of 53% to 54% had no stated reason and no stated divisor.
       The plan said it holds 1.8% of cell area either way, but on the core
       it chose the margin is 2.0% below and 1.6% above. A run with 2% less
       cell area than R3 would read 52.9%.
     - The core is the rows' box, as sign-off and the layout report divide
       by, the band is the release's own, and its margins are stated for
       the core chosen. Sign-off's goals hold utilization to 53% to 54%.
     - Run R5: sign-off's ``utilisation_pct`` 53.36% and the layout
       report's 53.4%, with 88,085 cells in 1.373 mm2, 0.6% less cell
       area than R3.
   * - R26
     - minor
     - The plan gave the margins as 10 um all round, but the rows snap to
       the site grid, so the north margin and the reference of the west pins
       were unclear by about 2 um.
     - The plan gives the rows' box and the four margins, and says the north
       pins stand on the die edge and the west pins and macros are placed
       from the top of the rows.
     - Run P12: rows from (10.08, 11.34) to (2645.76, 1897.56) um read back,
       and the layout check's ``outline`` item against the configuration.
   * - R27
     - minor
     - The supply pins' positions were not given, and a fifth of the width
       is not a whole number of strap pitches, so a pin might not sit on a
       strap of its net.
     - The integration notes list the ten pin centres. Each pin is centred
       on a TopMetal1 strap of its net by the supply hook.
     - Run P12: the ten centres read back equal to R3's. The layout check
       holds the pins' layer, width, order and edge but not their centring
       on a strap.
   * - R28
     - minor
     - The plan numbered the FFT stages from 0 in its prose and named the
       stage in the ``u_delay3`` channel ``u_fft.u_stage4``, and the new
       paragraph counted to stage 8.
     - The new text names instances (``u_fft.u_stage5`` to ``u_stage8``)
       and says which stages of the prose they are.
     - The layout check's ``fft_stage_sides`` item on P12: 8 stages, none
       split by a macro.
   * - R29
     - moderate
     - The strip given up was called empty from a picture alone.
     - The plan gives R3's cell area below y 78 um (9,008 um2) and the
       density of the lowest rows.
     - Run P12: 9,183 um2 below y 78 um, 1.3% of the rows below 50 um and
       15.4% up to 100 um, and the density map (runs/density_p12.png).
   * - R30
     - minor
     - The TopMetal2 straps' width, spacing and count at the new height were
       not stated, though they carry the end pins' current sideways.
     - The integration notes give the grid's widths, spacing and pitch; the
       new height holds 27 TopMetal2 straps of each net, from y 26.34 um
       (``VDD``) to 1861.34 um (``VSS``).
     - Run P12: straps read back. Run R5: the project's TopMetal2 spacing
       script passed on the final layout.

The reviewer could not judge from the plan where the grid is anchored or
which corner the peak power is read at. The grid counts from the core's
lower left corner, and its straps run east-west on TopMetal2 and
north-south on TopMetal1, so the SRAMs' Metal5 grid, which joins
TopMetal1, keeps its x positions. Peak power is read at the typical corner, where sign-off's power check
reads it.

Coverage
--------

The testbench runs are those of sign-off's bench check on the RTL, and its
gatesim check repeats every one of them on the synthesized and final
netlists from three random starts and from all ones. Both passed on run B3.
The unit tests are the module testbenches of the ingress, window, FFT,
power, epoch and consistency units and of the ring node with the register
file. They are started by hand, neither ``make ci`` nor sign-off runs them,
and the run records note their results only for the RTL changes after run
P1. The layout check runs on the placement that CI makes.

Three fixes rest wholly or in part on reasoning. The race of R11 cannot
show in a simulation without cell delays. For R7, hold is met, but not
shown to be met by the lead alone. For R4, nothing tests that the input
register, batch counter and epoch timer stay on the free clock. R5 waits for
a routed run on the frozen outline.

Not reached by the review
-------------------------

The review did not reach scan capture between the two clocks, chain lengths,
or floorplans for FFT lengths of 128 and 512. The specification (section
Test) now gives the chain rules and lengths, and capture between the clocks
stays undefined, since the block comes without ATPG patterns. The
specification also settles the FFT fill and first valid frame, the C/N0
conversion at full scale (clamped at 90 dB-Hz), the history entry's fields,
a write of ``EPOCH_LEN`` in mid-epoch, and ring access to the statistics
memory while a batch is running. These have had no separate review.
