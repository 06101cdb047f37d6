Drogue-SPM interface
====================

This is what Drogue-SPM shows at its ports and registers. A testbench can be
written from it alone, together with the data path arithmetic of the
Drogue-SPM specification (section Data path), which the record and memory
contents follow bit for bit.

Ports
-----

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - clock
     - function
   * - ``clk``
     - in
     - 1
     - 
     - core clock, 120 MHz
   * - ``rst_n``
     - in
     - 1
     - async
     - core reset, active low
   * - ``ring_clk``
     - in
     - 1
     - 
     - ring clock, 25 MHz, asynchronous to ``clk``
   * - ``ring_rst_n``
     - in
     - 1
     - async
     - ring reset, active low
   * - ``fe_valid``
     - in
     - 1
     - clk
     - sample word valid
   * - ``fe_data``
     - in
     - 72
     - clk
     - I and Q of three bands
   * - ``fe_gain``
     - in
     - 36
     - clk
     - AGC gains of three bands, taken with each accepted word
   * - ``ch_valid``
     - in
     - 1
     - clk
     - channel estimate valid
   * - ``ch_data``
     - in
     - 24
     - clk
     - channel estimate
   * - ``alm_valid``
     - out
     - 1
     - clk
     - alarm valid
   * - ``alm_vector``
     - out
     - 8
     - clk
     - alarm vector
   * - ``alm_ready``
     - in
     - 1
     - clk
     - alarm taken when high with ``alm_valid``
   * - ``rec_valid``
     - out
     - 1
     - clk
     - batch record valid
   * - ``rec_data``
     - out
     - 64
     - clk
     - batch record
   * - ``rec_ready``
     - in
     - 1
     - clk
     - record taken when high with ``rec_valid``
   * - ``ring_in_valid``
     - in
     - 1
     - ring_clk
     - ring byte valid
   * - ``ring_in_data``
     - in
     - 8
     - ring_clk
     - ring byte
   * - ``ring_out_valid``
     - out
     - 1
     - ring_clk
     - forwarded byte valid
   * - ``ring_out_data``
     - out
     - 8
     - ring_clk
     - forwarded byte
   * - ``scan_en``
     - in
     - 1
     - 
     - scan shift enable, 0 in functional mode
   * - ``test_mode``
     - in
     - 1
     - 
     - bypasses the reset synchronizers, 0 in functional mode
   * - ``scan_in``
     - in
     - 8
     - 
     - scan chain inputs, chain 7 in the ring domain
   * - ``scan_out``
     - out
     - 8
     - 
     - scan chain outputs, undefined in functional mode

Every input is sampled at the rising edge of its clock, and every output
changes only after a rising edge of its clock. Valid/ready outputs follow the
usual rule: a word is taken in a cycle where both are high, and the output
holds while ``ready`` is low.

Resets
------

Both resets are asserted asynchronously and released through a two-flop
synchronizer of their own clock.

.. list-table::
   :header-rows: 1

   * - 
     - ``rst_n`` (core)
     - ``ring_rst_n`` (ring)
   * - minimum low time
     - 2 cycles of ``clk``
     - 2 cycles of ``ring_clk``
   * - clears
     - every core register, configuration to its reset value, both output
       queues, the open batch, the epoch timer and number, the history count,
       the seeded flags, the epoch record's valid flag, the FFT pipeline and
       word numbering, all counters and status bits
     - the ring node: frame alignment, held read data, status flags and any
       outstanding request
   * - leaves
     - memory contents (random at power-up), the ring node's forwarding
     - the core with its configuration; a request that the core already took
       completes in the core, which then raises no acknowledge for it, and
       the core takes no new access until it has completed
   * - inputs ignored
     - ``fe_valid`` and ``ch_valid`` at the first two rising edges of ``clk``
       after ``rst_n`` rises; taken from the fourth edge at the latest (the
       third when the release meets no metastability)
     - every ring byte until the node has seen ``ring_in_valid`` low after
       its synchronizer releases
   * - seen by the other domain
     - the ring node answers every frame for this node as not ready within
       three ``ring_clk`` cycles of ``rst_n`` falling, abandons an outstanding
       access, and accepts frames again only when the core is out of reset
       and its acknowledge is low; the core takes no request for 64 ``clk``
       cycles after its release, by when the node has dropped every request
       raised before it saw the reset
     - the core ignores requests from within three ``clk`` cycles of
       ``ring_rst_n`` falling until it has seen the request low after the
       ring node is out of reset

