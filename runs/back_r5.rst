Run R5: release 1.3 candidate on the 2656 x 1908 um outline
===========================================================

Run R5 ran ``make signoff`` in a clean clone of commit faa26d7, with
``build/`` linked to an empty cache folder, from 12:54 to 15:03 (8
threads; the flow to GDS in 5,371 s). Against release 1.2 (run R3,
08f83fb) the commit changes the outline (2656 x 1908 um, 499 rows), chains
every far clock load (tree buffers too, and the port nets from their
pins), buffers each clock gate's enable beside its driver when the driver
stands over 150 um away, and keeps a setup margin of 0.10 ns in the
repairs at the tree, at global route and in the ECO stage. The RTL, the
constraints and the limits are release 1.2's. Its placement, tree and
global route read as runs P12 and K5 had (runs/outline_p12.rst)::

   CTS, after repair, slow:  setup WNS -0.231 ns, TNS -12.976 ns, hold WNS 0.115 ns
   global route, slow:       setup WNS -0.089 ns, TNS -0.286 ns, hold WNS 0.135 ns
   global route, fast:       hold WNS 0.040 ns
   ECO before repair, slow:  setup WNS -0.247 ns, hold WNS -0.020 ns
   ECO after repair, slow:   setup WNS -0.226 ns, hold WNS 0.170 ns
   ECO after repair, fast:   hold WNS 0.054 ns

These are the flow's readings with ``scan_en`` and ``test_mode`` free.
Global route ended without overflow and the detailed route (1,853 s,
against R3's 2,497 s) with no violation.

Sign-off
--------

Sign-off passed every check but the record::

   PASS  slack        39 of 39 items passed
   PASS  clocks       16 of 16 items passed
   PASS  power        4 of 4 items passed
   PASS  ir           2 of 2 items passed
   PASS  drc          3 of 3 items passed
   PASS  lvs          15 of 15 items passed
   FAIL  record       16 of 20 items passed
           fail 1 figures are not in runs/signoff.csv (--record writes them): die_aspect
           fail 4.9715e+06, recorded as 5.1508e+06 (within 1.03e+05)
           fail 5.0676e+06, recorded as 5.2536e+06 (within 1.05e+05)
           fail 4662, recorded as 4654 (within 0.02)
   SIGNOFF FAIL drogue_spm (not signed off): 28 passed; failed: record

The record failures are the new outline's core and die areas, the new
aspect goal and four more endpoints under exceptions (the buffered gate
enables). The die goal (5,067,648 um2 against 5,020,000 to 5,115,000),
utilization (53.36%) and the aspect (1.39) passed as goals. The lock check
had nothing to compare in the clone, which has no locked folder beside it;
``signoff lock`` in the project's folder gives LOCK PASS.

Worst slacks (ns)::

   func  slow  setup +0.348  u_consist.u_record_queue.data[54] from rec_ready
   func  slow  hold  +0.170  u_fft.u_delay0 B_DIN[14]
   func  typ   hold  +0.097
   func  fast  hold  +0.042  u_consist.in_id[1] from ch_data[17]
   shift fast  hold  +0.042  the same path
   func  slow  every path from ch_data  +0.795
   func  slow  pipeline gate enable     +0.683

The own scripts passed but the clock-tree table and its self-test::

   scan shift on the final layout: pass
   four-state simulation of RTL and final netlist: pass
   TopMetal2 spacing and width: pass
   IR and current density: pass
   layout report: pass
   clock tree table and load transitions: FAIL
   clock tree self-test: FAIL

   FAIL 3 clock nets over 0.225 ns at slow_1p08V_125C: clknet_8_239_0_clk_regs 0.305 ns at
     clkbuf_leaf_878_clk_regs/A, tree_far_buffer_56_net18506 0.299 ns at tree_far_buffer_5518511/A,
     clknet_8_17_0_clk_regs 0.238 ns at tree_sink_buffer_12118449/A
   FAIL 6 clock nets over 0.150 ns at typ_1p20V_25C: clknet_8_239_0_clk_regs 0.231 ns, ...

Three misses
------------

The fast hold of +0.042 ns is under the release's +0.05 ns. The port
delays count from the register nearest the mean clock arrival, chosen when
the constraints are read. The ECO stage read them before its extraction,
with both corners loaded and the test inputs free, and picked another
register than sign-off does, which reads one corner at a time in mode
func with the extraction in: the stage read this input at +0.06 ns. A
fourth ECO round now reads the constraints after the extraction, with the
fast corner alone and ``SIGNOFF_MODE`` at func (baaa508). On R5's final
database it read +0.037 ns before repair, which confirms the cause.

The clock nets over their transition figures were routed round macro
columns. ``clknet_8_239_0_clk_regs`` runs from a buffer above ``u_delay2``
to leaf buffers below ``u_delay3``, 300 um apart, and its global route went
round the column's open end on Metal2 and Metal3 (234 fF of wire, about
1.6 mm); ``tree_far_buffer_56_net18506``, a chain stage, crossed
``u_avg1`` and ``u_floor2`` the same way (254 fF). The placement estimate
takes these wires straight across the SRAMs, so neither the chain step nor
the sizing step saw them: R5's tree database read 6 nets over 150 ps at
slow on that estimate, none of them these.

