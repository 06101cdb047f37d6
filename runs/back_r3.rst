Run R3: release 1.2, the clock network at 27.5 mW
=================================================

Run R3 ran ``make signoff`` in a clean clone of commit 08f83fb, with
``build/`` linked to an empty cache folder, from 05:07 to 07:58 (8
threads; the flow to GDS until 07:09). No file was changed or pulled into
the clone during the run. The commit differs from run B8's (1c29560) in
the post-tree hook alone: tree buffers are sized by the slew at their pins
(2603e01), flip-flops far from their tree buffer are fed by a chain of
buffers (08f83fb), and the ECO stage's hold margin is 0.06 ns (2603e01).
The outline, the RTL, the constraints and the limits are release 1.1's
and B8's.

Judging the change before routing
---------------------------------

The chains were judged on run B8's tree database (4_cts.odb) at the
placement estimate, at slow, before the run: 15 register clock pins over
150 ps (0.28 to 0.34 ns, every one a ``ring_clk`` flip-flop at the west
edge) before, none after; the ``ring_clk`` arrivals went from 1.272 to
1.493 ns to 1.272 to 1.863 ns, those of ``clk`` were unchanged, and so
were the worst setup and hold on that estimate. The sizing step alone, on
the same database, left 21 clock nets over 150 ps at slow, the same five
``ring_clk`` nets among them at 0.28 to 0.34 ns: the wire, not the
driver, set their slew.

The run's own stages then read, against run B8's::

   CTS, after repair, slow:  setup WNS -0.475 ns, hold WNS 0.041 ns   (B8: -0.477, 0.041)
   global route, slow:       setup WNS -0.151 ns, hold WNS 0.063 ns   (B8: -0.214, 0.090)
   global route, fast:       hold WNS 0.040 ns                        (B8: 0.040)
   ECO before repair, slow:  setup WNS -0.177 ns, hold WNS -0.018 ns  (B8: -0.117, -0.020)
   ECO after repair, slow:   setup WNS -0.092 ns, hold WNS 0.061 ns   (B8: -0.122, 0.112)
   ECO after repair, fast:   hold WNS 0.058 ns                        (B8: 0.050)

These are the flow's readings on its own extraction; sign-off reads setup
some 0.29 ns better on the same layout. Global route ended without
overflow (15.5% of the resources in use, runs/congestion_r3.png), and the
detailed route with no violation.

Sign-off
--------

Sign-off in ``make signoff`` passed every check but one::

   PASS  slack        39 of 39 items passed
   PASS  clocks       16 of 16 items passed
   PASS  power        4 of 4 items passed
   PASS  ir           2 of 2 items passed
   PASS  drc          3 of 3 items passed
   PASS  lvs          15 of 15 items passed
   FAIL  record       19 of 20 items passed
           fail excepted_endpoints: 4654, recorded as 4656 (within 0.02)
   SIGNOFF FAIL drogue_spm (not signed off): 28 passed; failed: record

``runs/signoff.csv`` held run B8's figures, and the chains changed the
count of endpoints under exceptions by two. The 18 figures were recorded
from R3's build with ``signoff run signoff/drogue_spm.toml --record --only
bench,size,placement,routing,power,slack,constrained,exceptions`` and
committed as f5f638a, which differs from 08f83fb in that file and in the
specification's text alone. The release verdicts are those of commit
f5f638a (below).

.. list-table:: Run R3 against release 1.1 (run R2), sign-off's report; power at typical over the sustained phase
   :header-rows: 1

   * - figure
     - R2 (72cfd19, release 1.1)
     - R3 (08f83fb, layout of release 1.2)
   * - power
     - 169.3 mW
     - 133.7 mW
   * - clock network, sequential, combinational, macros
     - 63.0, 57.9, 16.5, 32.0 mW
     - 27.5, 57.7, 16.5, 32.0 mW
   * - clock tree cells and area
     - 4,211 cells, 0.148 mm2 (1,291 dummy loads among them)
     - 2,949 cells, 0.056 mm2
   * - mean clock arrival at the registers (insertion), slow / typical / fast
     - 2.712 / 1.732 / 1.202 ns
     - 3.035 / 1.896 / 1.279 ns
   * - clock skew; port skew of ``clk`` / ``ring_clk`` (slow)
     - 0.41 ns; 0.29 ns / 0.04 ns
     - 0.57 ns; 0.26 ns (bound 0.5) / 0.48 ns (bound 1.2)
   * - clock-pin slew, typical
     - 114 ps
     - 90 ps
   * - setup, func, slow
     - +0.010 ns (``ch_data[20]``)
     - +0.196 ns (``rec_ready``); +1.016 ns at most from ``ch_data``
   * - setup, shift, slow
     - +3.767 ns
     - +3.998 ns
   * - hold, slow / typical / fast (worst of both modes)
     - +0.056 / +0.088 / +0.054 ns
     - +0.061 / +0.078 / +0.054 ns
   * - static drop at the sustained load, ``VSS`` / ``VDD``
     - 17.0 mV (1.42%) / 14.3 mV (1.19%)
     - 13.3 mV (1.11%) / 12.8 mV (1.07%)
   * - current density at 1.25 times that load (of 70% of the LEF limit)
     - 0.44 (Metal1 rail)
     - 0.40 (``VDD`` Metal1 rail)
   * - standard cells, area, utilization
     - 90,086 cells, 1.473 mm2, 53.4%
     - 88,573 cells, 1.382 mm2, 51.7%
   * - logic cells at synthesis (size check)
     - 64,025
     - 63,705
   * - wire, vias
     - 4.100 m
     - 4.136 m, 528,398 vias

