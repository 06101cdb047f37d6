Drogue-SPM specification
========================

Drogue-SPM is the spectral-power spoof monitor of a GNSS timing receiver. It
watches the spectrum of three bands (L1/E1, L2, L5/E5a) and the C/N0 estimates
of the correlator bank, and raises an 8-bit alarm vector once per batch of
channel estimates. It is one flat block, ``drogue_spm``, in IHP SG13G2 with a
120 MHz core clock, about 64,000 logic cells and 14 SRAM macros.

What is seen at the ports and registers is given in the interface
specification (Drogue-SPM interface). This document gives the data path
arithmetic, which the reference model follows bit for bit, the clocking, the
memories, scan test, the floorplan and the power grid, with the sizes and
margins that follow from them.

Data path
---------

The front end delivers one 72-bit word every third core cycle. The ingress
register captures the word and hands out one band per cycle, L1/E1 first, so
every later unit runs band-interleaved at one complex sample per cycle. No unit
stalls. A unit holds each sample in a valid-qualified pipeline, and delay lines
and counters advance only with a valid sample, so gaps in the front end's
stream leave the results unchanged and only delay them.

.. list-table:: Units
   :header-rows: 1

   * - unit
     - function
     - memories
   * - ``spm_ingress``
     - word capture, band serializer, rate check, AGC gain register
     - none
   * - ``spm_window``
     - coefficient read once per word, 12x16 multiply of I and Q
     - window (1P 256x16)
   * - ``spm_fft``
     - band-interleaved radix-2\ :sup:`2` single-path delay feedback FFT
     - FFT delays (2P 512x32, two 2P 256x32, 1P 64x64)
   * - ``spm_power``
     - squarer, bin average, noise floor, wideband excess
     - bin averages (three 2P 256x32), noise floors (three 2P 256x16)
   * - ``spm_epoch``
     - epoch timer, gain snapshot, history log, gain trend, epoch record
     - history (two 1P 512x64)
   * - ``spm_consist``
     - C/N0 to linear power, batch sums, trend test, alarm and record queues
     - threshold statistics (2P 256x32)
   * - ``spm_ring_node``, ``spm_regs``
     - ring framing, crossing to the core, register file, memory access
     - none

``FFT_LEN`` in ``spm_pkg`` is the sizing parameter (``N`` below). The design
is built and specified at 256; the arithmetic below (eight stages, eight-bit
bit reversal, the shift of 8 in the excess) holds for that length only.
Memory depths and the refresh interval of 3N cycles follow from it.

The first synthesis of the complete RTL (run S1 of the run table) held 57,885
logic cells, buffers and ties aside, against the 31,000 of the plan. The FFT
holds about half of them, most in its three complex multipliers, since the
kit has no full-adder cell. From the FFT's per-stage cell counts, a 128-point
transform would drop one stage pair's multiplier, butterflies and delay
control, about 5,000 cells (an estimate, not synthesized), which would still
leave the design 70% over the plan. The kit has no 128-deep SRAM either, so
at 128 points the window, bin-average and floor memories would stay at their
256-word macros and half empty. The length is therefore fixed at 256.
Later RTL changes brought the count up, and sign-off's size check counts
63,705 logic cells, buffers and ties aside, at the synthesis of release 1.2
(run R3, the same as run B8's) and 64,025 at release 1.1's (run R2).

Notation
~~~~~~~~

``>>>`` is an arithmetic shift right, which rounds toward minus infinity.
``sat16(v)`` limits ``v`` to -32768 to 32767. ``bitrev(p)`` reverses the
eight bits of ``p``. Band ``b`` is 0 for L1/E1, 1 for L2 and 2 for L5/E5a.

Ingress
~~~~~~~

Band ``b`` of a word carries I in ``fe_data[24b+11:24b]`` and Q in
``fe_data[24b+23:24b+12]``, both two's complement. The gains are unsigned,
L1/E1 in ``fe_gain[11:0]``, L2 in ``fe_gain[23:12]`` and L5/E5a in
``fe_gain[35:24]``. A word is accepted when ``fe_valid`` is high at least three
cycles after the previously accepted word. A word that follows sooner is
dropped and counted as a rate error. An accepted word in cycle ``t`` gives
band 0 in cycle ``t+1``, band 1 in ``t+2`` and band 2 in ``t+3``, and its gains
replace the gain register.

Words are numbered from 0 after a core reset. Word ``w`` is sample ``n = w mod
N`` of frame ``floor(w / N)`` in every band.

Window
~~~~~~

With ``win_en`` low the coefficient is 1.0 and the window output is
``I << 4`` and ``Q << 4``. With ``win_en`` high the coefficient ``c`` is word
``n`` of the window memory (16 bits, unsigned, 65536 would be 1.0) and

``x_re = (I * c + 2048) >>> 12``, ``x_im = (Q * c + 2048) >>> 12``.

Neither can leave the 16-bit range.

FFT
~~~

Each band's frame of ``N`` windowed samples ``x[0..N-1]`` is transformed by
four radix-2\ :sup:`2` decimation-in-frequency stage pairs, eight radix-2
stages in all. Stage ``s`` (1 to 8) is scaled when bit ``s-1`` of
``FFT_SCALE`` is set. The frame-level description below is exact; the
pipeline realizes it with delay lines of ``3 * N / 2**s`` samples for stage
``s``. A frame in the FFT while ``FFT_SCALE`` changes is transformed with a
mix of the two settings; its result is free.

A radix-2 butterfly of ``a`` and ``b`` gives ``u = a + b`` and ``v = a - b``
on 17-bit real and imaginary parts. An output part ``y`` becomes
``sat16((y + 1) >>> 1)`` in a scaled stage and ``sat16(y)`` otherwise.
Saturation raises the saturation flag. In a scaled stage only
``y = 65535`` saturates, for example 32767 - (-32768).

For a stage pair on a block of length ``L`` (``L = N`` for the first pair,
then ``N/4``, ``N/16``, ``N/64``), with ``h = L/2`` and ``q = L/4``:

1. First stage (span ``h``): for ``i`` in ``0..h-1``, ``a = x[i]``,
   ``b = x[i+h]``, ``x[i] = u``, ``x[i+h] = v``.
2. Second stage (span ``q``): in the lower half (``i`` in ``0..q-1``) the same
   butterfly of ``x[i]`` and ``x[i+q]``. In the upper half (``i`` in
   ``h..h+q-1``) ``b`` is first multiplied by ``-j``, so that
   ``u = (a_re + b_im, a_im - b_re)`` and ``v = (a_re - b_im, a_im + b_re)``,
   again on 17 bits before scaling.
3. Twiddle (pairs 1 to 3 only): element ``n3`` (``0..q-1``) of quarter ``k``
   (``0..3``) of the block is multiplied by ``W**e`` with
   ``e = (N / L) * n3 * r(k)`` and ``r = (0, 2, 1, 3)``.

The pair is then applied to each quarter of the block in turn. After the
fourth pair, position ``p`` of the frame holds bin ``k = bitrev(p)``.

The twiddle ``W**e = cos(t) - j sin(t)`` with ``t = 2 pi e / N`` and
``e < 3N/4`` comes from a quarter-wave table
``T[i] = floor(sin(2 pi i / N) * 16384 + 0.5)`` for ``i`` in ``0..N/4``. With
``e = Q * N/4 + r`` and ``r < N/4``:

.. list-table::
   :header-rows: 1

   * - Q
     - cos
     - sin
   * - 0
     - ``T[N/4 - r]``
     - ``T[r]``
   * - 1
     - ``-T[r]``
     - ``T[N/4 - r]``
   * - 2
     - ``-T[N/4 - r]``
     - ``-T[r]``

The product of ``x`` and ``W**e`` is
``re = sat16((x_re * cos + x_im * sin + 8192) >>> 14)`` and
``im = sat16((x_im * cos - x_re * sin + 8192) >>> 14)``, and saturation
raises the saturation flag.

Bins leave the FFT in bit-reversed order, band-interleaved, each with its
band, its bin index ``k`` and a last flag at position ``N-1``. The first
frame after a core reset is the first frame that leaves; what the delay lines
hold before it never reaches the output and raises no flag.

Power, average and floor
~~~~~~~~~~~~~~~~~~~~~~~~

For bin ``k`` of band ``b``: ``P = re*re + im*im`` (32 bits, unsigned). The
average ``A`` (32 bits) and floor code ``F`` (16 bits) of the bin are read,
updated and written back:

``A' = A + ((P - A) >>> AVG_SHIFT)``

``F' = min(enc(A'), min(F + FLOOR_RISE, 65535))``