The minimum low time is set by the release synchronizer, which needs the reset
low over one rising edge of its clock to release cleanly. Every register is
cleared at once by the asynchronous assertion, and the other domain's view
catches a pulse of any length, so no longer time is needed. A core register
that changes state after a reset does so from the third rising edge after
``rst_n`` rises.

After a core reset no output queue holds anything, and the first epoch
boundary is ``EPOCH_LEN - 1`` cycles after the first cycle whose inputs are
taken. The first frame of each band writes its average and floor afresh.

Ring
----

The chip's register ring carries frames of eight bytes on ``ring_in_valid``
and ``ring_in_data``. The bytes of a frame come in eight consecutive cycles,
with ``ring_in_valid`` low for at least one cycle between frames.

.. list-table:: Ring frame
   :header-rows: 1

   * - byte
     - content
   * - 0
     - node identifier (``NODE_ID``, 0x2C)
   * - 1
     - command: 0x00 no operation, 0x01 read, 0x02 write; replaced by the
       status in a frame for this node
   * - 2, 3
     - address bits 15:8, 7:0
   * - 4 to 7
     - data bits 31:24, 23:16, 15:8, 7:0

The node forwards every byte one ``ring_clk`` cycle late, as it came, except
in frames for this node, where it replaces byte 1 by a status and, in a read
frame, bytes 4 to 7 by held read data; without held data they leave as they
came. A frame starts at the first valid byte after an idle cycle. Bytes beyond
the eighth of an unbroken run are forwarded unchanged and decoded as nothing.
A run shorter than eight bytes takes no access and uses up neither held data
nor status bits. Since the node cannot know at byte 1 that such a run will end
early, a short run for this node still leaves with the status in byte 1 and,
in a read, held data from byte 4 on.

.. list-table:: Status byte
   :header-rows: 1

   * - bit
     - meaning
   * - 7
     - always 1, so a status differs from a command
   * - 6
     - accepted: this frame's access was taken (also set for a no operation,
       which goes no further and leaves the node ready)
   * - 5
     - data: bytes 4 to 7 hold the data of the previous read
   * - 4
     - core in reset; nothing is accepted
   * - 3
     - busy: the previous access has not finished; nothing is accepted
   * - 2
     - bad command; nothing is accepted
   * - 1
     - the last accepted access was abandoned by a core reset
   * - 0
     - the last finished access had an error (unmapped address, or a write to
       a read-only address)

Bits 1 and 0 are reported once, in the next status for this node, and then
cleared. Bit 4 wins over bit 3, and bit 3 over bit 2. Exactly one of bits 6,
4, 3 and 2 is set.

A read frame returns the data of the previous read, so the host reads address
``a`` in one frame and gets its data in the next read frame for this node,
whether or not that frame's own read is accepted. Held data leave once. A
write takes effect in the core after its frame has passed. A boundary that
meets the write sees the old or the new value; which one is free. An accepted
access goes to the core after byte 7. The node takes no new access until the
core has answered the previous one and the handshake has returned to idle,
which takes at most 12 ``ring_clk`` cycles after byte 7 for a register, or a
memory that the data path leaves free, and longer while the data path holds
the memory.

A frame whose status byte leaves within three ``ring_clk`` cycles of ``rst_n``
falling can still show accepted. Its access is then abandoned, so a write
may be lost and a read returns no data, and bit 1 of the next status says so.
This order is free; the core's state after the reset is the reset state
either way.

Registers
---------

Registers are 32 bits at word addresses. Unused bits read 0 and ignore writes.
A read of an address that is not listed returns 0 and finishes with the error
bit, and a write to one finishes with the error bit. A write to a read-only
register has no effect and finishes with the error bit.

