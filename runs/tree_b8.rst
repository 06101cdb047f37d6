Clock tree of run B8
====================

Run B8 (commit 1c29560) built the tree to the specification's plan:
``sg13g2_buf_4`` leaves, ``sg13g2_buf_8`` inner levels, ``sg13g2_buf_16`` at
the root and no dummy loads. ``make clock-tree`` read the routed database
with sign-off's extraction and per-instance power, and the tables below are
its output (runs/tree_b8_tables.rst). The classes add up to sign-off's
clock group, 27.264 mW over 2,937 cells, against run R2's 62.988 mW over
4,211 (runs/tree_r2.rst).

* The 1,955 leaves take 14.6 mW (R2: 36.7 mW). A running leaf costs 7.5 uW
  in all, and the leaves drive 27 fF on average (95.5 fF at most), of which
  15.8 fF are clock pins. Their transitions are 27 to 117 ps at slow and
  17 to 73 ps at typical.
* The 819 inner buffers take 10.9 mW (R2: 20.6 mW); their inputs load the
  tree with 15.9 pF, against 48.7 pF of pins on R2's inner levels.
* The tree builder kept ``sg13g2_buf_16`` and ``sg13g2_buf_8`` for 120 of
  the leaves, where a cluster has a long net.
* Register clock arrivals are 2.853 to 3.345 ns at slow (mean 3.021) and
  1.782 to 2.091 ns at typical (mean 1.886), 0.31 and 0.15 ns later than
  R2's means.
* The ``ring_clk`` tree took ``sg13g2_buf_8`` for all but its root, and
  its leaves reach 205 ps at typical on the longest net (225 fF), over
  sign-off's clock-pin limit (runs/back_b8.rst).
* The seven clock gates drive 17 fF of pins and 1.4 fF of wire each on
  average.

.. include:: tree_b8_tables.rst
