Layer RC fitted to the extraction of run B3
===========================================

Placement, clock-tree and global-route repair estimate wire parasitics from
the platform's layer RC, while sign-off extracts the routed layout with the
kit's OpenRCX rules, and its slow corner takes 1.12 times their nominal
capacitance. On run B3 the slow corner read +0.007 ns on global-route
estimates and -0.857 ns on the extracted wires before the ECO stage, so
repair before routing had worked against wires that sign-off does not see.
``flow/rc_slow.tcl`` holds layer RC fitted to B3's slow-corner extraction,
in the form that ORFS reads through ``LAYER_PARASITICS_FILE``.
``make rc-fit`` writes it with ``scripts/rc_fit/rc_fit.py``.

Fit
---

The generator reads B3's final DEF and the slow-corner SPEF that sign-off
extracted from it, and pairs all 86,841 nets (2,904 of them clock nets). A
net missing on either side, an unknown layer or via, a truncated file or an
unparsed line stops it. For each net, the DEF gives the centre-line length
on every layer and the vias on every cut layer, and the SPEF gives the total
capacitance (ground and coupling) and the sum of its resistors. The
capacitance per layer is the least-squares fit of net capacitance to the
layer lengths, over all nets for ``set_layer_rc`` and over each class for
its ``set_wire_rc``. The resistance is the fit of the resistor sum to the
layer lengths and via counts. Both fits are well conditioned (condition
numbers 2.1 and 6.7 after column scaling), so no layer resistance had to be
taken from the rules file instead. Metal1 carries no routing on B3 and
keeps the rules file's resistance and the technology LEF's capacitance.
TopVia2 has no via and keeps the LEF's 2.2 ohm.

The extraction's slow corner scales capacitance only (``*C_UNIT 1.12 PF``,
``*R_UNIT 1 OHM``), so the resistance in the file is nominal. The fit
recovers the rules file: 0.437 to 0.441 ohm/um on Metal2 to Metal5, where
the rules give 0.44 ohm/um at 0.2 um, and 20.0 to 20.1 ohm a cut on Via1 to
Via4.

.. list-table:: Layers (kohm/um, pF/um); TopMetal1 has no line in the platform file and takes the LEF's values
   :header-rows: 1

   * - layer
     - routed (mm)
     - R fitted
     - R platform
     - C fitted
     - C fitted, clock nets
     - C platform
   * - Metal2
     - 1158
     - 4.370e-4
     - 2.535e-3
     - 1.505e-4
     - 1.377e-4
     - 1.691e-4
   * - Metal3
     - 1893
     - 4.410e-4
     - 1.543e-3
     - 1.851e-4
     - 1.887e-4
     - 1.828e-4
   * - Metal4
     - 519
     - 4.338e-4
     - 6.314e-4
     - 1.477e-4
     - 1.519e-4
     - 1.665e-4
   * - Metal5
     - 483
     - 4.405e-4
     - 6.841e-4
     - 1.839e-4
     - 2.039e-4
     - 8.574e-5
   * - TopMetal1
     - 9.4
     - 1.123e-5
     - 1.281e-5
     - 1.089e-4
     - (15 um, not fitted)
     - 1.109e-4

.. list-table:: Vias (kohm) and wire values for placement estimates
   :header-rows: 1

   * - item
     - count
     - fitted
     - platform
   * - Via1
     - 271,114
     - 2.009e-2
     - 2.0e-3
   * - Via2
     - 230,769
     - 2.005e-2
     - 2.0e-3
   * - Via3
     - 18,374
     - 2.005e-2
     - 2.0e-3
   * - Via4
     - 5,684
     - 2.012e-2
     - 2.0e-3
   * - TopVia1
     - 233
     - 3.83e-3
     - 4.0e-4
   * - ``set_wire_rc -signal`` R / C
     - 
     - 4.378e-4 / 1.705e-4
     - 2.073e-3 / 1.731e-4
   * - ``set_wire_rc -clock`` R / C
     - 
     - 4.388e-4 / 1.665e-4
     - 2.486e-3 / 1.448e-4

The per-net error is the estimate from the routed lengths and vias over the
extracted value, minus one:

.. list-table:: Per-net error against the extraction
   :header-rows: 1

   * - quantity
     - platform: median, 90th percentile of magnitude, total
     - fitted: median, 90th percentile of magnitude, total
   * - capacitance, signal nets
     - +3.5%, 40.8%, -5.5%
     - -1.6%, 33.8%, -1.9%
   * - capacitance, clock nets
     - +6.5%, 33.8%, +4.3%
     - -0.9%, 28.0%, -0.2%
   * - capacitance, clock wire value
     - -12.2%, 30.1%, -13.3%
     - +1.0%, 30.0%, -0.2%
   * - resistance, signal nets
     - -62.4%, 80.1%, -39.5%
     - 0.0%, 0.3%, 0.0%
   * - resistance, clock nets
     - -41.1%, 61.5%, -27.9%
     - 0.0%, 0.4%, +0.1%