In the first frame of a band after a core reset or a clear, ``A' = P`` and
``F' = enc(P)``, whatever the memories held. A clear takes effect in each
band with the next frame whose first bin reaches the power unit.

The floor code is a monotonic pseudo-float, so codes compare as integers.
``enc(v) = v`` for ``v < 2048``. Otherwise, with ``m`` the index of the
highest set bit, ``E = m - 10`` and ``enc(v) = E * 2048 + ((v >> (E - 1)) &
2047)``. The decoded value is ``dec(F) = F`` for ``F < 2048`` and otherwise
``(2048 + (F & 2047)) << ((F >> 11) - 1)``. Since ``dec(enc(v)) <= v`` and
``F' <= enc(A')``, ``dec(F') <= A'``.

A band's spectrum refresh ends when its last bin is written. Each finished
frame gives the band's wideband excess, the mean over all bins of the average
above the floor:

``excess = (sum over k of (A'[k] - dec(F'[k]))) >> 8``

Epoch
~~~~~

An epoch boundary comes every ``EPOCH_LEN`` core cycles, counted on the free
clock from the core reset. A new ``EPOCH_LEN`` applies to the running epoch,
which ends at once if it is already that long. At boundary number ``E`` (0 for
the first) the epoch unit takes the gain register (``g0``, ``g1``, ``g2``) and
the last finished excess of each band (``x0``, ``x1``, ``x2``). With
``M = 2**HIST_M`` and ``c`` the number of entries logged since the core reset,
the last clear or the last write of ``HIST_M``, saturated at ``M``:

* ``mean_b = floor(S_b / c)`` for ``c > 0``, where ``S_b`` is the sum of the
  gains of the last ``c`` entries, and the trend is
  ``trend_b = g_b - mean_b`` (13 bits, signed). With ``c = 0`` the trend is 0.
* A 128-bit history entry is written at address ``E mod 512``, with
  ``x' = min(x >> 8, 2**24 - 1)``: ``g0`` in bits 11:0, ``g1`` 23:12,
  ``g2`` 35:24, ``x0'`` 59:36, ``x1'`` 83:60, ``x2'`` 107:84 and ``E[15:0]``
  in bits 123:108; bits 127:124 are zero. Bits 63:0 go to history memory 0
  and bits 127:64 to history memory 1.
* When ``c = M`` the gains of entry ``E - M`` are taken out of ``S_b``, then
  the new gains are added, and ``c`` counts up to ``M``. The old entry is
  read before the new one is written, since at ``HIST_M = 9`` both have the
  same address. The subtraction
  reads only entries logged since the count restarted, so the random power-up
  contents of the history memories never reach the sums.

The epoch record then holds, from the values at the boundary:

.. list-table:: Epoch record (``erec``)
   :header-rows: 1

   * - bits
     - field
   * - 0
     - valid: every band had finished an excess since the core reset or clear
   * - 1
     - full: ``c = M`` when the trend was computed
   * - 17:2
     - ``E[15:0]``
   * - 20:18
     - wideband flags: ``x_b > EXCESS_THR_b``
   * - 21
     - gain drop: ``trend_b < -GAIN_THR`` in some band
   * - 34:22, 47:35, 60:48
     - ``trend_0``, ``trend_1``, ``trend_2``
   * - 92:61, 124:93, 156:125
     - limits ``min(x_b + SUM_MARGIN, 2**32 - 1)`` for bands 0, 1, 2

The record is finished, and replaces the previous one, a fixed time after the
boundary (the interface specification gives it). The mean divides by ``c``
with a sequential divider, which sets that time. An excess finished in the
boundary's own cycle counts for the next boundary: at the ports, the excess of
frame ``f`` of band ``b`` is finished ``65 + b`` cycles after word
``256 f + 510`` is accepted, whatever the spacing of the words, so a boundary
takes it when that word was accepted at least ``66 + b`` cycles before the
boundary's cycle. ``EXCESS_THR``, ``SUM_MARGIN`` and ``GAIN_THR`` are taken in
the boundary's cycle. A reset or a clear sets the stored excess of every band
to 0 along with its finished flag.

Consistency and alarm
~~~~~~~~~~~~~~~~~~~~~

Batches are framed on the channel stream. A batch opens with the first
estimate after the previous batch closed and takes a copy ``R`` of the latest
finished epoch record. It closes at its 64th estimate, or when no estimate has
come for ``BATCH_GAP`` cycles. The estimates of a batch are processed in
order, each seeing the statistics as every earlier estimate left them.

Estimate ``{id[7:0], cn0[15:0]}`` has band ``id[7:6]`` and C/N0 in dB-Hz as
unsigned Q8.8. An identifier with band bits 3 is an input error; it is counted
and has no other effect: it counts toward the 64 estimates of its batch and
in the record's estimate count, and adds nothing to the sums. For the
others:

* Linear power: ``c = min(cn0, 23040)``, ``x = (c * 21771) >> 16``,
  ``lin = (P2[(x >> 3) & 31] << (x >> 8)) >> 15`` with
  ``P2[f] = floor(2**(f/32) * 32768 + 0.5)``. ``lin`` is added to the band's
  sum ``L_b``.
* Nothing else happens while ``R.valid`` is 0.
* An identifier without statistics gets ``mean = cn0``, ``mad = MAD_INIT``
  and its seeded flag, and is not tested.
* A seeded identifier, with ``{mad, mean}`` its statistics word, is tested:
  ``e = (trend_b * TREND_COEF) >>> 6``, ``d = cn0 - mean``, ``r = d - e``,
  ``a = min(|r|, 65535)``, and it fails when
  ``a > ((mad * THR_MULT) >> 1) + THR_MIN``. Then
  ``mean' = mean + (d >>> STAT_SHIFT)`` and
  ``mad' = mad + ((a - mad) >>> STAT_SHIFT)`` are written back.

At the close, with ``f`` the number of failing estimates:

.. list-table:: Alarm vector
   :header-rows: 1

   * - bit
     - set when
   * - 0 to 2
     - ``R.valid`` and wideband flag ``b``
   * - 3
     - ``R.valid`` and ``(L_b >> SUM_SHIFT) > limit_b`` in some band
   * - 4
     - ``R.valid``, ``R.full``, ``FAIL_COUNT > 0`` and ``f >= FAIL_COUNT``
   * - 5
     - ``R.valid``, ``R.full`` and ``R`` gain drop
   * - 6
     - batch error: closed by the gap, an input error, or a rate error since
       the previous close
   * - 7
     - any of bits 0 to 5

