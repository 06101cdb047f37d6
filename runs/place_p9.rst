Run P9: the frozen outline and the residual's mean-source pick
==============================================================

Run P9 placed commit 6599fab with the frozen outline (die 2656 x 1978 um,
core 2635.68 x 1954.26 um once snapped) in its own build folder. Run B4
placed commit 2eedaff again from the same synthesis and gave the same
placement to the last digit, so the figures below hold for both.

Cause
-----

On every placement since P5 the consistency unit's residual,
``u_consist.error5``, had the least margin (-0.29, -0.32 and -0.63 ns), and
it moved by 0.3 ns between nearly equal netlists. Run P7's path shows why::

   u_consist.source_near4$_DFF_PN0_/Q (sg13g2_sdfrbpq_2)  0.55    0.55
   fanout12414/X, fanout12413/X, _232640_/Y,
   fanout11876/X, fanout11875/X, fanout11874/X            1.83    2.38
   _232859_/Y (sg13g2_o21ai_1) ... _233087_/Y            4.42    6.80
   fanout11425/X, fanout11424/X                           0.57    7.37
   _237974_/Y (sg13g2_nand3_1)                            0.45    7.82
   u_consist.error5[0]$_SDFF_PP1_/D                              -0.23 slack

The mean-source select drove 16 bits of a three-way mux through two buffer
trees, 2.4 ns, before the 19-bit subtraction, the negation select and the
saturation could start. Any change in where those buffers landed moved the
endpoint.

Fix
---

Each mean source (the update just ahead, the older forwarded mean, the
memory word) now has its own subtraction, negation and saturation, and the
source is picked by a mask after them, so the select tree runs beside the
adders. The latency is unchanged (alarm latency 71 cycles in the bench,
limit 73). With the residual off the critical list the epoch unit's
read-back select, whose miss was run B3's only setup failure, is registered
again.

The outline comes from the database: the north band is the top 250 um of
the core, the macro columns hang from it, and the layout check compares
each macro's depth below the core's top edge. All 14 macros stand within
0.05 um of their expected depth. The supply pins are 30 um wide.

Result
------

::

   worst slack max -0.22
   tns max -1.87
   u_epoch.record_body[115]$_DFF_PN0_/D            -0.22 (VIOLATED)
   u_consist.u_seeded.group[13]$_DFF_PN0_/D        -0.20 (VIOLATED)
   u_consist.error5[0]$_DFF_P_/D                   +0.21 (MET)

.. list-table:: Before and after
   :header-rows: 1

   * - run
     - commit
     - outline (die, um)
     - WNS (ns)
     - TNS (ns)
     - ``error5`` slack (ns)
     - utilization
   * - P7
     - f7f3567
     - 2560 x 1910
     - -0.32
     - -2.68
     - -0.32
     - 53.2%
   * - P9
     - 6599fab
     - 2656 x 1978
     - -0.22
     - -1.87
     - +0.21
     - 49.6%

The layout check passes all 22 items. The two worst endpoints are an
epoch-record compare whose last gate (``sg13g2_o21ai_1``) drives a fanout
tree at 1.16 ns of slew, and the seeded-flag lookup from the ``ch_data``
port. Both are left to the timing repair after the clock tree. Hold,
routing and extraction were not judged here.