The fitted values remove the bias, but per-net capacitance still scatters
by 16% at the median, since coupling depends on the neighbours and a
per-layer value cannot see them. Metal5 routes at twice the platform's
capacitance, and the vias at ten times its resistance. The vias carry 86%
of the signal nets' extracted resistance, so the wire values in
``set_wire_rc``, which leave them out, account for a seventh of it on the
routed lengths.

Endpoints
---------

``make rc-compare`` runs ``scripts/rc_fit/compare.py``, one openroad
session of four threads for each column. Every session reads B3's final
database, the committed SDC in mode ``func`` with a built tree, propagated
clocks and the slow Liberty. The cells' Liberty is the platform's copy,
which the flow reads, and with it the extracted column reproduces sign-off's
-0.148 ns. The kit's copy gives input pins capacitance ranges, whose upper
values the timer takes for setup, and reads -0.260 ns on the same SPEF. The
global-route columns use the guides stored in the database. On the final
database 9 pins are reported without a route after the ECO stage. Columns 6 and 7 time
B3's global-route database, the netlist that repair saw before the ECO
stage, against the final extraction.

.. list-table:: Columns; error is the column's slack minus the extracted slack (ns)
   :header-rows: 1

   * - column
     - WNS / TNS
     - worst 20: mean, mean magnitude, most optimistic
     - 249 under 1 ns: mean, mean magnitude, most optimistic
   * - 1 placement, platform
     - -0.435 / -0.435
     - +0.152, 0.171, +0.635
     - +0.031, 0.200, +0.847
   * - 2 placement, fitted
     - +0.003 / 0.000
     - +0.222, 0.224, +0.806
     - +0.092, 0.188, +0.868
   * - 3 global route, platform
     - -0.041 / -0.276
     - +0.066, 0.316, +1.090
     - -0.140, 0.301, +1.090
   * - 4 global route, fitted
     - -0.463 / -0.826
     - -0.062, 0.215, +0.459
     - -0.183, 0.256, +0.474
   * - 5 extracted
     - -0.148 / -0.148
     - 
     - 
   * - 6 global route, platform, before the ECO stage
     - -0.034 / -0.148
     - -0.024, 0.224, +0.634
     - -0.193, 0.268, +0.634
   * - 7 global route, fitted, before the ECO stage
     - -0.461 / -1.066
     - -0.151, 0.151, +0.002
     - -0.243, 0.264, +0.282

The worst 20 endpoints on the extraction, slack (ns) by column::

   endpoint                                              1       2       3       4       5       6       7
   u_regs.rsp_rdata[19]$_DFFE_PP_/D                  0.487   0.605   0.853   0.245  -0.148   0.396  -0.197
   u_consist.batch_over$_DFFE_PN0P_/D                0.222   0.263   0.118  -0.463   0.064   0.124  -0.461
   u_consist.u_seeded.group[1]$_DFF_PN0_/D           0.205   0.271   0.007   0.041   0.128   0.007   0.041
   u_consist.u_seeded.group[10]$_DFF_PN0_/D          0.134   0.202   0.005  -0.056   0.151   0.005  -0.056
   u_consist.u_seeded.group[0]$_DFF_PN0_/D           0.174   0.243  -0.018   0.011   0.152  -0.018   0.011
   u_consist.u_seeded.group[9]$_DFF_PN0_/D           0.114   0.202  -0.006  -0.047   0.159  -0.006  -0.047
   u_consist.u_seeded.group[5]$_DFF_PN0_/D           0.121   0.210  -0.018  -0.058   0.159  -0.018  -0.058
   u_regs.rsp_rdata[8]$_DFFE_PP_/D                   0.787   0.969   1.253   0.622   0.163   0.797   0.165
   u_regs.rsp_rdata[17]$_DFFE_PP_/D                  0.756   0.929   1.125   0.604   0.171   0.668   0.162
   u_consist.u_seeded.group[15]$_DFF_PN0_/D          0.196   0.259   0.010   0.041   0.179   0.010   0.041
   u_consist.u_seeded.group[12]$_DFF_PN0_/D          0.193   0.242  -0.034   0.004   0.217  -0.034   0.004
   u_consist.u_seeded.group[7]$_DFF_PN0_/D           0.223   0.280  -0.032   0.025   0.217  -0.032   0.025
   u_consist.u_seeded.group[2]$_DFF_PN0_/D           0.287   0.360   0.104   0.142   0.228   0.104   0.142
   u_consist.u_seeded.group[11]$_DFF_PN0_/D          0.365   0.450   0.164   0.243   0.241   0.164   0.243
   u_regs.rsp_rdata[15]$_DFFE_PP_/D                  0.862   0.981   0.976   0.489   0.252   0.518   0.047
   u_consist.u_seeded.group[3]$_DFF_PN0_/D           0.202   0.262   0.089   0.126   0.256   0.089   0.126
   u_consist.u_record_queue.data[3]$_DFFE_PN0P_/D    0.326   0.231   0.032  -0.024   0.257   0.032  -0.024
   u_consist.u_seeded.group[4]$_DFF_PN0_/D           0.255   0.318   0.114   0.152   0.266   0.114   0.152
   u_consist.u_seeded.group[14]$_DFF_PN0_/D          0.325   0.376   0.102   0.126   0.278   0.102   0.126
   u_consist.u_record_queue.data[57]$_DFFE_PN0P_/D   0.481   0.454   0.152   0.197   0.279   0.172   0.216

