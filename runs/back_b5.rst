Run B5: the frozen outline through the ECO stage and sign-off
=============================================================

Run B5 ran ``make signoff`` in a clean clone with ``build/`` linked to an
empty cache folder. It built commit a02712b (frozen outline, registered
read-back select, split residual, fitted layer RC, repair margins, tree
leaves of ``sg13g2_buf_4``) through routing. Its ECO stage stopped twice
and was run again from the routed database after pulling commits bebdb28
and d122689, which is the stage that sign-off read.

ECO stage
---------

The stage's own extraction before repair, and after it::

   ECO before repair, corner slow: setup WNS -0.932 ns, TNS -2.785 ns, hold WNS -0.014 ns, TNS -0.030 ns
   ECO second: repair stopped: RSZ-0074
   ECO third: repair stopped: RSZ-0074
   ECO after repair, corner slow: setup WNS -0.751 ns, TNS -0.751 ns, hold WNS -0.059 ns, TNS -0.140 ns

The second and third rounds ran in the session of the first, and their
repairs stopped on nets whose global routes no longer reached all their
pins after the first round (``Failed to build tree from global routes for
pin '_157181_/Y' and net '_075035_' ... found route to 1 pins, expected
2``). Skipping pin swaps did not help. The rounds then changed nothing,
but the third had taken the antenna diodes off their nets and put them
back, and since nothing had changed it did not route again. That left
every diode's net open in the wiring and shortened the extracted load of
the nets that carry diodes.

The worst setup endpoint is an FFT stage-4 path whose cells straddle the
``u_avg0`` macro: the gates ``_157215_`` and ``_157471_`` (``sg13g2_o21ai_1``)
stand above it, the ``sg13g2_xnor2_1`` between them (``_157464_``) stands
in the channel below it, and the router took their nets round the macro's
west end::

   _157215_/Y (sg13g2_o21ai_1)   0.152 pF   1.814 ns
   _157464_/Y (sg13g2_xnor2_1)   0.150 pF   2.435 ns
   _157471_/Y (sg13g2_o21ai_1)   0.150 pF   0.850 ns
   u_fft.u_stage4.kept_4[23]$_DFF_P_/D                     -0.549 slack after the first round

The kit has no stronger ``o21ai`` or ``xnor2``, and the resizer could not
build a buffered tree along those routes (``RSZ-0075 makeBufferedNet
failed``), so no round could repair it. Run P10 placed the same cells in
the same places with the stock tree, and its router took the xnor2's net
straight, 0.038 pF, with the endpoint at +0.95 ns.

Sign-off
--------

Sign-off read the layout with the main DRC rules. It failed on:

* setup, func, slow: -0.750 ns at ``u_fft.u_stage4.kept_4[23]``, the one
  endpoint above;
* hold, func, slow: -0.059 ns at ``u_fft.u_delay0.u_macro/B_ADDR[4]``, and
  hold at fast: -0.017 ns from ``scan_in[0]``, both on nets with diodes;
* routing opens: 1243 of 87,872 signal nets, each at its antenna diode;
* parasitics: the same 1243 nets partly annotated.

The capacitance items that run B3 had missed pass, so their pending rows
are removed. Commit 213433e runs each later ECO round in a session of its
own, from a fresh global route, always routes again after the diodes have
been taken off, and keeps the stock tree.

Pictures
--------

``runs/routed_b5.png`` is the routed layout (``make routed-image``), and
``runs/congestion_b5.png`` the global-route congestion map of the same run
(``make congestion-image``, which routes 5_1_grt.odb globally again with the
flow's layer settings). The router's report of that route::

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   Metal2          363528        149819           41.21%             0 /  0 /  0
   Metal3          842992        273476           32.44%             0 /  0 /  0
   Metal4          894584         70616            7.89%             0 /  0 /  0
   Metal5         1417478         69607            4.91%             0 /  0 /  0
   TopMetal1         154302           730            0.47%             0 /  0 /  0
   Total          3672884        564248           15.36%             0 /  0 /  0

The four-state simulation of the final netlist failed (README, section
What is open); scan shift, the TopMetal2 script, the IR report and the
layout report passed.
