Trial C1: tree leaves of sg13g2_buf_4
=====================================

The area breakdown of run B3 (runs/area_b3.rst) showed 0.124 mm2 of clock
tree and 0.017 mm2 of dummy loads, all of ``sg13g2_buf_16``. The tree
builder had no buffer list and logged::

   [INFO CTS-0050] Root buffer is sg13g2_buf_16.
   [INFO CTS-0051] Sink buffer is sg13g2_buf_16.
   [INFO CTS-0049] Characterization buffer is sg13g2_buf_16.

A leaf drives at most 8 sinks (the kit's fanout limit), some 25 fF of pins
and a short wire, which a 45 um2 buffer is far too strong for. The class
came from a setting, not from the design.

The clock tree stage of commit 2eedaff was run three times on run B4's
placement, each in a build folder of its own, and the trees were timed with
propagated clocks on placement estimates, one corner a session:

.. list-table::
   :header-rows: 1

   * - tree
     - tree cells
     - tree area (um2)
     - skew (ns, clk)
     - setup WNS / TNS slow (ns)
     - hold WNS fast (ns)
     - clock-pin slew, 99th percentile at typical (ps)
   * - stock (run B4)
     - 4,058
     - 142,184
     - 1.451
     - -0.322 / -7.77
     - -0.021
     - 43
   * - ``CTS_BUF_LIST`` of buf_2 to buf_16
     - 4,058
     - 142,184
     - 1.451
     - -0.322 / -7.77
     - -0.021
     - 43
   * - C1: buf_4, buf_8, buf_16, leaves buf_4
     - 4,055
     - 86,844
     - 1.267
     - -0.316 / -5.87
     - -0.022
     - 64

A buffer list alone changed nothing: the builder still took buf_16 for the
root, the leaves and its characterization. Naming ``sg13g2_buf_4`` as the
sink-clustering buffer (through ``CTS_ARGS``, which then repeats the flow's
own arguments) took 55,000 um2 off the tree at the same setup and hold.
The worst clock-pin slews, about 260 ps on the ring node's flops, are the
same in all three and come from the placement estimate of the ring clock's
nets; sign-off measured 134 ps at typical on run B3's routed tree. The
setting went into commit a02712b. Routing and extraction of the new tree
were not judged in this trial.
