Placement of the landed RTL (runs P6 and P7)
============================================

Run P6 is the placement that continuous integration made of commit 4557592
from a clean clone. Its worst path was the window multiplier, a 12 x 9
array behind 2.2 ns of fanout buffers on the coefficient register that all
four byte products shared. Run P5 had met the bar at -0.20 ns with the same
multiplier, so the margin there was placement luck rather than design.

The project's timing script on P6 (slow corner, ``func``, 5% derate,
0.25 ns uncertainty, ideal clocks, placement wires)::

   worst slack max -0.46
   u_window.im_high[18]$_DFF_P_/D            -0.46 (VIOLATED)
   u_window.im_high[16]$_DFF_P_/D            -0.32 (VIOLATED)
   u_consist.stat_read_addr[6]$_DFF_PN0_/D   -0.31 (VIOLATED)
   u_consist.error5[15]$_SDFF_PP1_/D         -0.29 (VIOLATED)

Three RTL changes followed. The window's partial products are reduced to
carry-save form in the first multiplier stage and added in the second,
with the same latency, and each channel has its own coefficient register.
The consistency unit's seeded-flag lookup, a 256-way select on the path
from ``in_id`` to the statistics read address, is split around the input
register: the sixteen flags of the next identifier's upper nibble are
taken a cycle ahead, with a clear and a set of the same identifier
forwarded, and the lower nibble picks one. The residual's mean-source
select has register copies of its own. A first attempt that looked the
whole flag up from ``ch_data`` a cycle ahead placed at -0.53 ns, since the
channel stream's input delay leaves 4.1 ns for the select; it was not
committed. The register block's response loads, which the first sign-off
read of a routed layout (run B1) had missed by 0.60 ns, take their enables
from two flags of their own instead of the state register.

Run P7 placed commit f7f3567 in its own build folder, at 53.2% utilization
(81,549 cells, 1.27 mm2 without macros), with the layout check passing::

   worst slack max -0.32
   tns max -2.68
   u_consist.error5[1]$_SDFF_PP1_/D          -0.32 (VIOLATED)
   u_consist.u_seeded.group[10]$_DFF_PN0_/D  -0.09 (VIOLATED)
   u_consist.u_record_queue.data[38]...      -0.06 (VIOLATED)

.. list-table:: Before and after
   :header-rows: 1

   * - run
     - commit
     - WNS (ns)
     - TNS (ns)
     - failing endpoints
   * - P6
     - 4557592
     - -0.46
     - -5.36
     - 31 (u_consist 24, u_window 6, u_epoch 1)
   * - P7
     - f7f3567
     - -0.32
     - -2.68
     - 33, all in u_consist

All 33 failing endpoints of P7 are in the consistency unit: 9 are the
residual's saturation into ``error5`` and the rest miss by 0.09 ns or less.
The residual's path is left to the timing repair after the clock tree,
which on run B1 took a placement at -0.20 ns to +0.03 ns after routing.
Hold and routing were not judged at this stage.
