Trials K1 to K3: clock tree buffers by level
============================================

The reading of run R2's tree (runs/tree_r2.rst) put 63.0 mW of the block's
169.3 mW in the clock network, most of it the internal power of
``sg13g2_buf_16`` in every leaf and inner level. The tree builder had no
buffer set for any level, and logged::

   [INFO CTS-0050] Root buffer is sg13g2_buf_16.
   [INFO CTS-0051] Sink buffer is sg13g2_buf_16.

Each trial took run R2's placement (commit 91c242d, the same netlist and
floorplan), changed one setting of the tree over the trial before it, and
ran the clock tree stage and global routing in a build folder of its own on
four threads. Power is OpenSTA's at typical with R2's workload activity
(sign-off's activity file of R2, applied by name, so the new tree cells take
the clock's own activity) and wires estimated from placement; on R2's own
tree stage this read 63.9 mW for the clock network against sign-off's
63.0 mW on the routed layout. Timing is the flow's own report at the slow
and fast corners after the repairs of each stage.

.. list-table::
   :header-rows: 1

   * - trial
     - change
     - tree cells (area)
     - clock / block power
     - flip-flop clock arrival at slow, after the tree
     - setup slow, tree / global route
     - hold slow / fast, global route
     - hold buffers, tree + global route
   * - R2
     - as built
     - 4,211 (148,309 um2)
     - 63.9 / 170 mW
     - 3.010 to 3.541 ns, mean 3.185
     - -0.308 / +0.011 ns
     - +0.041 / +0.040 ns
     - 723 + 467
   * - K1
     - leaves ``sg13g2_buf_4``
     - 4,209 (90,049 um2)
     - 39.2 / 145 mW
     - 2.928 to 3.454 ns, mean 3.183
     - -0.253 / -0.010 ns
     - +0.044 / +0.040 ns
     - 626 + 445
   * - K2
     - K1, inner levels ``sg13g2_buf_8``, root ``sg13g2_buf_16``
     - 4,213 (70,691 um2)
     - 32.8 / 139 mW
     - 3.240 to 3.653 ns, mean 3.371
     - -0.369 / +0.007 ns
     - +0.094 / +0.040 ns
     - 604 + 514
   * - K3
     - K2 without dummy loads
     - 2,909 (53,998 um2)
     - 27.7 / 133 mW
     - 3.218 to 3.645 ns, mean 3.370
     - -0.357 / -0.003 ns
     - +0.086 / +0.040 ns
     - 446 + 537

Global routing had no overflow in any of them (usage 15.3%). The smaller
leaves cut 24.7 mW alone. The inner ``sg13g2_buf_8`` took off 6.4 mW more and
lengthened the insertion by 0.19 ns at slow, while the registers' arrivals
drew closer (a spread of 0.41 ns against 0.53 ns). Without the dummy loads
the tree lost 1,304 cells and 5.1 mW, and the spread stayed at 0.43 ns.
Setup at global route stayed within 0.02 ns of R2's in every trial.

K3 went into flow/back.mk. The tree builder has no command that resizes
the tree's buffers once routing estimates exist (repair_design and
repair_timing leave clock nets alone, and repair_clock_nets only buffers
long wires), so the sizes stand as the levels set them, and the routed
runs measure their loads and transitions. The trials were not routed in
detail, and their power does not rest on an extraction.
