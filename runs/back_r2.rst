Run R2: release 1.1, the grid inside its limit at the sustained load
====================================================================

Run R2 ran ``make signoff`` in a clean clone of commit 72cfd19, with
``build/`` linked to an empty cache folder, from 16:19 to 18:45 (8
threads). No file was changed or pulled into the clone during the run. The
commit differs from release 1.0 (b64938b, run R1) in three things:
sign-off's power window is the workload run's sustained phase (run
``runs/peak_r1.rst``), each ``VSS`` pin has a 28 um TopMetal1 plate with
three TopVia2 arrays at the pin and three at the southern ``VSS`` strap,
and ``runs/signoff.csv`` holds the sustained power.

The plates lie in TopMetal1 south of the core, where no signal runs, and
the run came out as R1 up to the ECO stage, which repeated R1's lines::

   ECO before repair, corner slow: setup WNS 0.002 ns, TNS 0.000 ns, hold WNS 0.022 ns, TNS 0.000 ns
   ECO first: 14 instances new, moved or resized, 34 nets to route again
   ECO after repair, corner slow: setup WNS 0.005 ns, TNS 0.000 ns, hold WNS 0.056 ns, TNS 0.000 ns

Sign-off gave::

   PASS  slack        39 of 39 items passed
   PASS  power        4 of 4 items passed
   PASS  ir           2 of 2 items passed
   PASS  lvs          15 of 15 items passed
   PASS  drc          3 of 3 items passed
   PASS  record       20 of 20 items passed
   SIGNOFF PASS drogue_spm: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults

.. list-table:: Figures of run R2 (sign-off's report)
   :header-rows: 1

   * - figure
     - value
   * - setup, func, slow
     - +0.010 ns (shift, slow: +3.767 ns), as R1
   * - hold, func, slow / typical / fast
     - +0.056 / +0.088 / +0.054 ns, as R1
   * - clock-pin slew, port skew
     - 114 ps (limit 150), 0.29 ns
   * - standard cells
     - 90,086 cells, 1.473 mm2, 53.4% of the core with the macros
   * - power at typical, sustained phase (38.4 us)
     - 169.3 mW (clock 63.0, sequential 57.9, combinational 16.5, macros 32.0)
   * - static drop at that power
     - ``VDD`` 14.3 mV (1.19%), ``VSS`` 17.0 mV (1.42%); limit 1.6%
   * - DRC, router violations
     - 0, 0

The ``VSS`` drop fell from 21.3 to 17.0 mV at the same power, against the
specification's estimate of 16.1 mV (section Power grid, Peak load).
``VDD`` is unchanged. The setup margin stays 10 ps on R1's path from
``ch_data[20]`` into the seeded-flag group (``runs/back_r1.rst``).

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

The IR report (``runs/ir_r2.rst``, drop map ``runs/ir_drop_r2.png``) reads,
at 1.25 times the sustained load (211.7 mW), 21.24 mV on ``VSS`` and
17.89 mV on ``VDD`` against its 24.0 mV (2%) limit, and a worst current
density of 0.439 of the 70% limit on a ``VDD`` Metal1 rail. The worst
TopVia2 array, one of the three under a ``VSS`` pin, is at 0.105.
``runs/routed_r2.png`` is the routed layout and ``runs/congestion_r2.png``
the global-route congestion map.

Release run and hand-off views
------------------------------

``make handoff HANDOFF_RUN=R2`` in the same clone, after ``make signoff``,
ended with ``HANDOFF PASS``; every check gave R1's figures (abstract with
252 pins on 2656 x 1978 um, timing views within 50 ps of flat timing
without derates, chains 0:1476, 1:1475, 2:1476, 3:1476, 4:1476, 5:1475,
6:1476, 7:114, standalone constraints at func, slow: setup +0.010 ns, hold
+0.056 ns), every self-test refused its broken input, and the manifest
names run R2 and commit 72cfd19 with a clean work tree.

``signoff run signoff/drogue_spm.toml --release`` on the same build, into a
folder of its own, gave::

   PASS  record       20 of 20 items passed
   SIGNOFF PASS drogue_spm: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults

with the release bars applied and no open item; its notes say that the
kit's extra rules were not run (a release of over 10,000 cells) and that
density was not checked (the layout has no fill). ``signoff lock`` in the
project's folder gave ``LOCK PASS``.

``runs/signoff.csv`` of commit 72cfd19 holds trial T7's figures with the
sustained power and the window figures renewed on run R1's layout; run R2
matched every one within 2%. It has not been recorded again from R2.