Global-route estimates gain most. Before the ECO stage, the endpoint that
the extraction put worst, ``u_regs.rsp_rdata[19]`` (-0.857 ns then, -0.148
ns at sign-off), reads +0.396 ns with the platform values and -0.197 ns
with the fitted ones, and the most optimistic error over the worst 20 falls
from +0.634 ns to +0.002 ns. Two weak gates on that path drive nets of 417
and 275 um on Metal5, which the global-route estimate loads with 40 and 46
fF on the platform values and 81 and 73 fF on the fitted ones, against 111
and 97 fF extracted. The fitted estimates are pessimistic on average
instead (-0.18 ns under 1 ns), and the final database reads -0.463 ns at
``u_consist.batch_over``, where the guides give the net of ``_201167_/Y`` a
load of 113 fF against 71 fF extracted. Repair on the fitted values will
work on some paths that sign-off passes.

Placement estimates do not improve. Their scatter, 0.19 to 0.20 ns under
1 ns with either set of values, is left by the Steiner trees more than by
the value per micrometre, and their mean error over the worst 20 grows from
+0.152 ns to +0.222 ns with the lower wire resistance. The clock gate enable
of ``u_consist.u_pipe_gate``, the placement column's worst endpoint, moves
from -0.435 ns to +0.003 ns (+0.523 ns extracted). A wire resistance that
includes the vias (3.06e-3 kohm/um for signal nets and 2.82e-3 for clock
nets) was also tried in a session of its own. It gave +0.138 ns over the
worst 20 but -0.666 ns at that clock gate, so the file keeps the values
weighted over the layers.

Use in the flow
---------------

The flow reads ``flow/rc_flow.tcl`` through ``LAYER_PARASITICS_FILE``. It
sources ``flow/rc_slow.tcl`` and ``flow/rc_fast.tcl``, each written by
``make rc-fit`` with ``-corner`` on every line, the second fitted in the same
way to B3's fast-corner SPEF (``*C_UNIT 0.88 PF``), so that neither corner
sees the other's capacitance. Placement estimates keep the platform's wire
resistance with the fitted capacitance of each corner, because of the
placement column above. The electrical repairs before routing take a 10%
slew and capacitance margin (``SLEW_MARGIN``, ``CAP_MARGIN``).

Runs B4 and P10 placed, routed and extracted the same RTL on the frozen
outline, B4 with the platform's values and P10 with these. The ECO stage
extracts each routed layout as sign-off does before it repairs::

   B4   ECO before repair, corner slow: setup WNS -0.895 ns, TNS -3.675 ns, hold WNS -0.147 ns, TNS -9.089 ns
   P10  ECO before repair, corner slow: setup WNS -0.446 ns, TNS -1.011 ns, hold WNS -0.015 ns, TNS -0.028 ns

.. list-table:: Global-route estimate against extraction, slow corner
   :header-rows: 1

   * - run
     - WNS at global route, after repair (ns)
     - WNS extracted before the ECO stage (ns)
     - gap (ns)
     - ECO first round: instances changed, nets routed again
   * - B4, platform values
     - +0.001
     - -0.895
     - 0.90
     - 433, 885
   * - P10, fitted values
     - +0.019
     - -0.446
     - 0.47
     - 43, 104

The fitted values halve the gap and leave the ECO stage a tenth of the
work. The gap that remains lies on a few paths (``u_regs.rsp_rdata[10]``
through the register read-back select, -0.068 ns after P10's first ECO
round), which the ECO stage repairs.

Not covered
-----------

The values come from one layout. ORFS's detailed placement sources the
platform's ``setRC.tcl`` directly whatever ``LAYER_PARASITICS_FILE`` says.
The comparison above times B3's own netlists, which were repaired against
the platform values, and only mode ``func`` was timed, while the flow reads
the SDC with no mode set. The fast-corner file was not compared endpoint by
endpoint.
