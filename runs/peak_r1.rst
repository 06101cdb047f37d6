Run R1 at the sustained load: the VSS drop over its limit
========================================================

Release 1.0 (run R1) was signed off with sign-off's power check reading the
activity of the whole workload run, 512.7 us, of which the full-rate phase
is 38.4 us; the rest is configuration, a core reset and checks over the
ring. The requirements define peak power as the sustained workload (three
bands at full rate, the bin memories updated every frame, 64 estimates each
epoch), so that average understated it.

The bench now prints the bounds of the full-rate phase as figures
(``sustained_from_ns`` 216,381 and ``sustained_to_ns`` 254,773), and
sign-off's ``[power]`` window reads them. ``signoff run --only power,ir``
with that window, on run R1's final layout (commit 72cfd19's configuration
and bench, R1's build), gave::

   PASS  power        4 of 4 items passed
           note: activity is counted from 216381 to 254773 ns of the run's 512714
   FAIL  ir           1 of 2 items passed
           fail drop/VSS: 1.7771 % (at most 1.6), 21.3 mV at clkbuf_4_15_1_clk_regs (1950.96, 1780.77)
   figures: power_mw=169.35

.. list-table:: Run R1, whole run against the sustained phase (typical corner)
   :header-rows: 1

   * - figure
     - whole run (release 1.0 sign-off)
     - sustained phase
   * - power
     - 120.7 mW
     - 169.3 mW
   * - clock, sequential, combinational, macros
     - 62.8, 41.1, 1.4, 15.4 mW
     - 63.0, 57.9, 16.5, 32.0 mW
   * - static drop, VDD
     - 10.5 mV (0.87%)
     - 14.3 mV (1.19%)
   * - static drop, VSS
     - 15.45 mV (1.29%)
     - 21.3 mV (1.78%), limit 1.6%

The ``VSS`` drop exceeds ``VDD``'s by about 6 mV everywhere (mean 15.3
against 9.0 mV), which is the ``VSS`` pin's own path: one 20-cut TopVia2
array, 33 um of the 8 um TopMetal1 strap under the ``VDD`` strap, and one
array at the southern ``VSS`` strap, 8.3 mV at 28.2 mA a pin by the
specification's estimate (section Power grid, Peak load). Commit 72cfd19
adds under each ``VSS`` pin a 28 um TopMetal1 plate with three arrays at
each end, estimated at 2.7 mV for that path and 16.1 mV (1.34%) for the
rail. Release 1.0 does not meet the static drop limit at the peak load.
