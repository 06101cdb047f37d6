Run R1: release 1.0, SIGNOFF PASS with every own script passing
===============================================================

Run R1 ran ``make signoff`` in a clean clone of commit b64938b, with
``build/`` linked to an empty cache folder, from 13:23 to 15:37 (2 h 15 min
on 8 threads: the flow to GDS, sign-off, then the project's own scripts).
No file was changed or pulled into the clone during the run. Its power
check read the whole workload run; judged afterwards at the sustained load
that the requirements call peak power, its ``VSS`` drop is 1.78%, over the
1.6% limit (``runs/peak_r1.rst``), which release 1.1 (run R2) fixes. The commit
differs from run B7's in the consistency unit's statistics capture (the
estimates read a capture register of their own that loads zero unless the
read was for an estimate) and in documents. Its settings are run B7's.

Before this change, run B7's synthesized netlist failed the four-state
simulation like its final netlist (``ERROR cycle 4153: alm_vector has X or
Z bits while alm_valid is high``); the synthesized netlist of b64938b
passed it before the run was started.

The ECO stage found little to do::

   ECO before repair, corner slow: setup WNS 0.002 ns, TNS 0.000 ns, hold WNS 0.022 ns, TNS 0.000 ns
   ECO before repair: 6 slew, 0 capacitance and 0 fanout violations
   ECO first: 14 instances new, moved or resized, 34 nets to route again
   ECO second: 0 instances new, moved or resized, 0 nets to route again
   ECO third: no slew, capacitance or fanout violation, nothing to repair
   ECO after repair, corner slow: setup WNS 0.005 ns, TNS 0.000 ns, hold WNS 0.056 ns, TNS 0.000 ns
   ECO after repair, corner fast: setup WNS 2.446 ns, TNS 0.000 ns, hold WNS 0.051 ns, TNS 0.000 ns

Sign-off read the final layout with the kit's main DRC rules (the extra
decks were not run) and gave::

   PASS  slack        39 of 39 items passed
   PASS  electrical   19 of 19 items passed
   PASS  lvs          15 of 15 items passed
   PASS  drc          3 of 3 items passed
   PASS  record       18 of 18 items passed
   SIGNOFF PASS drogue_spm: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults

``lock`` is not applicable in a clone outside the project's folder; ``signoff
lock`` in the project's folder on the same commit gave ``LOCK PASS``. The
record check compared the run with ``runs/signoff.csv`` of the commit
(written from trial T7, run B7's layout); every figure was within 2%.

.. list-table:: Figures of run R1 (sign-off's report)
   :header-rows: 1

   * - figure
     - value
   * - setup, func, slow
     - +0.010 ns (shift, slow: +3.767 ns)
   * - hold, func, slow / typical / fast
     - +0.056 / +0.088 / +0.054 ns (shift, fast: +0.054 ns)
   * - clock-pin slew, port skew
     - 114 ps (limit 150), 0.29 ns
   * - synthesis
     - 131,787 cells, 64,025 logic cells, 10,444 registers
   * - standard cells
     - 90,086 cells, 1.473 mm2, 53.4% of the core with the macros
   * - die, core
     - 2656 x 1978 um, 2635.68 x 1954.26 um
   * - wire
     - 4.10 m; global route 0 overflow (Metal2 41.8%, Metal3 32.5%, Metal4 8.0%, Metal5 4.6%, TopMetal1 0.8%)
   * - power at typical, workload
     - 120.7 mW (clock 62.8, sequential 41.1, combinational 1.4, macros 15.4)
   * - static IR drop
     - 1.29% (15.45 mV), limit 1.6%
   * - coverage, mutants
     - 99.84% of lines, 99.16% of branches; 93.3% of the draw, 95% in control logic
   * - DRC, router violations
     - 0, 0

The setup margin is 10 ps. The path that takes it runs from the input port
``ch_data[20]`` (4.2 ns budget) to ``u_consist.u_seeded.group[13]``: the
four upper identifier bits pick the seeded-flag group beside the input
register, and each drives some 250 select inputs, so after the port the
path spends 1.8 ns in the input buffer, an inverter and six fanout buffers
and 1.0 ns in a five-gate select. The same
path set run B7's +0.085 ns; its slack moves with the placement of the
fanout tree. Moving the group select behind the input register would take
a cycle of the alarm latency's two to spare and has not been done. Hold
keeps 54 ps, the clock-pin slew 36 ps.

The project's own scripts
-------------------------

``build/signoff_steps.txt`` of the run::

   signoff run: pass
   scan shift on the final layout: pass
   scan shift self-test: pass
   four-state simulation of RTL and final netlist: pass
   TopMetal2 spacing and width: pass
   IR and current density: pass
   layout report: pass

The scan shift simulation measured every chain at the length of the order
file with no SRAM enable during shift over 216,336 macro clock edges. The
IR report (``runs/ir_r1.rst``, drop map ``runs/ir_drop_r1.png``) reads
19.31 mV on VSS at 1.25 times the workload (15.45 mV at it) and a worst
current density of 0.436 of the 70% limit, on a VDD Metal1 rail.

``runs/routed_r1.png`` is the routed layout and ``runs/congestion_r1.png``
the global-route congestion map.

Release run and hand-off views
------------------------------

``make handoff HANDOFF_RUN=R1`` in the same clone, after ``make signoff``,
built and checked every view in 7.9 minutes and ended with ``HANDOFF
PASS``: the abstract with 252 pins (250 signal) on 2656 x 1978 um, the
timing views within 50 ps of flat timing without derates at every clocked
port, the chain order (0:1476, 1:1475, 2:1476, 3:1476, 4:1476, 5:1475,
6:1476, 7:114; 10,444 flops), and the standalone constraints reading back to
the project constraints' worst slacks (func, slow: setup +0.010 ns, hold
+0.056 ns; ports within 0.0 ps). Every self-test refused its broken input.
The manifest names run R1, commit b64938b with a clean work tree, and the
SHA-256 of each of its 13 views. The views are built, not committed.

``signoff run signoff/drogue_spm.toml --release`` on the same build, into a
folder of its own, gave::

   PASS  record       18 of 18 items passed
   SIGNOFF PASS drogue_spm: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults

with the release bars applied and no open item. Its notes say that the
kit's extra rules were not run (a release of over 10,000 cells) and that
density was not checked: the layout has no fill, which the chip level
adds.