Clocking
--------

.. list-table::
   :header-rows: 1

   * - clock
     - port
     - func
     - shift
     - domain
   * - core
     - ``clk``
     - 8.333 ns (120 MHz)
     - 40 ns (25 MHz)
     - everything but the ring node, the SRAMs included
   * - ring
     - ``ring_clk``
     - 40 ns (25 MHz)
     - 40 ns (25 MHz)
     - ``spm_ring_node``

The two clocks are asynchronous. Sign-off times two modes from the same
constraints. Mode ``func`` holds ``scan_en`` and ``test_mode`` at 0, and
mode ``shift`` holds both at 1 (section Test). Uncertainty is 250 ps for
setup and 50 ps for hold in both modes, with 5% OCV on cells and nets (0.95
early, 1.05 late).

Clock gates
~~~~~~~~~~~

Seven clock gates stop registers that load only on rare events. Each is an
``sg13g2_slgcp_1`` behind ``spm_clock_gate``, with ``scan_en`` on its test
enable, so every gated clock runs during scan shift. ``test_mode`` does not
reach the gates.

.. list-table::
   :header-rows: 1

   * - gate
     - registers
     - enabled
   * - ``u_ingress.u_word_gate``
     - word and gain registers
     - in the cycle of an accepted word
   * - ``u_regs.u_config_gate``
     - configuration registers
     - in the access cycle of a write to one of them
   * - ``u_epoch.u_snap_gate``
     - boundary snapshot
     - in the boundary cycle
   * - ``u_epoch.u_record_gate``
     - epoch record
     - in the record's update step after the boundary
   * - ``u_consist.u_record_gate``
     - the batch's copy of the epoch record
     - in every cycle that leaves no batch open
   * - ``u_consist.u_band_gate``
     - band fields of that copy
     - in the cycle of a batch's opening estimate
   * - ``u_consist.u_pipe_gate``
     - estimate pipeline
     - while a batch is open, while any stage holds an estimate or a
       closing result, and while ``ch_valid`` is high

The input register, the batch counter and the epoch timer are never gated.
Every gate but the snapshot's also opens while its unit's reset is
asserted, so that a reset held low from power-up, which has no falling
edge, still clears the gated registers in an event-driven simulation. The
snapshot registers have no reset.

The platform's flow lists ``sg13g2_slgcp_1`` as a cell not to use, and the
flow's own list leaves it out. The gates are not protected from the
resizer, which must stay free to buffer ``scan_en`` and the enables.

A gate's clock pin is a sink of the ``clk`` tree ahead of the subtree that
it drives. It therefore takes its clock earlier than the flip-flops that
launch its enable (1.0 to 1.4 ns into the tree on runs B1 and B2, against
2.4 ns and more at the flip-flops), and the enable path loses the
difference. The pipeline gate's enable is registered a cycle ahead from the
stages' flags for that reason, so only ``ch_valid`` reaches it through
logic. On run B3 that enable had 0.523 ns of setup slack after extraction.

Crossings
~~~~~~~~~

A ring access crosses between the clocks as a four-phase handshake. The
ring node raises ``req`` and the core answers with ``ack``, each through a
two-flop synchronizer (``spm_sync2``) of the receiving clock. Each payload
is held by its sender while its strobe is high, and the receiver loads it
only on the synchronized strobe. No reset clears a payload register, so
neither reset can change a payload in the middle of a handshake.

.. list-table::
   :header-rows: 1

   * - crossing
     - from
     - to
     - scheme
   * - request
     - ``u_ring.req`` (``ring_clk``)
     - ``u_regs.u_req_sync`` (``clk``)
     - synchronizer
   * - acknowledge
     - ``u_regs.ack`` (``clk``)
     - ``u_ring.u_ack_sync`` (``ring_clk``)
     - synchronizer
   * - request payload
     - ``u_ring.req_write``, ``req_addr``, ``req_wdata``
     - the core's access registers, loaded on the synchronized request
     - qualified
   * - response payload
     - ``u_regs.rsp_rdata``, ``rsp_error``
     - the node's held data and error flag, loaded on the synchronized
       acknowledge
     - qualified
   * - core reset
     - ``rst_n``
     - stages 1 and 2 of ``u_core_reset`` and ``u_core_view``
     - reset, mode ``func``
   * - ring reset
     - ``ring_rst_n``
     - stages 1 and 2 of ``u_ring_reset`` and ``u_ring_view``
     - reset, mode ``func``

These are the crossings of the sign-off configuration, and its crossings
check requires every crossing and asynchronous input to match one of them
with the structure of its scheme. The reset entries hold in mode ``func``
only, because ``test_mode`` passes both ports to every flip-flop of their
domains. Mode ``shift`` only moves the chains, which the check leaves out.

The constraints bound every path between the clocks, and every path from a
reset port, to 8.333 ns with clock latency ignored, and drop their hold and
removal checks. The handshake leaves ample margin against that bound:

* The request payload last changes at the ring edge that takes byte 7, and
  ``req`` rises at the next ring edge, 40 ns later. The core loads the
  payload two core edges after its first stage has caught ``req`` at the
  earliest, so the payload has settled at least 48 ns before it is loaded.
* The response payload last changes one core cycle before ``ack`` rises.
  The node loads it two ring edges after its first stage has caught ``ack``
  at the earliest, which leaves at least 80 ns.

A synchronizer's first stage has one period of the receiving clock, less
its clock-to-output and the second stage's setup, to settle. No MTBF figure
has been computed.

Resets
~~~~~~

.. list-table::
   :header-rows: 1

   * - reset
     - port
     - released by
     - seen by the other domain through
   * - core
     - ``rst_n``
     - ``u_core_reset``, two flops on ``clk``
     - ``u_core_view`` on ``ring_clk`` (``core_running``)
   * - ring
     - ``ring_rst_n``
     - ``u_ring_reset``, two flops on ``ring_clk``
     - ``u_ring_view`` on ``clk`` (``ring_running``)

Both resets are active low, asserted asynchronously and released by their
synchronizer at the second edge of their clock after the port rises. The
released resets are timed as recovery and removal in their own domain. In
``test_mode`` each synchronizer passes its port straight to its domain
(section Test). What each reset clears is given in the interface
specification (Drogue-SPM interface, section Resets).

A view (``spm_reset_view``) has four flip-flops on the receiving clock. The
first two are cleared by the other domain's port, so they catch a pulse of
any length. The last two are cleared by the receiving domain's own reset and
retime the first two, so that logic of the receiving domain sees the view
change only at its own clock edges, and only the fourth stage is used. The
view asserts within three cycles of its clock after the other port falls,
since the second stage clears at once and the third and fourth pass it on
at the next two edges, one edge later if the third stage goes metastable.
It releases from the fourth edge after the other port rises.

Clock tree
~~~~~~~~~~

The flow builds a tree for each clock with sink clustering. A leaf cluster
takes at most 8 sinks, because the Liberty's default fanout limit of 8 holds
on clock nets as well, and the tree builder puts a buffer every 100 um along
the branches above the leaves. The cluster diameter is left to the tree
builder, since a fixed 60 um spread the flip-flops over 2.44 to 3.24 ns on
run B1, against 2.44 to 3.11 ns on run B2. The core clock's tree has about
24 levels from ``clk`` to a flip-flop, most of them repeaters along the
long branches.

