Clock tree of run R3
====================

Run R3 (commit 08f83fb, the layout of release 1.2) built the tree to the
specification's plan as run B8 did, with two post-tree steps added: the
chains of buffers that feed flip-flops far from their tree buffer
(08f83fb), and the sizing of tree buffers by the slew at their pins
(2603e01). ``make clock-tree`` read the routed database with sign-off's
extraction and per-instance power, and the tables below are its output
(runs/tree_r3_tables.rst). The classes add up to sign-off's clock group,
27.541 mW over 2,949 cells, against run B8's 27.264 mW over 2,937
(runs/tree_b8.rst) and run R2's 62.988 mW over 4,211 (runs/tree_r2.rst).

* The post-tree hook fed five groups of ``ring_clk`` flip-flops (15 in
  all, 810 to 925 um from their driver) through 12 buffers, and gave 36
  tree buffers the next larger size for the slew at their pins on the
  placement estimate (CTS log of R3).
* The 1,955 leaves take 14.7 mW (B8: 14.6 mW). They drive 27 fF on
  average (100.4 fF at most), of which 15.8 fF are clock pins; their
  transitions are 27 to 115 ps at slow and 17 to 72 ps at typical. Of the
  leaves, 82 are ``sg13g2_buf_16`` and 49 ``sg13g2_buf_8``.
* The 819 inner buffers take 11.0 mW (B8: 10.9 mW); 34 of them are now
  ``sg13g2_buf_16``.
* The ``ring_clk`` tree has 77 cells and 0.25 mW. Its worst clock pin reads
  90 ps at typical (B8: 205 ps) and 151 ps at slow; sign-off's limit of
  150 ps is at typical.
* Register clock arrivals are 2.867 to 3.349 ns at slow (mean 3.035) and
  1.792 to 2.102 ns at typical (mean 1.896); ``ring_clk`` 1.033 to
  1.599 ns at slow (mean 1.118), the chained flip-flops being the latest.
* The seven clock gates take 0.023 mW, the SRAM branch (72 cells) 1.24 mW,
  the root and trunk (19 cells) 0.29 mW.

.. include:: tree_r3_tables.rst
