Run B7: SIGNOFF PASS on the frozen outline
==========================================

Run B7 ran ``make signoff`` in a clean clone of commit 213433e, with
``build/`` linked to an empty cache folder. Commits fd646bb (the ECO rounds
as procedures) and 9e9b351 (the sign-off record) were pulled into the clone
while it was routing, so the ECO stage and sign-off ran with those; the
stages up to routing read no file that they changed. Its settings are run
P10's (fitted layer RC, 10% repair margins, the stock clock tree), and its
routed database came out as P10's, so its ECO stage repeated trial T7 line
for line::

   ECO before repair, corner slow: setup WNS -0.446 ns, TNS -1.011 ns, hold WNS -0.015 ns, TNS -0.028 ns
   ECO after repair, corner slow: setup WNS 0.013 ns, TNS 0.000 ns, hold WNS 0.052 ns, TNS 0.000 ns
   ECO after repair: 0 slew, 0 capacitance and 0 fanout violations

Sign-off read the final layout with the kit's main DRC rules (the extra
decks were not run, section below) and gave::

   PASS  slack        39 of 39 items passed
   PASS  electrical   19 of 19 items passed
   PASS  lvs          15 of 15 items passed
   PASS  drc          3 of 3 items passed
   PASS  record       18 of 18 items passed
   SIGNOFF PASS drogue_spm: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults

``lock`` is not applicable in a clone outside the project's folder, where
the locked limits cannot be compared. The record check compared the run
with ``runs/signoff.csv``, which ``signoff run --record`` wrote from trial
T7's final database, the same layout.

.. list-table:: Figures of run B7 (sign-off's report)
   :header-rows: 1

   * - figure
     - value
   * - setup, func, slow
     - +0.085 ns (shift, slow: +3.907 ns)
   * - hold, func, slow / typical / fast
     - +0.052 / +0.082 / +0.052 ns (shift, fast: +0.052 ns)
   * - clock-pin slew at typical, port skew
     - 141 ps (limit 150), 0.25 ns
   * - standard cells
     - 89,920 cells, 1.472 mm2, 53.4% of the core with the macros
   * - die, core
     - 2656 x 1978 um, 2635.68 x 1954.26 um
   * - power at typical, workload
     - 121.1 mW (clock 63.4, sequential 40.9, macros 15.4)
   * - static IR drop
     - 1.30% (15.6 mV), limit 1.6%
   * - coverage, mutants
     - 99.84% of lines, 99.16% of branches; 93.3% of the draw, 95% in control logic
   * - DRC, router violations
     - 0, 0

The setup margin is 85 ps and the hold margin 52 ps. The clock-pin slew,
141 ps at typical against 150 ps, has 9 ps left. The DRC extra decks were
not run on this layout (``[decks] extra_rules = false``). The project's
TopMetal2 script stands in for their slit rule Slt.c.TM2, and the supply
pins are 30 um wide.

The project's own scripts
-------------------------

``build/signoff_steps.txt`` of the run::

   signoff run: pass
   scan shift on the final layout: pass
   scan shift self-test: pass
   four-state simulation of RTL and final netlist: FAIL
   TopMetal2 spacing and width: pass
   IR and current density: pass
   layout report: pass

The four-state simulation fails on the final netlist as on run B5's
(``ERROR cycle 3837: alm_vector has X or Z bits while alm_valid is high``);
the RTL passes. The cause, as far as it is traced, is in the README
(section What is open). The IR report reads 19.47 mV on VSS at 1.25 times
the workload (15.58 mV at it) and a worst current density of 0.594 of the
70% limit on a Metal1 rail.

``runs/routed_b7.png`` is the routed layout and ``runs/congestion_b7.png``
the global-route congestion map (total overflow 0; Metal2 41.4%, Metal3
32.3%, Metal4 7.9%, Metal5 5.0%, TopMetal1 0.5% of the capacity used).

Hand-off views
--------------

``make handoff HANDOFF_RUN=B7`` in the same clone, after ``make signoff``,
built and checked every view in 8.6 minutes and ended with ``HANDOFF
PASS``. The standalone constraints read back to sign-off's worst slacks
(func, slow: setup +0.085 ns, hold +0.052 ns; ports within 0.0 ps), and
every self-test refused its broken input. The manifest names run B7,
commit 9e9b351 with a clean work tree, and the SHA-256 of each view. The
views are built, not committed.
