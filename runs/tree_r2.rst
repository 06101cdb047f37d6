Clock tree of run R2
====================

Run R2 (release 1.1, commit 72cfd19) spent 63.0 mW of its 169.3 mW in the
clock network, at typical over the workload's sustained phase, as sign-off's
power check reads it. Its tree was built before the buffers of each level
were set, and the tree builder took ``sg13g2_buf_16`` for the root, every
level and every leaf. ``make clock-tree`` read the routed database with
sign-off's extraction and per-instance power, and the tables below are its
output (runs/tree_r2_tables.rst).

The classes add up to sign-off's clock group, 62.988 mW over 4,211 cells.
The group holds the tree buffers, the clock gates and the dummy loads, and
no register: a flip-flop's own clock-pin power is in the sequential group
(57.9 mW), while the switching power of its pin capacitance is counted on
the leaf that drives it (4.4 mW).

* The buffers' own internal power is most of it: 39.9 mW in the tree
  buffers and 3.9 mW in the dummy loads, against 19.2 mW of switching.
* The 1,967 leaves take 36.7 mW. A running ``sg13g2_buf_16`` leaf costs
  16.5 uW of internal power and 5.1 uW of switching at 120 MHz, and drives
  31.7 fF on average (92.5 fF at most) of which 15.7 fF are clock pins. Its
  own input, 17.3 fF, is about as large as its whole load, and its
  transition stays at 17 to 36 ps at typical.
* The 780 inner buffers take 20.6 mW. Level 19 alone, 272 buffers that
  drive 79 mm of wire and six leaf inputs each, takes 11.5 mW.
* The tree is 19 to 24 levels deep from the port, since the tree builder
  puts a buffer every 100 um along the long branches. Register clock
  arrivals are 2.612 to 3.023 ns at slow (mean 2.712) and 1.668 to 1.902 ns
  at typical (mean 1.732), as sign-off's clocks check reads them.
* The SRAM branch (70 cells) takes 1.2 mW, the ``ring_clk`` tree 0.35 mW,
  the seven clock gates 0.02 mW. 269 leaves and 112 inner buffers behind the
  gates are still for the whole workload.

The specification's clock tree plan (section Clock tree) takes its buffer
power per cell and its loads from these tables.

.. include:: tree_r2_tables.rst