The clock-tree self-test failed on its own fault: the case that gives a
leaf a dummy load's name stopped the substitution at the first dot of a
gated clock's leaf, and the table then refused it for a missing power
line. The case now replaces the whole name (acf6249), and all 20 cases
pass on R5's dumps.

Second pass
-----------

The clone was then brought to acf6249, which adds the fourth ECO round
and the self-test's fix, and ``make signoff`` ran again on the same build
from 15:02 to 16:22 (4,820 s). The hooks up to routing were unchanged, so
the flow kept R5's placement, tree and routes and ran the final stage
again from the routed database::

   ECO after the third round, fast corner alone, corner fast: ... hold WNS 0.037 ns
   ECO fourth: 10 instances new, moved or resized, 20 nets to route again

Sign-off again passed every check but the record (28 passed), and every
own script but the clock-tree table, whose self-test now passed. Fast hold
rose only to +0.043 ns (``u_consist.u_seeded.lower[0]`` from
``ch_data[19]``), because the repair times its new buffers on estimated
wires: on the same database a standalone run of the round read +0.062 ns
on that estimate and +0.040 ns once the buffers were routed and
extracted, and a second pass on the extraction saw the path at +0.060 ns
and added nothing. The round now repairs 0.02 ns further beyond its
margin at each of up to three passes, with an extraction after each; that
version (59ac258) has been run standalone on R5's database (trial E1,
below) but not in a ``make signoff``. The clock-tree table read the same nets as in the
first pass, since the tree and its routes did not change.

``runs/signoff.csv`` was recorded from this build with ``signoff run
signoff/drogue_spm.toml --record --only
bench,size,placement,routing,power,slack,constrained,exceptions,goals``
(19 figures). The routed picture (runs/routed_r5.png), the drop map
(runs/ir_drop_r5.png) and the clock-tree tables (runs/tree_r5_tables.rst)
are of this pass.

Measured on R5 against R3
-------------------------

The figures are the second pass's; the first pass differs in fast hold
(+0.042 ns), typical hold (+0.097 ns) and 17 fewer cells.