The worst setup path is the ``rec_ready`` input into the record queue. The
worst fast hold, 0.054 ns, is a scan-data hop inside FFT stage 6
(``newest[25]`` to ``line[0][347]``), the same in both modes; the worst at
slow and typical is the data input ``A_DIN[46]`` of ``u_delay3``
(+0.061 ns at slow). The pipeline clock gate's enable from ``ch_valid``
keeps +0.505 ns of setup at slow (B8: +0.664, R2: +0.606 ns). The
``ring_clk`` port skew rose from B8's 0.14 ns (R2: 0.04 ns) to 0.48 ns, since the chained
``ring_out_data`` flip-flops are now the latest port registers; the bound
is 1.2 ns.

The clock network read by class and level is runs/tree_r3.rst: 14.7 mW in
the leaves, 11.0 mW in the inner levels, 1.24 mW in the SRAM branch,
0.29 mW at the root and trunk, 0.25 mW in the ``ring_clk`` tree and
0.02 mW in the clock gates, 27.541 mW in all, as sign-off's clock group.

The SRAM figures rest on the kit's Liberty models of each macro: the macro
power (32.0 mW) is the typical view's, the only corner at which the power
check reads power, and the static drop and the current density draw that
current at the macros' supply pins. The SRAMs' timing at slow and fast is
their own views'.

The project's own scripts
-------------------------

The own scripts ran on the final layout as ``make signoff`` runs them::

   scan shift on the final layout: pass
   scan shift self-test: pass
   four-state simulation of RTL and final netlist: pass
   TopMetal2 spacing and width: pass
   IR and current density: pass
   layout report: pass

The IR report at 1.25 times the sustained load (167.1 mW) read 16.58 mV on
``VSS`` and 16.02 mV on ``VDD`` (limit 24.0 mV); the worst current density
is 0.40 of 70% of the LEF's limit, on a ``VDD`` Metal1 rail at x 1951,
y 1270 um beside the east column (B8: 0.34), and no via or strap is over
0.17 (runs/ir_drop_r3.png). Routed picture and congestion map:
runs/routed_r3.png, runs/congestion_r3.png.

Release 1.2 on commit f5f638a
-----------------------------

The clone was then checked out at f5f638a (``git pull``, no other change)
and ``make signoff`` run again on R3's build, from 07:59 to 08:52. The flow
stages were up to date but the GDS merge, which ran again from the same
``6_final`` database (its log, ``6_1_merge.log``, was rewritten); the whole
sign-off and every own script then ran again::

   PASS  record       20 of 20 items passed
   SIGNOFF PASS drogue_spm: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults

   signoff run: pass
   scan shift on the final layout: pass
   scan shift self-test: pass
   four-state simulation of RTL and final netlist: pass
   TopMetal2 spacing and width: pass
   IR and current density: pass
   layout report: pass

Of the 71 figures that the record run on the first build also read, all
but the RTL simulation's run time were equal, and so were the drop, clock,
DRC and mutant figures of the first sign-off. ``signoff run signoff/drogue_spm.toml -j 8 --release --out
build/signoff_release`` on the build, from 08:52 to 09:25, gave::

   SIGNOFF PASS drogue_spm: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults
           note: the kit's extra rules were not run: this is a release of over 10,000 cells
           note: density was not checked

``make handoff HANDOFF_RUN=R3``, from 09:25 to 09:37, gave HANDOFF PASS:
the abstract with 252 pins (250 signal) equal to the layout, the chains of
7 x 1,478 and 114 flops, the standalone constraints at the project
constraints' slacks in both modes at both corners, and timing views whose
246 clocked ports read 7 to 21 fs less slack than flat timing as sign-off
times it, for setup and hold at both corners and both loads. Every
self-test's broken copy was refused. Sign-off's lock check is not
applicable in the clone, which has no lock folder beside it; ``signoff
lock`` in the project's own folder gives LOCK PASS.

Run R4: make signoff from a clean clone of f5f638a
--------------------------------------------------

Run R4 ran ``make signoff`` in a clean clone of the release commit
f5f638a, with ``build/`` linked to another empty cache folder, from 08:00
to 10:48 (8 threads, beside the second sign-off of R3 until 08:52 and
the release bars and hand-off of R3 until 09:37). No file was changed or
pulled into the clone. Its final database (``6_final.odb``) and netlist
(``6_final.v``) are byte for byte those of R3, and sign-off gave::

   PASS  record       20 of 20 items passed
   SIGNOFF PASS drogue_spm: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults

with every one of its 99 figures equal to R3's but the RTL simulation's
run time. Every own script passed, as on R3, and the IR report read the
same figures. The release bars and the hand-off were not run again on
R4's build: they ran on R3's, whose layout is the same.