The buffer of each level is chosen from its load. Loads below are at the
typical corner (a flip-flop's clock pin takes 3.0 fF, routed clock wire
0.145 fF/um on run R2), and transitions and delays are the Liberty's for a
50 ps input transition. The last column is the load at which the buffer's
output transition reaches 150 ps at the slow corner.

.. list-table:: Clock tree levels of ``clk``
   :header-rows: 1

   * - level
     - buffer
     - load
     - transition, slow / typical
     - delay, slow / typical
     - 150 ps at slow
   * - root, from the port to the first branch
     - ``sg13g2_buf_16``
     - 50 to 140 fF (chains and the first long branches)
     - 42 to 75 ps / 28 to 49 ps
     - 116 to 144 ps / 81 to 99 ps
     - 340 fF
   * - inner levels
     - ``sg13g2_buf_8``
     - 35 to 75 fF: some 200 um of wire (29 fF) and two to six inputs of
       the level below (8.7 fF for ``sg13g2_buf_8``, 3.9 fF for
       ``sg13g2_buf_4``)
     - 49 to 78 ps / 32 to 51 ps
     - 122 to 146 ps / 84 to 100 ps
     - 171 fF
   * - leaves
     - ``sg13g2_buf_4``
     - 29 fF on average, 36 fF at most: 5.6 clock pins on average, 8 at
       most, and some 70 um of wire (12 fF)
     - 68 to 80 ps / 44 to 52 ps
     - 160 to 170 ps / 110 to 116 ps
     - 83 fF

Every level keeps at least twice its load in hand against 150 ps at the
slow corner. A larger buffer only adds its own power and input load. Run
R2's tree was built before the levels were set and took ``sg13g2_buf_16``
throughout. The reading of that tree (run record Clock tree of run R2) gave
16.5 uW of internal power for a running ``sg13g2_buf_16`` at 120 MHz and
typical, and the Liberty gives 8.8 uW for ``sg13g2_buf_8`` and 4.3 uW for
``sg13g2_buf_4`` at the same transition. In R2 the buffers' own inputs
(49 pF) loaded the tree more than the flip-flops' clock pins (31 pF).

Expected clock-network power at typical over the workload's sustained
phase follows from these loads and R2's activity. Switching power is
``C V^2 f a``, with ``V^2 f`` = 1.728e8 V^2/s. Behind the clock gates, 14%
of the leaves and inner buffers were still for the whole workload, so 0.86
of them run, and the running ones toggle at 0.82 of a free clock on the
leaves and 0.78 on the inner levels (R2).

.. list-table:: Expected clock-network power at typical
   :header-rows: 1

   * - part
     - cells
     - internal
     - switching
   * - leaves, ``sg13g2_buf_4``
     - about 1,850
     - 6.9 mW
     - 7.6 mW (29 fF a leaf)
   * - inner levels, ``sg13g2_buf_8``
     - about 950
     - 7.2 mW
     - 5.1 mW (wire 22 pF as in R2, inputs 15.5 pF)
   * - root, SRAM branch, clock gates and ``ring_clk``
     - about 190
     - 1.1 mW
     - 0.6 mW
   * - total
     -
     - 15.2 mW
     - 13.3 mW

The plan therefore gives about 28.5 mW, against 63.0 mW for run R2's tree,
and 0.055 mm2 of tree cells against 0.148 mm2. The tree builder's dummy
loads, which pad the lighter branches of a level, are left out. Run R2 had
1,291 of them, 3.9 mW of internal power and 1.6 mW of switching in their
drivers, and without them the registers' clock arrivals spread no wider
(trial K3). The IR analysis takes this power at typical and scales it by
1.25 (section Power grid).

The smaller buffers are slower. On run R2's placement the registers' mean
clock arrival at slow rose from 3.185 to 3.370 ns with the planned levels
(trial K3, placement estimates), and the port budgets follow it (see
below). The insertion delays of the built tree at each corner are given in
the integration notes (section Clocks).

The clock gates are sinks of the tree ahead of the subtrees that they
drive. Each gate's subtree is built below its output, so a gate stands
about 1 ns earlier in the tree than its flip-flops (section Clock gates).

The tree builder hangs a few flip-flops straight on inner nets of the tree,
whose long wires gave them slews of up to 0.39 ns at typical. The post-tree
hook gives each a buffer of the leaves' kind beside it (102 on run B3).