.. list-table::
   :header-rows: 1

   * - figure
     - R3 (release 1.2)
     - R5
   * - die, core (rows)
     - 2656 x 1978 um; 2635.68 x 1954.26 um (5.151 mm2)
     - 2656 x 1908 um; 2635.68 x 1886.22 um (4.971 mm2)
   * - standard cells, utilization
     - 88,573 cells, 1.382 mm2, 51.7%
     - 88,085 cells, 1.373 mm2, 53.4% (53.36%)
   * - power at the sustained load (typical)
     - 133.7 mW: clock 27.5, sequential 57.7, combinational 16.5, macros 32.0
     - 133.3 mW: clock 27.4, sequential 57.7, combinational 16.3, macros 32.0
   * - clock tree
     - 2,949 cells, 0.056 mm2
     - 2,982 cells, 0.055 mm2
   * - mean clock arrival at slow / typical / fast, skew
     - 3.035 / 1.896 / 1.279 ns, 0.57 ns
     - 2.862 / 1.787 / 1.203 ns, 0.85 ns
   * - port skew, ``clk`` / ``ring_clk`` (bounds 0.5 / 1.2 ns in func)
     - 0.26 / 0.48 ns
     - 0.41 / 0.49 ns
   * - worst clock-pin slew at typical
     - 90 ps
     - 93 ps
   * - setup at slow, func; every path from ``ch_data``
     - +0.196 ns; +1.016 ns
     - +0.349 ns; +0.795 ns
   * - hold at slow / typical / fast
     - +0.061 / +0.078 / +0.054 ns
     - +0.175 / +0.111 / +0.043 ns
   * - static drop at the sustained load, ``VSS`` / ``VDD``
     - 13.3 mV (1.11%) / 12.8 mV (1.07%)
     - 12.5 mV (1.04%) / 11.6 mV (0.97%)
   * - at 1.25 times the load
     - 16.6 / 16.0 mV
     - 15.6 / 14.5 mV
   * - worst current density at 1.25 times the load (of 70% of the LEF limit)
     - 0.40 (``VDD`` Metal1 rail)
     - 0.35 (``VSS`` Metal1 rail)
   * - global route overflow; routed wire, vias
     - 0; 4.136 m, 528,398
     - 0; 4.079 m, 525,835
   * - detailed route time, flow to GDS
     - 2,497 s; 7,237 s
     - 1,853 s; 5,371 s

The SRAM power (32.0 mW) and the drop and current density that it feeds
rest on the kit's typical Liberty view of each macro, the only corner at
which the power check reads power; every SRAM figure here is an estimate
on that model.

Trials after R5
---------------

Trial E1 ran the fourth ECO round of 59ac258 alone on the first pass's
final database (fast corner, mode func, 4 threads)::

   ECO after the third round, fast corner alone, corner fast: ... hold WNS 0.037 ns
   ECO fourth_1: 77 instances new, moved or resized, 153 nets to route again
   ECO after pass 1 of the fourth round, fast corner alone, corner fast: ... hold WNS 0.063 ns

The first pass, at a margin of 0.08 ns, inserted 25 hold buffers and the
round stopped there. Sign-off has not read the result, and setup at slow
was not read in the round's session.

Trial K6 rebuilt the tree on P12's placement with chains that avoid the
macros: a chain whose L from the driver crosses a macro goes y first, or
round the crossed macros' open end 15 um clear of it, and a far load whose
L crosses a macro triggers a chain even when the placement estimate reads
under 150 ps. It built 74 groups with 127 chain buffers (K5: 43 and 64),
31 of them round a column, and 9,551 of 10,346 flip-flops lay within
0.3 ns of the mean arrival (K5: 10,129). Global route read -0.022 ns at
slow without overflow, but the detailed route still had 5 violations
after its 64 iterations (R5's ended clean) and was stopped in its next
pass, so its clock nets were not extracted. The change is not in the
flow.

Trial K7 global-routed R5's tree database (4_cts.odb) with the clock nets
held to Metal4 to TopMetal1 in both global-route settings of the flow,
at 8 threads::

   corner slow after global route: setup WNS -0.003 ns, TNS -0.003 ns, hold WNS 0.126 ns
   corner fast after global route: hold WNS 0.041 ns

There was no overflow (TopMetal1 at 2.2% of its resources). The detailed
route's violations went 16,518, 3,477, 2,623, 207 and then fell slowly to
112 after 13 iterations, where R5's reached 0 after 8. The run was
stopped unfinished, so its clock nets were neither extracted nor timed,
and the setting is not in the flow. A probe global route of the same
database with the same setting took ``clknet_8_239_0_clk_regs`` over
``u_delay3`` on TopMetal1 and round ``u_delay2`` on Metal4 and Metal5,
about 1.0 mm of wire against R5's 1.6 mm.