.. list-table:: Registers
   :header-rows: 1

   * - address
     - name
     - access
     - reset
     - bits
   * - 0x0000
     - ``ID``
     - RO
     - 0x53504D01
     - 
   * - 0x0001
     - ``CTRL``
     - RW
     - 0
     - 0 ``win_en``; 1 ``clear`` (writing 1 clears, reads 0)
   * - 0x0002
     - ``STATUS``
     - W1C / RO
     - 0
     - 0 alarm merged, 1 record dropped, 2 rate error, 3 FFT saturation
       (sticky, write 1 to clear); 4 epoch record valid, 5 history full (RO)
   * - 0x0003
     - ``FFT_SCALE``
     - RW
     - 0xFF
     - 7:0, bit ``s-1`` scales FFT stage ``s``
   * - 0x0004
     - ``AVG_SHIFT``
     - RW
     - 4
     - 3:0
   * - 0x0005
     - ``FLOOR_RISE``
     - RW
     - 4
     - 7:0, floor code steps per frame
   * - 0x0006
     - ``EPOCH_LEN``
     - RW
     - 120000
     - 23:0, core cycles; a value below 32 is stored as 32
   * - 0x0007
     - ``HIST_M``
     - RW
     - 4
     - 3:0, trend window ``2**HIST_M``; a value above 9 is stored as 9;
       every write restarts the history count
   * - 0x0008
     - ``BATCH_GAP``
     - RW
     - 1024
     - 15:0, idle cycles that close a batch; 0 is stored as 1
   * - 0x0009 to 0x000B
     - ``EXCESS_THR0`` to ``2``
     - RW
     - 0xFFFFFFFF
     - 31:0
   * - 0x000C
     - ``SUM_MARGIN``
     - RW
     - 0xFFFFFFFF
     - 31:0
   * - 0x000D
     - ``SUM_SHIFT``
     - RW
     - 8
     - 4:0
   * - 0x000E
     - ``GAIN_THR``
     - RW
     - 256
     - 11:0
   * - 0x000F
     - ``TREND_COEF``
     - RW
     - 0
     - 7:0, unsigned
   * - 0x0010
     - ``THR_MULT``
     - RW
     - 8
     - 3:0
   * - 0x0011
     - ``THR_MIN``
     - RW
     - 768
     - 15:0, Q8.8 dB
   * - 0x0012
     - ``STAT_SHIFT``
     - RW
     - 3
     - 3:0
   * - 0x0013
     - ``MAD_INIT``
     - RW
     - 256
     - 15:0, Q8.8 dB
   * - 0x0014
     - ``FAIL_COUNT``
     - RW
     - 4
     - 6:0, 0 turns bit 4 off
   * - 0x0015
     - ``CNT_MERGED``
     - RO
     - 0
     - 15:0, alarms merged, saturating
   * - 0x0016
     - ``CNT_DROPPED``
     - RO
     - 0
     - 15:0, records dropped, saturating
   * - 0x0017
     - ``CNT_RATE``
     - RO
     - 0
     - 15:0, ingress words dropped, saturating
   * - 0x0018 to 0x001A
     - ``FRAMES0`` to ``2``
     - RO
     - 0
     - 15:0, spectrum refreshes of the band, wrapping
   * - 0x001B to 0x001D
     - ``REFRESH_MAX0`` to ``2``
     - RO
     - 0
     - 15:0, longest interval in core cycles between two refreshes of the
       band, saturating; 0 until the second refresh after a reset or clear
   * - 0x001E
     - ``EPOCH_NUM``
     - RO
     - 0
     - 15:0, epoch boundaries passed, wrapping

A clear acts in the cycle after its write. It restarts each band's first frame
from that band's next frame, the history count and sums, the finished excess
of every band and the epoch record's valid flag, that of a record still being
computed included, and it drops the seeded flag of every identifier. It zeroes
``CNT_*``, ``FRAMES*`` and ``REFRESH_MAX*``. Configuration, ``STATUS``, the
epoch timer, the open batch and the output queues are left as they are.

Memories
--------