The ``ring_clk`` tree has no leaf level: its flip-flops hang on the buffers
of its branch points. On run B8 groups of them at the west edge
(``ring_out_data``, the ring's reset synchronizer and the core-state
synchronizer) were driven from buffers 810 to 925 um away, and their pins
read up to 205 ps at typical after routing. A larger driver does not mend
a wire of that length, so the post-tree hook takes each clock net whose
sink pins see more than 150 ps at slow on the placement estimate, groups
its flip-flops and clock gates that lie more than 150 um from the driver
(within 100 um of a group's centre), and feeds each group through a chain
of buffers along an L from the driver: one ``sg13g2_buf_8`` for each
450 um of route, and an ``sg13g2_buf_4`` at the group's centre. On B8's
tree that was five groups, 15 ``ring_clk`` flip-flops and 12 buffers, and
no clock pin stayed over 150 ps at slow on the placement estimate; those
flip-flops arrive up to 0.37 ns later than before, well inside the
``ring_clk`` port skew bound of 1.2 ns. After the chains, a tree buffer
whose pins still see more than 150 ps at slow takes the next larger size.
Release 1.2 (run R3) built the same five chains and resized 36 buffers; its
worst clock pin read 90 ps at typical after routing (151 ps at slow), the
``ring_clk`` port skew 0.48 ns at slow, and the clock network 27.5 mW
against the plan's 28.5 mW (runs/tree_r3.rst).

Sign-off holds only the clock pins of flip-flops, gates and SRAMs to its
150 ps at typical, but a tree buffer's input edge sets its delay and the
spread of that delay just as much. Every load pin of every clock net,
tree buffers and clock gates included, is therefore held to the same
150 ps at typical, and to 225 ps at slow, since the levels' transitions
above run 1.50 to 1.55 times slower at slow than at typical. The
clock-tree table of ``make signoff`` reads each net's worst load pin from
sign-off's extraction at both corners and fails on a net over either
figure. R3 did not meet it: 6 nets were over 225 ps at slow and 9 over
150 ps at typical, the worst 0.386 ns at slow and 0.334 ns at typical on
an inner net of the register tree (``clknet_8_21_0_clk_regs``, from an
``sg13g2_buf_16`` to six leaf buffers 330 to 450 um away). The nine nets
over a figure had 0.94 to 1.37 mm of routed wire each, and one of them
was the ``clk`` port net, 980 um from the pin to the register tree's
root buffer (0.313 ns at slow). The chains above served only flip-flops and gates, so the
wire to far tree buffers stayed. Since release 1.3 the chains serve every
load but the SRAM pins, on port nets as well, counted from the pin, and a
group that contains a buffer ends in an ``sg13g2_buf_8``. The SRAM branch
keeps its own stages.

The SRAMs are clocked ahead of their channel registers by
``MACRO_CLOCK_LEAD``, 0.9 ns at the slow corner. Their 24 clock pins are
taken off ``clk`` before the tree is built and hung afterwards on an early
branch of their own:

* A root ``sg13g2_buf_16`` below the ``clk`` pin, 20 um inside the core's
  north edge, drives one head for each side of the die, on a spine 15 um in
  from the inner edge of that side's macros.
* The same number of ``sg13g2_buf_16`` stages leads from the root to each
  head, and the same number of ``sg13g2_buf_8`` stages from a head to every
  SRAM, one stage for each 300 um of route, so that near and far SRAMs
  arrive close together. The last stage sits 10 um outside the SRAM's pin
  edge.
* A head serves at most seven SRAMs, and the flow stops if a side has more.
  The west column and the east side hold seven each.

On run B3 the branch had five stages to each head and four from a head to
each SRAM, 67 buffers in all (1 + 2 x 5 + 14 x 4).

The lead is derived from the SRAM input hold at the slow corner. A launch
flip-flop's data reach an SRAM pin its clock-to-output of 0.27 ns after
the registers' clock, which must cover the worst data-pin hold of 1.09 ns
and the 0.05 ns hold uncertainty, so the SRAM clock must lead by at least
0.87 ns. The post-tree hook compares the flip-flops' mean arrival with the
middle of the SRAM pins' arrivals. It adds ``sg13g2_buf_4`` delay stages
ahead of the register tree while the lead is below 0.85 ns, or ahead of the
branch while it is above 1.05 ns, and stops the flow if the lead is still
outside that band. The band is lopsided because a short lead eats the SRAM
hold, while a long one only takes from the write side, which keeps 6.8 ns
(section SRAM reads). Run B3 read a flip-flop mean of 2.755 ns, SRAM pins
at 1.642 to 1.838 ns and a lead of 1.015 ns.

The lead therefore covers the bulk of the SRAM input hold, not every pin.
The 5% derate applies to both insertion delays in a hold check, which takes
about 0.2 ns from the lead at run B3's delays, and the latest SRAM pin and
the earliest launch register take more. At B3's figures the latest pin
misses hold by about 0.2 ns on the lead alone, and a lead that covered
every pin would be about 1.22 ns. The hold repair after the tree and after
global routing covers that tail, and the write side's setup margin allows
it. Run B3 met hold at every corner in both modes with its SRAM-pin buffers
and 818 hold cells in, and sign-off's slack check judges hold at every SRAM
pin.

The port budgets count from the mean clock arrival at the registers as
sign-off reads it on the extracted layout, so a register at a port must be
clocked near that mean. Sign-off's clocks check holds it there, and on run
B3 every port register lay within 0.18 ns of the mean arrival, with a mean
insertion of 2.42 ns at slow, a skew of 0.33 ns and a worst clock-pin slew
of 134 ps at typical. The post-tree hook's readings (2.755 ns on B3) are
on placement estimates and run higher.

Memories
--------

Every macro sits behind a wrapper that ties ``*_DLY`` to 1, the BIST inputs
to 0 and the bit masks to 1. Port A of a two-port macro only reads and port B
only writes, and no two-port macro is read and written at one address in one
cycle.

.. list-table::
   :header-rows: 1

   * - role
     - macro
     - instance
     - use
   * - window
     - ``RM_IHPSG13_1P_256x16_c2_bm_bist``
     - ``u_window/u_ram``
     - one read per word, ring access in the other cycles
   * - FFT delay 0 (384)
     - ``RM_IHPSG13_2P_512x32_c2_bm_bist``
     - ``u_fft/u_delay0``
     - read address leads the write address by the read latency
   * - FFT delay 1 (192), 2 (96)
     - ``RM_IHPSG13_2P_256x32_c2_bm_bist``
     - ``u_fft/u_delay1``, ``u_fft/u_delay2``
     - as delay 0
   * - FFT delay 3 (48)
     - ``RM_IHPSG13_1P_64x64_c2_bm_bist``
     - ``u_fft/u_delay3``
     - two samples a word, a write step and a read step alternating
   * - bin averages
     - ``RM_IHPSG13_2P_256x32_c2_bm_bist``
     - ``u_power/u_avg0`` to ``u_avg2``
     - read on arrival, write a multiple of three cycles later
   * - noise floors
     - ``RM_IHPSG13_2P_256x16_c2_bm_bist``
     - ``u_power/u_floor0`` to ``u_floor2``
     - as the averages
   * - history
     - ``RM_IHPSG13_1P_512x64_c2_bm_bist``
     - ``u_epoch/u_hist0``, ``u_epoch/u_hist1``
     - one read and one write per epoch
   * - threshold statistics
     - ``RM_IHPSG13_2P_256x32_c2_bm_bist``
     - ``u_consist/u_stats``
     - read per estimate on port A, update on port B

The FFT's last four delay lines (24, 12, 6 and 3 samples) are flip-flops. Every
SRAM read data pin goes straight into a capture flip-flop, because the
slow-corner clock-to-output of 5.3 ns (256x32) to 6.8 ns (512x32) leaves no
room for logic in the 8.333 ns period.

Timing budgets
--------------

SRAM reads
~~~~~~~~~~

The slow-corner clock-to-output of the macros, at the smallest load of their
tables, is 5.0 ns (1P 256x16), 5.1 ns (2P 256x16), 5.2 ns (1P 64x64), 5.3 ns
(2P 256x32), 6.4 ns (1P 512x64) and 6.6 ns (2P 512x32). With 5% derate, the
250 ps setup uncertainty and about 0.1 ns of flip-flop setup, the 512x32 read
takes 7.3 ns of the 8.333 ns period, so its read data go straight into a
capture flip-flop in the channel and the next cycle starts the logic. The
other macros leave 1.4 to 2.6 ns, which is still too little for an adder, and
follow the same rule.

The macros' input hold at the slow corner is 0.89 to 0.94 ns on address pins
and 1.02 to 1.09 ns on data pins, against a launch flip-flop's 0.27 ns. The
clock tree therefore clocks every SRAM about 0.9 ns before its channel
registers. The lead is sized to clear that hold without delay cells,
although the 5% derate takes about 0.2 ns of it back in a hold check, and
the hold repair adds cells where it then falls short (run B3 did not report
how many of its 818 hold cells serve SRAM pins). The lead adds 0.9 ns to the
read paths above. The write side then has ``8.333 - 0.9 - 0.41 - 0.25 = 6.8``
ns from a launch flip-flop to the macro's setup (at most 0.41 ns), which a
direct wire meets.

Alarm latency
~~~~~~~~~~~~~

The alarm latency counts from the cycle in which the first estimate of a
batch is on ``ch_data`` (cycle 0), with all 64 back to back. The limit is 73.

.. list-table::
   :header-rows: 1

   * - cycle
     - step for the 64th estimate
   * - 63
     - on the port
   * - 64
     - input register
   * - 65
     - statistics address register
   * - 66
     - statistics read data into the capture register
   * - 67 to 69
     - forwarding, residual, threshold compare, sums
   * - 70
     - join compare against the record's limits and flags
   * - 71
     - alarm and record registers, ``alm_valid`` high

Two cycles remain. No stage may be added to this path without taking it from
that margin. The linear-power conversion and the band sums run beside the
statistics read and need no extra cycle.

The estimates read the statistics word from a capture register of their own,
beside the ring's, which loads zero unless the read in flight was issued for
an estimate. An entry that was never written reads as unknown in the kit's
SRAM model, and the residual and spread of an identifier not yet seeded are
computed before the seeded selects drop them. The zero keeps that unknown
out of the pipeline at no extra cycle, where run B7's netlist, without it,
let the unknown through to the alarm and record. The four-state simulation
of this RTL's synthesized netlist and of run R1's final netlist shows no
unknown output.

Ports
~~~~~

Input delays are 3.3 ns for the front end and 4.2 ns for the channel stream
and the ready inputs, so an input path has 4.2 to 5.1 ns less the setup
uncertainty before its first register. Every input goes into a register with
at most a gate in front of it, except the identifier ``ch_data[23:16]``.
Beside the input register, each of its two nibbles goes through a 4-to-16
decoder into a one-hot register, so an identifier bit drives its input
register bit and at most 16 decoder gates. In the next cycle the consistency
unit selects the seeded flag of the identifier from the 256 flags with these
two registers. The flags already hold every earlier clear and set at that
point, so the lookup needs no forwarding. Outputs come straight from
registers, which leaves ``8.333 - 3.8 - 0.25`` = 4.3 ns of clock-to-output and
wire. Ring ports have 18 ns of the 40 ns ring period both ways.

Test
----

Drogue-SPM has full scan. Every flip-flop is replaced by its scan twin
(``sg13g2_sdfrbpq_1``) at the floorplan stage, and the flow stops if one
has none. The replacement runs ahead of the supply connections, because the
tool's scan replacement crashes on this kit once the cells' supply pins are
on a net.

.. list-table:: Test inputs
   :header-rows: 1

   * - input
     - when high
   * - ``scan_en``
     - every flip-flop takes its scan input, every clock gate is open, and
       every SRAM's memory enables are held off
   * - ``test_mode``
     - each reset synchronizer passes its port straight to the flip-flops of
       its domain, while the reset views and the clock gates are unchanged

Mode ``shift`` of the constraints holds both inputs at 1 and runs both
clocks at 40 ns (25 MHz). Every port budget in shift, and the scan and test
budgets in every mode, are 40% of the clock's period. Both resets must be
held high during shift, since with ``test_mode`` high they clear chain
flip-flops directly. Sign-off times no capture with ``test_mode`` high.
Only the flow's own timing, which reads the constraints with both inputs
free, covers the reset bypass at the functional clocks. The ports' states
for a tester are given in the integration specification (Drogue-SPM
integration, section Test mode).

Chains
~~~~~~

The flip-flops form eight chains, chain ``i`` from ``scan_in[i]`` to
``scan_out[i]``. Chains 0 to 6 hold the ``clk`` flip-flops in seven pieces
of equal length, and chain 7 holds the ``ring_clk`` flip-flops alone. No
chain mixes the clocks, so shift has no path between them and needs no
lockup latch. A falling-edge flip-flop would need one, and the stitcher
stops on it (the design has none).

The chains are stitched by location after global placement, by the
project's own stitcher rather than the flow's scan planner, which mixes
clock domains and adds no lockup latches. The ``clk`` flip-flops are swept
in a serpentine over horizontal strips 60 um high and cut into seven pieces
of equal flop count. Each chain is then ordered nearest neighbour first
from its ``scan_in`` pin, over a grid of 25 um buckets. The RTL ties every
``scan_out`` low, and the stitcher puts the chain's last flip-flop in place
of the tie, through the port's buffer. The order changes with every layout
and is handed off with the scan netlist.

A synchronizer's first stage must feed its second stage and nothing else,
as the crossings check requires. The stitcher therefore keeps each second
stage right behind its first stage, so that the first stage's output
reaches only the second stage's data and scan inputs. No chain can then end
on a first stage, where it would drive a scan output. The design has six
synchronizers: the two reset synchronizers, the two views and the two
handshake synchronizers.

On run B3 the seven core chains held 1,470 or 1,471 flip-flops and chain 7
held 114, 10,408 in all. A load takes 1,471 shift cycles, 58.8 us at
25 MHz, and a tester pads chain 7 to that length.

SRAMs in shift
~~~~~~~~~~~~~~

Every SRAM wrapper gates the memory enables with ``scan_en``, so no macro
is read or written during shift, whatever the chains carry to its address
and data pins, and the contents survive it. With ``scan_en`` low the
enables follow the logic, so a capture cycle can access a macro. The
macros are in no chain and have no bypass.

Checks
~~~~~~

The layout check verifies on the placed database that every flip-flop is a scan
flip-flop whose scan enable comes from ``scan_en``, that the eight chains
run unbroken from ``scan_in[i]`` to ``scan_out[i]``, that the core chains
lie within two flip-flops of each other in length, that chain 7 holds
exactly the ``ring_clk`` flip-flops, that no chain ends on a first stage,
and that the chain order file agrees. The scan shift simulation shifts
patterns through every chain of the placed netlist in CI and of the final
netlist in ``make signoff``, and watches every macro enable. On run B3
every chain came out at its length with every bit as shifted in, and no
memory enable was high at any of 215,616 macro clock edges. Equivalence is
proved with ``scan_en`` and ``test_mode`` at 0.

Not provided
~~~~~~~~~~~~

Drogue-SPM has no scan compression and makes no use of the SRAMs'
built-in self-test, whose inputs the wrappers tie to 0. No ATPG patterns
exist and no fault coverage has been computed. Capture between the two
clocks and capture through the SRAMs are not defined.

Floorplan
---------

The macros cover 1.280 mm2:

.. list-table::
   :header-rows: 1

   * - macro
     - size (um)
     - count
     - area (mm2)
   * - 2P 256x32
     - 702.83 x 136.97
     - 6
     - 0.578
   * - 2P 512x32
     - 685.49 x 219.77
     - 1
     - 0.151
   * - 2P 256x16
     - 419.95 x 136.97
     - 3
     - 0.173
   * - 1P 512x64
     - 784.48 x 191.34
     - 2
     - 0.300
   * - 1P 64x64
     - 784.48 x 64.36
     - 1
     - 0.050
   * - 1P 256x16
     - 236.80 x 118.78
     - 1
     - 0.028

The plan estimated the standard cells after scan, tree and repair at
0.72 mm2, which gave a first core of 2260 x 1680 um (die 2280 x 1700 um).
The first synthesis of the full design held 57,900 logic cells (buffers and
ties aside), and its placement with scan and placement repair held 1.26 mm2
of cells, 67% of that core. A 53% utilization (cells and macros over core)
then needs a core of 4.8 mm2, so the outline grew to a core of 2540 x 1890
um (die 2560 x 1910 um, ratio 1.34) with the same columns and a centre of
971 um. The outline is fixed at RTL freeze from the standard-cell area of
the first routed run.

That run (B3 in the run records) held 88,773 standard cells in 1.454 mm2
with scan, the clock tree, repair buffers and antenna diodes in and filler
cells out, 57.1% of the grown core with the macros' 1.280 mm2. At 53% this
calls for a core of 5.16 mm2. With the ratio kept at 1.35, the frozen
outline is a core of 2636 x 1958 um in a die of 2656 x 1978 um, and the
columns keep their widths, so the extra width falls to the centre. Every
run from P9 to release 1.2 used it.

Release 1.2's tree (run R3) brought the standard cells down to 88,573 in
1.382 mm2, 51.7% of that core. Release 1.3 derives its outline again from
R3's areas. Cells and macros cover 2.662 mm2, so 53% to 54% calls for a
core of 5.022 to 4.929 mm2. The core here is the rows' box as the database
gives it, which is also what sign-off and the layout report divide by (R3:
2635.68 x 1954.26 um, 5.151 mm2). The outline aims at the middle of the
band, which holds cell area from 2.0% below to 1.6% above R3's on the core
chosen below. The band is the release's own, so that the requirements' 53%
is met with the macros' fixed share and without a second outline change.

The height gives way and the width stays. The columns hang from the north
band at fixed depths below the core's top edge, so the macros, the channels
between them (the 120 um channel under ``u_delay3`` included), the north
band and the pins on the north and west edges keep their places relative to
that edge. The centre between the columns carries the FFT and the buses from
the north pins, and the congestion map of R3 is at its highest at the
mouths of the west column's channels, so a narrower centre would crowd
them. The room lies in the south. R3's routed picture and congestion map
show empty rows along the south edge and in the corners below ``u_floor1``
and ``u_floor0``. On R3 the rows below y 78 um, the strip that the new
outline gives up, held 9,008 um2 of cells (665 cells), 1.6% of the row area
below y 50 um and 12.8% from 50 to 100 um, against 25 to 40% from 100 to
500 um. The cells there belong to the later FFT stages on their way to the
power unit (``u_fft.u_stage5`` to ``u_stage8``, stages 4 to 7 in the text
above, and the twiddle tables ``u_twiddle2`` and ``u_twiddle3``). Release 1.3 has 499 rows instead
of 517, a core of 2635.68 x 1886.22 um (4.971 mm2) in a die of 2656 x 1908
um (5.068 mm2, 1.39:1), 53.5% at R3's areas. The core box is set 10 um inside
every die edge, and the rows snap to the site grid inside it, so they run
from (10.08, 11.34) to (2645.76, 1897.56) um. The margins are then 10.08 um
west, 10.24 um east, 11.34 um south and 10.44 um north (12.40 um on R3).
The north pins stand on the die edge, and the west pins and the macros are
placed from the top of the rows. Below ``u_floor1`` 268.7 um of
rows remain (336.8 um on R3), and 464.2 um below ``u_floor0`` (532.3 um).

The supply pins stay on the south edge at the same x positions, since they
are spaced along the width. The TopMetal1 straps that carry the current
north become 68 um shorter, which lowers the drop at the north edge, where
it is largest (section Power grid). The outline is set in one place, the
flow configuration, which the layout check also reads. The hooks, the
checks and the reports read the core box from the database and place the
north band, the columns and the pins from it.

All macro pins lie on the bottom edge, so macros are used in R0 or MX, in
pairs whose pin edges face a shared channel of standard-cell rows. A channel
holds the macros' launch and capture registers, about 130 flip-flops for an
average and floor pair, and its address counters and butterflies. At about
64 um2 a scan flip-flop this is 8,300 um2 of a 56,000 um2 channel of 80 um,
which leaves the placement density of at most 60% room for repair and the
tree. Backs of macros stand 20 um apart. The west column, flush with the
core's west edge, holds the statistics, the history and the L2 and L5 bin
memories. The east column, flush with the east edge, holds the FFT delays
and the L1 bin memories. Both columns are 784.5 um wide. The stacks hang
from the north band, so the extra height of the grown core lies below them.

The north band, the top 250 um of the core (y 1647.6 to 1897.6 um on the
outline of release 1.3), holds the interface logic under the north pins. Its east part holds the ingress,
window and FFT stage 0 over delay 0 with the window macro. Its west part holds the consistency unit over the
statistics macro, beside the alarm and ring pins on the west edge. The FFT
runs down the east column (stages 1 and 2 in the delay 1 and 2 channel, stage
3 in the delay 3 channel) into the centre, which holds stages 4 to 7, the
complex multipliers, the squarer and the epoch unit next to the history
channel.

The delay 3 channel serves ``u_fft.u_stage4`` alone, because the L1 average
macro below it turns its back to the channel. At 80 um the channel held
0.038 mm2 at its 60% limit against the stage's 0.045 mm2, and global
placement put the rest of the stage under the average macro, next to the
stage that follows (run R2: 403 cells within 150 um above ``u_avg0`` and
472 below it). The router took those nets round the macro's west end, and
run B5 failed setup on one of them. The channel is therefore 120 um, which
holds the stage at the placement density of 50% (0.045 / (0.5 x 0.785 mm) =
114 um), and the average and floor pair below it stands 40 um lower.
Placement still sees no macro between two cells that it pulls apart, so
after global placement and again after legalization the flow moves the
cells of any FFT stage that lie within 150 um of both long edges of one
macro, on the side with fewer, past the macro's open end. The layout check
holds every stage to one side of every macro (item ``fft_stage_sides``). A
fence for the stage was tried first. Global placement diverged (GPL-0305)
with a fence that left the macros out of its bounding box, and with one
that took them in it placed cells inside the macro.

Power grid
~~~~~~~~~~

The block is supplied through five ``VDD`` and five ``VSS`` pins on
TopMetal2 along the south edge, each 30 um wide and centred on a TopMetal1
strap of its net. TopMetal2 wider than 30 um in both directions needs slits
(rule Slt.c, SG13G2 Layout Rules, section 7.3), and the grid has none, so
no TopMetal2 shape, pins included, may exceed that width. A ``VDD`` pin runs
up into the southern ``VDD`` strap of TopMetal2. A ``VSS`` pin stops 5 um
short of that strap; a TopMetal1 plate 28 um wide under it (below the 30 um
of rule Slt.c.TM1) carries its current under the ``VDD`` strap to the
southern ``VSS`` strap, with three TopVia2 arrays at the pin and three at
the strap (section Peak load below).

The grid was first sized for the workload power that run B3 measured at the
typical corner, 118.4 mW, which is 98.7 mA a rail at 1.2 V. That figure is
the average over the whole workload run, configuration and checks over the
ring included. Peak power, as the requirements define it, is the sustained
load alone, 169.3 mW (141.1 mA a rail); section Peak load below judges the
grid at it, and the figures down to that section are at 98.7 mA. The static drop
must stay within 1.6% (19.2 mV) at that current. At 1.25 times the current
(123.3 mA), no layer or cut may carry more than 70% of the DC current
density given in the kit's technology LEF. The figures below are for the
frozen core of 2636 x 1958 um. On run B3's core of 2540 x 1890 um they
differ by less than 0.2 mV.

.. list-table:: Layer data from the technology LEF
   :header-rows: 1

   * - layer
     - resistance
     - DC current density
     - 70% of it
   * - Metal1
     - 0.135 ohm/sq
     - 1 mA/um
     - 0.31 mA in a 0.44 um rail
   * - TopMetal1
     - 0.021 ohm/sq
     - 15 mA/um
     - 10.5 mA/um
   * - TopMetal2
     - 0.0145 ohm/sq
     - 16 mA/um
     - 11.2 mA/um
   * - Via1 to Via4
     - 20 ohm a cut
     - 0.4 mA a cut
     - 0.28 mA a cut
   * - TopVia1
     - 4 ohm a cut
     - 1.4 mA a cut
     - 0.98 mA a cut
   * - TopVia2
     - 2.2 ohm a cut
     - 10 mA a cut
     - 7.0 mA a cut

The TopMetal1 straps carry the current north from the south edge. There are
37 a net (38 for ``VSS``), so a strap carries 2.7 mA over 1950 um, or 5.1
ohm. The load is drawn evenly along its length, so the far end drops
I R / 2 = 6.8 mV.

A pin carries a fifth of the current, 19.7 mA, and feeds the strap it is
centred on directly. The rest of its 527 um share of the width is reached
along the southern TopMetal2 strap of its net, which carries 8.5 mA each
way, falling to nothing over 264 um (0.38 ohm), and drops 1.6 mV. Each
TopMetal1 strap then takes its 2.7 mA through the 20 TopVia2 cuts at its
crossing (0.11 ohm), another 0.3 mV. A ``VDD`` pin adds 0.25 mV between the
die edge and its strap. The first ``VSS`` pin and the last ``VDD`` pin from
the west serve 395 um on their outer side, which along the southern strap
alone would drop 4.2 mV. The TopMetal2 straps further north share that
current, and run B3's worst ``VSS`` drop lay far from either end of the core
(x 1819 um, y 1652 um).

A ``VSS`` pin reaches its TopMetal2 strap through its own TopVia2 array
(2.2 mV), 33 um of TopMetal1 (1.7 mV) and the array where that strap
crosses the southern ``VSS`` strap (1.9 mV), 5.8 mV in all. This is why
``VSS`` drops more than ``VDD``.

The Metal1 rails (0.31 ohm/um) are tied down at every TopMetal1 strap of
their net, so no point of a rail lies more than 35 um from a via stack. A
stack has two cuts a level, 42 ohm from Metal1 to TopMetal1. Run B3 has
about 6,400 stacks a net, so a stack carries 15 uA on average and drops
0.65 mV, and a rail drops 0.04 mV midway between two stacks.

.. list-table:: Static drop at 98.7 mA (mV)
   :header-rows: 1

   * - path
     - ``VDD``
     - ``VSS``
   * - TopMetal1 straps
     - 6.8
     - 6.8
   * - southern TopMetal2 strap
     - 1.6
     - 1.6
   * - TopVia2 at the crossings
     - 0.3
     - 0.3
   * - pin
     - 0.25
     - 5.8
   * - via stacks and rails
     - 0.7
     - 0.7
   * - total
     - 9.7 (0.81%)
     - 15.2 (1.27%)
   * - run B3, measured
     - 9.8 (0.82%)
     - 14.4 (1.20%)

The estimate leaves out the current that the mesh shares between straps,
yet it lies within 0.8 mV of the measurement. The 4.0 mV left on ``VSS``
must cover Metal5 at the SRAMs and clusters of load, where five times the
mean density at the stacks and rails adds 2.8 mV. At 1.25 times the
workload, run B3 measured 1.50% (18.0 mV) on ``VSS``.

These two pins serve a quarter of the width each, the others a fifth, so
they set the density in and near the pins. The figures are at 123.3 mA.

.. list-table:: Current density at 1.25 times the workload
   :header-rows: 1

   * - shape
     - current
     - share of the 70% limit
   * - end pin, 30 um of TopMetal2
     - 30.8 mA, 1.03 mA/um
     - 0.09
   * - southern TopMetal2 strap beside an end pin
     - 18.5 mA, 1.85 mA/um
     - 0.17
   * - TopMetal1 strap under a ``VSS`` end pin
     - 30.8 mA, 3.85 mA/um
     - 0.37
   * - TopVia2 array under a ``VSS`` end pin, 20 cuts
     - 1.54 mA a cut
     - 0.22
   * - TopMetal1 strap
     - 3.3 mA, 0.42 mA/um
     - 0.04
   * - Metal1 rail, either side of a stack
     - 9.6 uA
     - 0.03
   * - Via1 to Via4, TopVia1 cut
     - 9.6 uA
     - 0.03, 0.01

A 30 um pin would carry its share at 1.25 times the workload in 2.8 um of
width, so five pins a net at 30 um need no change in number or length. Run
B3 measured a worst share of 0.42 of the limit, on a Metal1 rail, with the
straps and vias at 0.30 or less.

Peak load
^^^^^^^^^

The requirements define peak power as the sustained workload: three bands
at full rate, the bin memories updated every frame and 64 estimates each
epoch. That is the workload run's full-rate phase, which the bench bounds
with two figures (``sustained_from_ns``, ``sustained_to_ns``: 216,381 to
254,773 ns, 38.4 us), and sign-off's power check reads the activity of that
window alone. On run R1's layout it gives 169.3 mW at the typical corner
(clock 63.0, sequential 57.9, combinational 16.5, macros 32.0), against
120.7 mW over the whole run: 141.1 mA a rail. The static drop at that
current was 14.3 mV (1.19%) on ``VDD`` and 21.3 mV (1.78%) on ``VSS``,
over the 19.2 mV limit.

Scaled to 141.1 mA, the estimate above gives 13.8 mV on ``VDD`` and
21.7 mV on ``VSS``, of which 8.3 mV is the ``VSS`` pin's path: its 20-cut
TopVia2 array (3.1 mV), 33 um of 8 um TopMetal1 (2.4 mV) and the array at
the southern ``VSS`` strap (2.7 mV), at 28.2 mA a pin. With the 28 um plate
and three arrays at each end (60 cuts, 0.037 ohm, and 1.2 squares of
TopMetal1, 0.025 ohm), the path drops 1.0 + 0.7 + 1.0 = 2.7 mV, and the
``VSS`` estimate falls to 16.1 mV (1.34%); run R2, with the plates,
measured 17.0 mV (1.42%) on ``VSS`` and 14.3 mV on ``VDD`` at the same
169.3 mW. At 1.25 times the peak an
end pin's 44.0 mA (a quarter of the width) gives the plate 1.57 mA/um (0.15
of the 70% limit) and an array 0.73 mA a cut (0.10), where the single array
and the 8 um strap would have reached 0.31 and 0.53.

