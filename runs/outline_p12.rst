Runs P12, K4 and K5: the outline of release 1.3 at placement and global route
=============================================================================

Run P12 is the first placement and global route of the 2656 x 1908 um
outline (commit ae65be4, release 1.2's tree hooks). K4 and K5 rebuild the
tree and the global route from P12's placement with the tree hooks of the
next commits. K4 (the work tree of 0d29525 without the clock-gate enables
and margins) chains every far clock load; K5 (0d29525 with faa26d7's
parasitics update) adds the buffered clock-gate enables and the setup
margin of 0.10 ns. P12 ran at 8 threads, K4 and K5 at 6, so K5 is not
the release run's result bit for bit. Setup and hold are the flow's own
reading at slow with the flow's constraints (``scan_en`` and
``test_mode`` free); the func column is a separate reading with the
project constraints in ``func`` (case analysis on both), at slow, on the
same parasitics estimate. Power and tree cells are read at typical with
run R3's activity annotated by name, so new cells take the default, and
are estimates. R3's row is the same reading of R3's global route.

Placement
---------

P12's placement passed all 23 items of the layout check at 51.5% (82,020
cells, 1.279 mm2, before the tree and its repairs). The rows below y 78 um
held 9,183 um2 (R3: 9,008 um2), 1.3% of the rows below y 50 um and 15.4%
from 50 to 100 um. The density map (runs/density_p12.png) shows the same
empty corners below ``u_floor1`` and east of the southern logic as R3, and
no row over its share next to the macros.

At the tree
-----------

::

    P12  corner slow: setup WNS -0.788 ns, TNS -86.736 ns, hold WNS 0.098 ns, TNS 0.000 ns
    K4   corner slow: setup WNS -0.990 ns, TNS -116.112 ns, hold WNS 0.115 ns, TNS 0.000 ns
    K5   corner slow: setup WNS -0.231 ns, TNS -12.976 ns, hold WNS 0.115 ns, TNS 0.000 ns
    K5   clock gates: 7 enables given a buffer

In ``func`` the worst path of P12 and K4 was the consistency unit's
pipeline gate: ``ch_valid`` through an ``sg13g2_inv_16`` to an
``sg13g2_nand3b_1`` 670 um from the gate, whose output took 1.32 ns
over the wire (P12 -0.93 ns, K4 -1.05 ns; R3 -0.37 ns). All seven gates
had their enable driver 173 to 711 um away. K5 met every ``func`` path at
the tree (worst +0.03 ns, the record queue from ``rec_ready``).

Clock nets over 150 ps at slow on the placement estimate, every load pin
counted:

.. list-table::
   :header-rows: 1

   * - run
     - nets over 150 ps
     - worst
   * - R3 (release 1.2, its own placement)
     - 19
     - 0.515 ns, ``clk`` port net
   * - P12
     - 12
     - 0.493 ns, ``clk`` port net; ``ring_clk`` 0.347 ns
   * - K4, K5
     - 6
     - 0.167 ns, ``clk`` port net

K4 and K5 built 43 groups with 64 chain buffers and resized 6 tree
buffers (P12: 6 groups, 14 buffers, 18 resized). The chains put some
branches later: 10,129 of 10,346 flip-flops lie within 0.3 ns of the mean
(P12: all), with the mean at 3.239 ns against 3.170 ns on the flow's
estimate.

At global route
---------------

.. list-table::
   :header-rows: 1

   * - run
     - setup (flow)
     - func, worst / pipeline gate
     - hold slow / fast
     - overflow
     - wire
     - hold buffers
     - clock power, total (estimate)
     - tree cells
   * - R3
     - -0.151 ns
     - +0.25 / +0.57 ns
     - +0.063 / +0.040 ns
     - 0
     - 5.536 m
     - 618
     - 28.0, 134 mW
     - 2,949
   * - P12
     - -0.384 ns (one endpoint, the gate)
     - -0.18 / -0.18 ns
     - +0.094 / +0.040 ns
     - 0
     - 5.476 m
     - 435
     - 27.4, 134 mW
     - 2,930
   * - K4
     - -0.695 ns
     - -0.58 / -0.58 ns
     - +0.135 / +0.040 ns
     - 0
     - 5.484 m
     - not read
     - not read
     - not read
   * - K5
     - -0.089 ns (``u_delay2`` write enable, a scan path)
     - +0.19 / +0.69 ns
     - +0.135 / +0.040 ns
     - 0
     - 5.485 m
     - 97
     - 28.0, 134 mW
     - 2,982

Repair at global route left P12's gating check unchanged at -0.383 ns
over 419 iterations, which is why the enable is buffered by the post-tree
hook rather than left to repair. The congestion map of K5
(runs/congestion_k5.png) matches R3's: the hottest tiles are at the
mouths of the west column's channels east of ``u_hist0`` and ``u_avg1``,
with no overflow on any layer. K5's setup margin keeps the ``rec_ready``
paths at +0.19 ns, where P12 had +0.09 ns.

Not read here: routed timing, drop and power; these are the release
run's (runs/back_r5.rst).
