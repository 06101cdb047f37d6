Run B8: the planned clock tree, the FFT stage rule and the one-hot lookup
=========================================================================

Run B8 ran ``make final`` in a clean clone of commit 1c29560, with
``build/`` linked to an empty cache folder, from 01:35 to 03:19 (8
threads), then ``signoff run signoff/drogue_spm.toml -j 8 --record`` on
that build (to 03:52) and the project's own scripts as ``make signoff``
runs them. No file was changed or pulled into the clone. The commit
differs from release 1.1 (72cfd19, run R2) in the consistency unit's
seeded-flag lookup (one-hot identifier registers, d240e22), the floorplan
(a 120 um channel under ``u_delay3`` and the FFT stage rule, 29928a4 and
29712fa), the clock tree's buffers by level (0993ec7), the hand-off views
and CI.

The placement passed the layout check, 23 of 23, with ``fft_stage_sides``
reading "8 FFT stages, 0 split by a macro". After global placement the
stage rule moved 316 cells (stage 3 past ``u_delay2`` and ``u_delay3``,
stage 4 past ``u_avg0``), and 50 after legalization, with none left in the
second round. Early sign-off and the scan shift passed on that placement as
well.

Sign-off gave::

   PASS  slack        39 of 39 items passed
   FAIL  clocks       14 of 16 items passed
           fail slew/func/typ_1p20V_25C: 204.97 ps (at most 150), u_core_view.stage3$_DFF_PN0_/CLK; 7 of 10460 pins over
   PASS  power        4 of 4 items passed
   PASS  ir           2 of 2 items passed
   PASS  drc          3 of 3 items passed
   PASS  lvs          15 of 15 items passed
   N/A   record       18 figures were written to runs/signoff.csv, not compared
   SIGNOFF FAIL drogue_spm (not signed off): 27 passed; failed: clocks

The seven pins are ``ring_clk`` flip-flops. The tree builder took
``sg13g2_buf_8`` for the ring tree's last level, and one of its nets runs
some 900 um from its driver to ``u_core_view`` (225 fF at typical). Read
with placement estimates, 22 clock nets gave their pins more than 150 ps at
slow, every one behind an ``sg13g2_buf_8``. Commit 2603e01 sizes each tree
buffer by the slew at its pins after the tree is built; on B8's placement
that resized 41 buffers, and it has not been routed yet.

.. list-table:: Run B8 against run R2 (sign-off's report; power at typical over the sustained phase)
   :header-rows: 1

   * - figure
     - R2 (72cfd19)
     - B8 (1c29560)
   * - power
     - 169.3 mW
     - 133.5 mW
   * - clock network, sequential, combinational, macros
     - 63.0, 57.9, 16.5, 32.0 mW
     - 27.3, 57.7, 16.6, 32.0 mW
   * - clock tree cells and area
     - 4,211 cells, 0.148 mm2 (dummy loads included)
     - 2,937 cells, 0.055 mm2
   * - mean clock arrival at the registers, slow / typical / fast
     - 2.712 / 1.732 / 1.202 ns
     - 3.021 / 1.886 / 1.272 ns
   * - clock skew, port skew (slow)
     - 0.41 ns, 0.29 ns
     - 0.49 ns, 0.25 ns
   * - clock-pin slew, typical
     - 114 ps
     - 205 ps on 7 ``ring_clk`` pins (limit 150), 118 ps at most on ``clk`` leaves at slow
   * - setup, func, slow
     - +0.010 ns (``ch_data[20]``)
     - +0.137 ns (``rec_ready``); +0.723 ns at most from ``ch_data``
   * - hold, func, slow / typical / fast
     - +0.056 / +0.088 / +0.054 ns
     - +0.112 / +0.091 / +0.0486 ns
   * - static drop, ``VSS`` / ``VDD``
     - 17.0 mV (1.42%) / 14.3 mV (1.19%)
     - 13.2 mV (1.10%) / 12.4 mV (1.03%)
   * - standard cells
     - 90,086 cells, 1.473 mm2, 53.4%
     - 88,537 cells, 1.380 mm2, 51.6%
   * - logic cells at synthesis (size check)
     - 64,025
     - 63,705
   * - wire
     - 4.100 m
     - 4.137 m

The clock network read by ``make clock-tree`` on B8 (runs/tree_b8.rst)
adds up to sign-off's 27.264 mW: 14.6 mW in 1,955 leaves (1,835 of them
``sg13g2_buf_4``), 10.9 mW in 819 inner buffers, 1.2 mW in the SRAM
branch, 0.29 mW at the root, 0.22 mW in the ``ring_clk`` tree. The plan
(specification, section Clock tree) gave about 28.5 mW. The leaves drive
27 fF on average, with output transitions of 27 to 117 ps at slow.

The worst fast-corner hold, 0.0486 ns, is a scan-data hop inside FFT stage
4 (``stored_pair[12]`` to ``stored_pair[14]``), which the ECO stage had
repaired to 0.05 ns on its own extraction. Commit 2603e01 raises the ECO
stage's hold margin to 0.06 ns. The worst SRAM-pin hold is +0.112 ns at
slow and +0.055 ns at fast, and the pipeline clock gate's enable from
``ch_valid`` keeps +0.664 ns of setup at slow (R2: +0.606 ns).

The SRAM figures rest on the kit's Liberty models of each macro: macro
power (32.0 mW) is the typical view's, the only corner at which the power
check reads power, and the static drop draws that current at the macros'
supply pins. The SRAMs' timing at slow and fast is their own views'.

The project's own scripts
-------------------------

The own scripts ran on the final layout as ``make signoff`` runs them::

   scan shift on the final layout: pass
   scan shift self-test: pass
   four-state simulation of RTL and final netlist: pass
   TopMetal2 spacing and width: pass
   IR and current density: pass
   layout report: pass

The four-state run of the final netlist took 572 s. The IR report read
16.53 mV on ``VSS`` and 15.47 mV on ``VDD`` at 1.25 times the sustained
load (limit 24.0 mV), the worst current density 0.34 of 70% of the LEF's
limit on a ``VDD`` Metal1 rail, and 0.13 on TopMetal1
(runs/ir_drop_b8.png). Routed picture and congestion map:
runs/routed_b8.png, runs/congestion_b8.png (global route without
overflow, 15.5% of the resources in use).

``make handoff HANDOFF_RUN=B8`` on the build gave HANDOFF PASS in 736 s:
the abstract with 252 pins, the chains of 1,478 and 114 flops, the
standalone constraints at sign-off's slacks, and timing views whose 246
clocked ports read 9 to 21 fs less slack than flat timing as sign-off
times it, for setup and hold at both corners and both loads.

Not run on B8: ``signoff run --release``, since the run failed the clocks
check, and the DRC extra decks.