The smaller clock tree (section Clock tree) lowers the peak. Run B8 read
133.5 mW at the sustained load (clock 27.3, sequential 57.7, combinational
16.6, macros 32.0), 111.2 mA a rail, and the grid as sized here gives
10.9 mV on ``VDD`` and 12.7 mV on ``VSS`` at that current, against the
12.4 mV and 13.2 mV that B8 measured. Release 1.2 (run R3) read 133.7 mW
(clock 27.5), 111.4 mA a rail: the same estimates to 0.1 mV, against the
12.8 mV and 13.3 mV measured (1.07% and 1.11%). The power grid script's
notes give the derivation at B8's current in the release commit and at
R3's after it.

Release 1.3's outline shortens the TopMetal1 straps from 1950 to about
1880 um (4.9 ohm), while the number of straps, their pitch and the supply
pins stay as they are. Run R5 read 133.3 mW on that outline (clock 27.4),
111.1 mA a rail, so a strap carries 3.0 mA and its far end drops 7.4 mV,
0.3 mV less than on R3's core; the estimate is 10.6 mV on ``VDD`` and
12.4 mV on ``VSS``. R5 measured 11.6 mV (0.97%) and 12.5 mV (1.04%) at the
sustained load, and 14.5 mV and 15.6 mV at 1.25 times it against the
limit of 24.0 mV. The worst ``VSS`` point lay in the north band (y 1690
um), 1631 um from the supply pins, and the worst ``VDD`` point at y 1202
um, with 13.7 mV in the north band. At 1.25 times the load the worst
current density was 0.35 of the 70% limit, on a ``VSS`` Metal1 rail
(R3: 0.40 on a ``VDD`` rail), and no strap or cut above Metal1 exceeded
0.15 of it (the project's IR report on R5).
