Standard-cell area of the closing layout
========================================

Trial T7's final database is the layout that run B7 rebuilds from a clean
clone (run P10's placement, tree and route, with the ECO stage of commit
fd646bb). Each cell was put in a class by ``make area-table`` on the
stage's database, as for run B3 (runs/area_b3.rst). The tables below were
written by ``scripts/area_report/area_table.py``.

.. list-table:: Standard-cell area in um2 (cells) by class and stage
   :header-rows: 1

   * - class
     - synthesis
     - placement
     - clock tree
     - routed
     - final
   * - logic
     - 476,178 (53,525)
     - 476,260 (53,525)
     - 476,331 (53,525)
     - 476,345 (53,525)
     - 476,389 (53,525)
   * - flip-flops
     - 509,973 (10,410)
     - 661,193 (10,410)
     - 661,193 (10,410)
     - 661,200 (10,410)
     - 661,204 (10,410)
   * - clock gates
     - 216 (7)
     - 216 (7)
     - 216 (7)
     - 216 (7)
     - 216 (7)
   * - tie cells
     - 15 (2)
     - 81,205 (11,189)
     - 81,205 (11,189)
     - 81,205 (11,189)
     - 81,205 (11,189)
   * - synthesis buffers
     - 677,450 (67,573)
     - 0
     - 0
     - 0
     - 0
   * - fanout repair
     - 0
     - 44,063 (6,029)
     - 46,819 (6,016)
     - 46,850 (6,014)
     - 46,857 (6,014)
   * - slew and capacitance repair
     - 0
     - 13,243 (795)
     - 13,256 (794)
     - 13,497 (803)
     - 13,780 (815)
   * - setup repair
     - 0
     - 40 (3)
     - 1,032 (82)
     - 1,074 (85)
     - 1,074 (85)
   * - hold repair
     - 0
     - 0
     - 11,169 (684)
     - 19,889 (1,218)
     - 20,281 (1,242)
   * - port buffers
     - 0
     - 1,664 (228)
     - 1,938 (242)
     - 1,947 (242)
     - 1,947 (242)
   * - SRAM-pin buffers
     - 0
     - 0
     - 13,180 (908)
     - 13,180 (908)
     - 13,180 (908)
   * - clock tree
     - 0
     - 0
     - 123,924 (2,732)
     - 123,924 (2,732)
     - 123,924 (2,732)
   * - clock tree dummy loads
     - 0
     - 0
     - 18,364 (1,304)
     - 18,364 (1,304)
     - 18,364 (1,304)
   * - tree sink buffers
     - 0
     - 0
     - 4,854 (107)
     - 4,854 (107)
     - 4,854 (107)
   * - SRAM clock branch
     - 0
     - 0
     - 1,878 (71)
     - 1,878 (71)
     - 1,878 (71)
   * - SRAM antenna diodes
     - 0
     - 0
     - 0
     - 6,537 (1,201)
     - 6,537 (1,201)
   * - antenna repair diodes
     - 0
     - 0
     - 0
     - 337 (62)
     - 370 (68)
   * - total
     - 1,663,832 (131,517)
     - 1,277,884 (82,186)
     - 1,455,357 (88,071)
     - 1,471,297 (89,878)
     - 1,472,059 (89,920)
   * - macros (not in the total)
     - 1,279,633 (14)
     - 1,279,633 (14)
     - 1,279,633 (14)
     - 1,279,633 (14)
     - 1,279,633 (14)
   * - fill (not in the total)
     - 0
     - 0
     - 0
     - 2,238,135 (630,835)
     - 2,237,373 (630,631)