.. list-table:: Memory windows
   :header-rows: 1

   * - addresses
     - content
     - access
   * - 0x1000 + n
     - window coefficient ``n`` (15:0)
     - RW
   * - 0x2000 + 0x100 b + k
     - average of bin ``k`` of band ``b`` (31:0)
     - RO
   * - 0x2400 + 0x100 b + k
     - floor code of bin ``k`` of band ``b`` (15:0)
     - RO
   * - 0x4000 + 4 e + w
     - word ``w`` (bits ``32w+31`` to ``32w``) of history entry ``e``
     - RO
   * - 0x5000 + id
     - statistics word of identifier ``id``: mad (31:16), mean (15:0)
     - RO

The data path has priority on every memory, and a ring access takes a cycle
in which the data path leaves that memory alone. At full rate that is two of
every three cycles for the window, the averages and the floors, all but a few
cycles an epoch for the history, and every cycle without an estimate in the
read stage for the statistics. Where the two meet on one address:

* A ring write of a window coefficient takes effect from the next word whose
  read follows it. The word read in the same cycle uses the old coefficient.
* A ring read of an average or floor returns the value of the last finished
  write of that bin, never a mixture, since a macro is never read and
  written at one address in one cycle.
* A ring read of a history entry returns it before or after the boundary's
  write; which one is free. An entry not yet written since power-up reads as
  whatever the memory holds.
* A ring read of a statistics word returns the last written update. Words
  of identifiers without a seeded flag read as whatever they hold.

Channel estimates and batches
-----------------------------

An estimate is taken in every cycle with ``ch_valid`` high, and nothing holds
it back. ``ch_data[23:16]`` is the channel identifier, whose bits 7:6 name the
band (0 L1/E1, 1 L2, 2 L5/E5a; 3 is an input error), and ``ch_data[15:0]`` is
C/N0 in dB-Hz as unsigned Q8.8.

A batch opens with the first estimate after the previous batch closed, and
copies the latest finished epoch record at that moment. A record finished in
the same cycle is not taken. The batch closes with its 64th estimate, or when
``BATCH_GAP`` consecutive cycles pass without an estimate. The next estimate
opens a new batch. Estimates with the same identifier in one batch are
processed in their order, each seeing the statistics that the earlier ones
left.

Every batch gives exactly one alarm and one record, in the same cycle.
With 64 estimates in back-to-back cycles, the first in cycle 0, ``alm_valid``
and ``rec_valid`` rise in cycle 71 (the limit is 73). A batch closed by the
gap gives its alarm between ``BATCH_GAP + 1`` and ``BATCH_GAP + 12`` cycles
after its last estimate.

The epoch record of a boundary replaces the previous one 24 cycles after the
boundary's cycle.

Alarm and record
----------------

The alarm vector's bits are given in the Drogue-SPM specification (section
Consistency and alarm). The record is:

.. list-table:: Batch record (``rec_data``)
   :header-rows: 1

   * - bits
     - field
   * - 7:0
     - the batch's alarm vector
   * - 23:8
     - epoch number of the joined epoch record
   * - 30:24
     - number of failing estimates
   * - 31
     - joined epoch record valid
   * - 38:32
     - number of estimates in the batch (1 to 64)
   * - 39
     - an input error was seen in the batch
   * - 63:40
     - ``min((L0 + L1 + L2) >> 16, 2**24 - 1)``

Each estimate's linear power is below ``2**30``, so a batch's sum stays below
``2**36``, the sum field never saturates, and bits 63:60 are always 0.

Each output has a two-entry queue whose head drives the port. A new alarm that
finds the queue full, in a cycle where the head does not leave, is ORed into
the tail entry, and sets ``STATUS`` bit 0 and counts in ``CNT_MERGED``. A new
record that finds its queue full, in a cycle where the head does not leave, is
dropped, and sets ``STATUS`` bit 1 and counts in ``CNT_DROPPED``. Backpressure
never stalls the data path or the batches. Since the record carries the joined
epoch number and the batch's own alarm vector, records and alarms can be
paired after a drop or a merge.

Front end
---------

A word is taken when ``fe_valid`` is high at least three cycles after the
previously taken word. A word that comes sooner is dropped, counts in
``CNT_RATE``, sets ``STATUS`` bit 2 and sets bit 6 of the next alarm. With
one word every third cycle, each band's spectrum refreshes every 768 cycles.