.. list-table:: Root nets with the most inserted buffers, final
   :header-rows: 1

   * - root net
     - driver
     - buffers
     - area (um2)
     - by class
   * - ``clk``
     - port ``clk``
     - 3,362
     - 116,134
     - clock tree 2,088, clock tree dummy loads 1,123, tree sink buffers 80, SRAM clock branch 71
   * - ``scan_en``
     - port ``scan_en``
     - 1,930
     - 17,186
     - fanout repair 1,861, setup repair 66, slew and capacitance repair 2, port buffers 1
   * - ``_007527_``
     - ``_204261_`` (sg13g2_mux2_2)
     - 374
     - 3,135
     - fanout repair 365, setup repair 6, slew and capacitance repair 3
   * - ``u_consist.pipe_clk``
     - ``u_consist.u_pipe_gate.u_cell`` (sg13g2_slgcp_1)
     - 323
     - 12,331
     - clock tree 230, clock tree dummy loads 82, tree sink buffers 11
   * - ``u_fft.u_stage5.valid_0``
     - ``u_fft.u_stage5.valid_0$_DFF_PN0_`` (sg13g2_sdfrbpq_1)
     - 250
     - 1,814
     - fanout repair 250
   * - ``u_epoch.snap_clk``
     - ``u_epoch.u_snap_gate.u_cell`` (sg13g2_slgcp_1)
     - 141
     - 5,215
     - clock tree 88, clock tree dummy loads 37, tree sink buffers 16
   * - ``u_fft.u_stage6.valid_0``
     - ``u_fft.u_stage6.valid_0$_DFF_PN0_`` (sg13g2_sdfrbpq_1)
     - 125
     - 907
     - fanout repair 125
   * - ``ring_clk``
     - port ``ring_clk``
     - 79
     - 3,025
     - clock tree 65, clock tree dummy loads 14
   * - ``u_consist.band_clk``
     - ``u_consist.u_band_gate.u_cell`` (sg13g2_slgcp_1)
     - 71
     - 2,342
     - clock tree 49, clock tree dummy loads 22
   * - ``u_epoch.record_clk``
     - ``u_epoch.u_record_gate.u_cell`` (sg13g2_slgcp_1)
     - 69
     - 2,970
     - clock tree 65, clock tree dummy loads 4
   * - ``u_consist.record_clk``
     - ``u_consist.u_record_gate.u_cell`` (sg13g2_slgcp_1)
     - 68
     - 2,965
     - clock tree 65, clock tree dummy loads 3
   * - ``u_regs.config_clk``
     - ``u_regs.u_config_gate.u_cell`` (sg13g2_slgcp_1)
     - 68
     - 2,700
     - clock tree 53, clock tree dummy loads 15
   * - ``clear``
     - ``u_regs.clear$_DFF_PN0_`` (sg13g2_sdfrbpq_1)
     - 68
     - 494
     - fanout repair 68
   * - ``u_fft.u_stage7.valid_0``
     - ``u_fft.u_stage7.valid_0$_DFF_PN0_`` (sg13g2_sdfrbpq_1)
     - 52
     - 377
     - fanout repair 52
   * - ``u_ingress.u_word_gate.gated_clk``
     - ``u_ingress.u_word_gate.u_cell`` (sg13g2_slgcp_1)
     - 33
     - 1,337
     - clock tree 29, clock tree dummy loads 4
   * - ``_007790_``
     - ``_204545_`` (sg13g2_inv_1)
     - 24
     - 185
     - fanout repair 24
   * - ``_020374_``
     - ``_218245_`` (sg13g2_a21oi_1)
     - 22
     - 161
     - fanout repair 22
   * - ``_076802_``
     - ``_159045_`` (sg13g2_nand2_1)
     - 20
     - 145
     - fanout repair 20
   * - ``ch_data[22]``
     - port ``ch_data[22]``
     - 19
     - 154
     - fanout repair 18, port buffers 1
   * - ``u_fft.u_stage8.valid_0``
     - ``u_fft.u_stage8.valid_0$_DFF_PN0_`` (sg13g2_sdfrbpq_1)
     - 19
     - 138
     - fanout repair 19

Against run B3, the logic grows by 5,300 um2 with the residual's three
subtractions and the registered read-back select, and the repairs before
routing do more: slew and capacitance repair takes 815 cells
with the 10% margins (746 in B3), and hold repair 1,242 cells (818), most likely because the
fitted fast-corner capacitance, 0.79 times the slow one, no longer hides
hold misses at global route. The
ECO stage had less to do (44 cells changed in its first round against 280
in B3). The clock tree keeps the stock ``sg13g2_buf_16`` everywhere, 0.124
mm2 and 0.018 mm2 of dummy loads: trial C1's leaves of ``sg13g2_buf_4``
took 0.055 mm2 and about 22 mW of clock power off it but were withdrawn with run B5
(runs/back_b5.rst). The tie cells, 0.081 mm2, hold the reset pins of the
flip-flops that have none, one cell a pin as the flow places them; sharing
them was not tried.
