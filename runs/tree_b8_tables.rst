Clock tree by class and level
=============================

Written by scripts/clock_tree/clock_tree_table.py. The tables give the clock network of 6_final.odb, timed in mode func of drogue_spm.sdc with propagated clocks at slow_1p08V_125C and typ_1p20V_25C, each with its own extracted parasitics. The walk starts at each clock port and follows buffers, inverters and clock gates down to the register and SRAM clock pins. Levels count the cells from the port, whose own loads are level 1.

A cell of a clock other than the one with the most registers belongs to that clock's tree. Otherwise clock gates are the cells with Liberty's clock_gate_clock_pin on the walked net, dummy loads are the cells whose output drives nothing, and the SRAM branch holds every cell below which only SRAM clock pins lie. Leaves drive register or clock-gate clock pins. Root and trunk are the chains from the port and from each clock gate's output down to the first cell whose net branches, that cell included. Every other cell is in the inner levels.

Arrivals are those of the port's rising edge at the cells' outputs, midway between early and late as in sign-off's clock arrival, and are given as min / mean / max over the cells of a row. Capacitance is at typ_1p20V_25C. Power is sign-off's per-instance power at that corner over the workload. The switching power of a cell includes the whole load on its output net, the register clock pins and the dummy loads' inputs among them. A running cell is one with internal or switching power in the workload, and the power per cell by master is the mean over those. Toggles per cycle are twice the switching power over C·V²·f of the driven nets, so a net that runs at the clock's rate shows 2 and one gated off for the whole workload shows 0. Masters are named without the sg13g2 prefix.

Sign-off's clock group, as its power session lists it, holds 2,937 cells. Among them are 7 clock gates and 0 dummy loads of clk, and 0 registers.

.. list-table:: Clock network by class
   :header-rows: 1

   * - Class
     - Cells
     - Cells by master
     - Area (µm²)
     - Wire (mm)
     - Pin load (pF)
     - Wire cap (pF)
     - Internal (mW)
     - Switching (mW)
     - Total (mW)
     - Per cell (µW)
     - Toggles per cycle
     - Slow arrival (ns)
     - Typical arrival (ns)
   * - root and trunk
     - 19
     - buf_16 ×19
     - 862
     - 1.14
     - 0.339
     - 0.133
     - 0.232
     - 0.056
     - 0.287
     - 15.1
     - 1.40
     - 0.377 / 1.375 / 2.727
     - 0.216 / 0.853 / 1.708
   * - inner levels
     - 819
     - buf_8 ×799, buf_16 ×20
     - 19,753
     - 161.45
     - 15.879
     - 23.505
     - 5.621
     - 5.234
     - 10.855
     - 13.3
     - 1.51
     - 0.664 / 2.650 / 3.204
     - 0.417 / 1.654 / 2.000
   * - leaves
     - 1,955
     - buf_4 ×1835, buf_16 ×71, buf_8 ×49
     - 31,012
     - 147.56
     - 30.850
     - 21.904
     - 7.353
     - 7.288
     - 14.641
     - 7.5
     - 1.65
     - 1.705 / 3.014 / 3.336
     - 1.058 / 1.881 / 2.082
   * - clock gates
     - 7
     - slgcp_1 ×7
     - 216
     - 0.09
     - 0.121
     - 0.010
     - 0.018
     - 0.004
     - 0.023
     - 3.2
     - 0.38
     - 1.903 / 2.259 / 2.576
     - 1.188 / 1.412 / 1.612
   * - SRAM branch
     - 72
     - buf_8 ×56, buf_16 ×11, buf_4 ×5
     - 1,892
     - 13.12
     - 0.785
     - 2.254
     - 0.710
     - 0.525
     - 1.235
     - 17.2
     - 2.00
     - 0.420 / 1.943 / 2.519
     - 0.243 / 1.199 / 1.568
   * - ring_clk tree
     - 65
     - buf_8 ×64, buf_16 ×1
     - 1,555
     - 11.50
     - 0.897
     - 1.897
     - 0.122
     - 0.101
     - 0.223
     - 3.4
     - 2.00
     - 0.318 / 0.938 / 1.126
     - 0.195 / 0.580 / 0.682
   * - all classes
     - 2,937
     - ..
     - 55,290
     - 334.86
     - 48.871
     - 49.704
     - 14.056
     - 13.207
     - 27.264
     - 9.3
     - 1.62
     - ..
     - ..

.. list-table:: Clock network by class and level
   :header-rows: 1

   * - Class
     - Level
     - Cells by master
     - Area (µm²)
     - Wire (µm)
     - Pin load (pF)
     - Wire cap (pF)
     - Internal (mW)
     - Switching (mW)
     - Total (mW)
     - Slow arrival (ns)
     - Typical arrival (ns)
   * - root and trunk
     - 0
     - port clk
     - ..
     - 1,099
     - 0.039
     - 0.121
     - ..
     - ..
     - ..
     - ..
     - ..
   * - root and trunk
     - 1
     - buf_16 ×2
     - 91
     - 63
     - 0.035
     - 0.007
     - 0.035
     - 0.007
     - 0.042
     - 0.377 / 0.413 / 0.450
     - 0.216 / 0.250 / 0.283
   * - root and trunk
     - 2
     - buf_16 ×2
     - 91
     - 127
     - 0.035
     - 0.014
     - 0.035
     - 0.008
     - 0.043
     - 0.482 / 0.519 / 0.556
     - 0.282 / 0.316 / 0.350
   * - root and trunk
     - 3
     - buf_16 ×1
     - 45
     - 48
     - 0.017
     - 0.005
     - 0.017
     - 0.004
     - 0.021
     - 0.580 / 0.580 / 0.580
     - 0.345 / 0.345 / 0.345
   * - root and trunk
     - 4
     - buf_16 ×1
     - 45
     - 45
     - 0.017
     - 0.005
     - 0.017
     - 0.004
     - 0.021
     - 0.678 / 0.678 / 0.678
     - 0.407 / 0.407 / 0.407
   * - root and trunk
     - 5
     - buf_16 ×1
     - 45
     - 50
     - 0.017
     - 0.006
     - 0.017
     - 0.004
     - 0.021
     - 0.776 / 0.776 / 0.776
     - 0.469 / 0.469 / 0.469
   * - root and trunk
     - 6
     - buf_16 ×1
     - 45
     - 52
     - 0.017
     - 0.006
     - 0.017
     - 0.004
     - 0.021
     - 0.874 / 0.874 / 0.874
     - 0.532 / 0.532 / 0.532
   * - root and trunk
     - 7
     - buf_16 ×1
     - 45
     - 38
     - 0.017
     - 0.004
     - 0.017
     - 0.004
     - 0.021
     - 0.975 / 0.975 / 0.975
     - 0.597 / 0.597 / 0.597
   * - root and trunk
     - 8
     - buf_16 ×1
     - 45
     - 62
     - 0.017
     - 0.007
     - 0.017
     - 0.004
     - 0.022
     - 1.073 / 1.073 / 1.073
     - 0.661 / 0.661 / 0.661
   * - root and trunk
     - 9
     - buf_16 ×1
     - 45
     - 32
     - 0.017
     - 0.004
     - 0.017
     - 0.004
     - 0.021
     - 1.171 / 1.171 / 1.171
     - 0.723 / 0.723 / 0.723
   * - root and trunk
     - 10
     - buf_16 ×1
     - 45
     - 74
     - 0.026
     - 0.009
     - 0.017
     - 0.006
     - 0.024
     - 1.272 / 1.272 / 1.272
     - 0.788 / 0.788 / 0.788
   * - root and trunk
     - 15
     - buf_16 ×1
     - 45
     - 74
     - 0.017
     - 0.009
     - 0.000
     - 0.000
     - 0.000
     - 2.053 / 2.053 / 2.053
     - 1.283 / 1.283 / 1.283
   * - root and trunk
     - 16
     - buf_16 ×1
     - 45
     - 77
     - 0.017
     - 0.008
     - 0.000
     - 0.000
     - 0.000
     - 2.101 / 2.101 / 2.101
     - 1.314 / 1.314 / 1.314
   * - root and trunk
     - 17
     - buf_16 ×1
     - 45
     - 95
     - 0.017
     - 0.011
     - 0.017
     - 0.005
     - 0.022
     - 2.301 / 2.301 / 2.301
     - 1.442 / 1.442 / 1.442
   * - root and trunk
     - 19
     - buf_16 ×1
     - 45
     - 90
     - 0.017
     - 0.011
     - 0.000
     - 0.000
     - 0.000
     - 2.447 / 2.447 / 2.447
     - 1.528 / 1.528 / 1.528
   * - root and trunk
     - 20
     - buf_16 ×1
     - 45
     - 76
     - 0.017
     - 0.010
     - 0.000
     - 0.000
     - 0.000
     - 2.562 / 2.562 / 2.562
     - 1.601 / 1.601 / 1.601
   * - root and trunk
     - 21
     - buf_16 ×2
     - 91
     - 141
     - 0.035
     - 0.017
     - 0.006
     - 0.002
     - 0.007
     - 2.673 / 2.700 / 2.727
     - 1.670 / 1.689 / 1.708
   * - inner levels
     - 3
     - buf_8 ×2
     - 47
     - 380
     - 0.017
     - 0.048
     - 0.018
     - 0.011
     - 0.029
     - 0.664 / 0.668 / 0.673
     - 0.417 / 0.420 / 0.422
   * - inner levels
     - 4
     - buf_8 ×2
     - 47
     - 378
     - 0.017
     - 0.042
     - 0.018
     - 0.010
     - 0.028
     - 0.780 / 0.790 / 0.801
     - 0.490 / 0.496 / 0.501
   * - inner levels
     - 5
     - buf_8 ×2
     - 47
     - 371
     - 0.017
     - 0.051
     - 0.018
     - 0.012
     - 0.029
     - 0.901 / 0.912 / 0.924
     - 0.565 / 0.571 / 0.578
   * - inner levels
     - 6
     - buf_8 ×2
     - 47
     - 381
     - 0.017
     - 0.039
     - 0.018
     - 0.010
     - 0.027
     - 1.023 / 1.034 / 1.046
     - 0.640 / 0.647 / 0.653
   * - inner levels
     - 7
     - buf_8 ×2
     - 47
     - 427
     - 0.035
     - 0.047
     - 0.018
     - 0.014
     - 0.032
     - 1.145 / 1.158 / 1.172
     - 0.717 / 0.724 / 0.731
   * - inner levels
     - 8
     - buf_8 ×4
     - 94
     - 752
     - 0.035
     - 0.090
     - 0.035
     - 0.022
     - 0.057
     - 1.268 / 1.288 / 1.307
     - 0.794 / 0.805 / 0.816
   * - inner levels
     - 9
     - buf_8 ×4
     - 94
     - 768
     - 0.035
     - 0.077
     - 0.035
     - 0.019
     - 0.055
     - 1.383 / 1.408 / 1.432
     - 0.865 / 0.880 / 0.894
   * - inner levels
     - 10
     - buf_8 ×4
     - 94
     - 768
     - 0.035
     - 0.085
     - 0.035
     - 0.021
     - 0.056
     - 1.501 / 1.526 / 1.552
     - 0.939 / 0.953 / 0.969
   * - inner levels
     - 11
     - buf_8 ×5, buf_16 ×1
     - 163
     - 1,012
     - 0.087
     - 0.117
     - 0.062
     - 0.035
     - 0.097
     - 1.370 / 1.560 / 1.678
     - 0.850 / 0.972 / 1.047
   * - inner levels
     - 12
     - buf_8 ×10
     - 236
     - 2,133
     - 0.113
     - 0.302
     - 0.089
     - 0.072
     - 0.161
     - 1.481 / 1.727 / 1.807
     - 0.918 / 1.077 / 1.126
   * - inner levels
     - 13
     - buf_8 ×9, buf_16 ×1
     - 258
     - 1,773
     - 0.122
     - 0.224
     - 0.097
     - 0.060
     - 0.157
     - 1.621 / 1.855 / 1.931
     - 1.005 / 1.156 / 1.204
   * - inner levels
     - 14
     - buf_8 ×8, buf_16 ×2
     - 279
     - 1,877
     - 0.191
     - 0.252
     - 0.106
     - 0.077
     - 0.183
     - 1.788 / 1.979 / 2.052
     - 1.106 / 1.233 / 1.280
   * - inner levels
     - 15
     - buf_8 ×16, buf_16 ×2
     - 468
     - 3,143
     - 0.174
     - 0.419
     - 0.176
     - 0.102
     - 0.279
     - 1.888 / 2.123 / 2.173
     - 1.170 / 1.324 / 1.355
   * - inner levels
     - 16
     - buf_8 ×18, buf_16 ×2
     - 515
     - 2,089
     - 0.348
     - 0.353
     - 0.176
     - 0.103
     - 0.279
     - 1.997 / 2.237 / 2.296
     - 1.238 / 1.396 / 1.433
   * - inner levels
     - 17
     - buf_8 ×36, buf_16 ×2
     - 940
     - 5,698
     - 0.644
     - 0.809
     - 0.319
     - 0.229
     - 0.549
     - 2.114 / 2.366 / 2.427
     - 1.312 / 1.476 / 1.514
   * - inner levels
     - 18
     - buf_8 ×70, buf_16 ×2
     - 1,742
     - 9,528
     - 1.219
     - 1.314
     - 0.619
     - 0.417
     - 1.036
     - 2.221 / 2.502 / 2.562
     - 1.379 / 1.562 / 1.598
   * - inner levels
     - 19
     - buf_8 ×136
     - 3,208
     - 11,953
     - 2.369
     - 1.725
     - 1.147
     - 0.672
     - 1.819
     - 2.451 / 2.634 / 2.689
     - 1.532 / 1.645 / 1.676
   * - inner levels
     - 20
     - buf_8 ×274
     - 6,463
     - 84,970
     - 6.208
     - 12.631
     - 2.352
     - 3.162
     - 5.514
     - 2.565 / 2.771 / 2.870
     - 1.601 / 1.728 / 1.777
   * - inner levels
     - 21
     - buf_8 ×20
     - 472
     - 1,966
     - 0.331
     - 0.293
     - 0.035
     - 0.020
     - 0.056
     - 2.679 / 2.760 / 2.818
     - 1.674 / 1.724 / 1.760
   * - inner levels
     - 22
     - buf_8 ×42
     - 991
     - 5,737
     - 0.679
     - 0.863
     - 0.077
     - 0.056
     - 0.133
     - 2.793 / 2.880 / 2.941
     - 1.745 / 1.799 / 1.836
   * - inner levels
     - 23
     - buf_8 ×77
     - 1,816
     - 18,086
     - 1.506
     - 2.604
     - 0.147
     - 0.095
     - 0.242
     - 2.920 / 3.021 / 3.090
     - 1.825 / 1.886 / 1.927
   * - inner levels
     - 24
     - buf_8 ×24, buf_16 ×8
     - 929
     - 4,540
     - 0.569
     - 0.705
     - 0.024
     - 0.015
     - 0.039
     - 3.042 / 3.070 / 3.114
     - 1.900 / 1.919 / 1.948
   * - inner levels
     - 25
     - buf_8 ×32
     - 755
     - 2,724
     - 1.110
     - 0.417
     - 0.000
     - 0.000
     - 0.000
     - 3.164 / 3.186 / 3.204
     - 1.978 / 1.990 / 2.000
   * - leaves
     - 13
     - buf_16 ×1
     - 45
     - 6
     - 0.005
     - 0.001
     - 0.017
     - 0.001
     - 0.018
     - 1.705 / 1.705 / 1.705
     - 1.058 / 1.058 / 1.058
   * - leaves
     - 14
     - buf_16 ×1
     - 45
     - 6
     - 0.005
     - 0.001
     - 0.017
     - 0.001
     - 0.018
     - 1.746 / 1.746 / 1.746
     - 1.086 / 1.086 / 1.086
   * - leaves
     - 15
     - buf_16 ×1
     - 45
     - 6
     - 0.005
     - 0.001
     - 0.017
     - 0.001
     - 0.018
     - 1.948 / 1.948 / 1.948
     - 1.214 / 1.214 / 1.214
   * - leaves
     - 17
     - buf_16 ×1
     - 45
     - 3
     - 0.005
     - 0.000
     - 0.017
     - 0.001
     - 0.018
     - 2.101 / 2.101 / 2.101
     - 1.305 / 1.305 / 1.305
   * - leaves
     - 18
     - buf_16 ×1
     - 45
     - 6
     - 0.005
     - 0.001
     - 0.017
     - 0.001
     - 0.018
     - 2.218 / 2.218 / 2.218
     - 1.379 / 1.379 / 1.379
   * - leaves
     - 19
     - buf_16 ×2
     - 91
     - 197
     - 0.010
     - 0.036
     - 0.035
     - 0.008
     - 0.043
     - 2.326 / 2.350 / 2.374
     - 1.446 / 1.463 / 1.480
   * - leaves
     - 21
     - buf_4 ×1568
     - 22,760
     - 108,291
     - 24.765
     - 15.841
     - 6.900
     - 7.017
     - 13.917
     - 2.853 / 2.965 / 3.265
     - 1.782 / 1.850 / 2.059
   * - leaves
     - 23
     - buf_8 ×1
     - 24
     - 336
     - 0.012
     - 0.038
     - 0.000
     - 0.000
     - 0.000
     - 2.948 / 2.948 / 2.948
     - 1.843 / 1.843 / 1.843
   * - leaves
     - 24
     - buf_4 ×228, buf_8 ×32
     - 4,064
     - 22,133
     - 4.051
     - 3.405
     - 0.284
     - 0.215
     - 0.500
     - 3.090 / 3.215 / 3.304
     - 1.931 / 2.006 / 2.062
   * - leaves
     - 25
     - buf_4 ×39, buf_8 ×16
     - 943
     - 7,365
     - 1.111
     - 1.216
     - 0.048
     - 0.043
     - 0.090
     - 3.208 / 3.241 / 3.267
     - 2.006 / 2.026 / 2.043
   * - leaves
     - 26
     - buf_16 ×64
     - 2,903
     - 9,212
     - 0.876
     - 1.363
     - 0.000
     - 0.000
     - 0.001
     - 3.271 / 3.304 / 3.336
     - 2.047 / 2.065 / 2.082
   * - clock gates
     - 14
     - slgcp_1 ×1
     - 31
     - 10
     - 0.017
     - 0.001
     - 0.002
     - 0.000
     - 0.002
     - 1.903 / 1.903 / 1.903
     - 1.188 / 1.188 / 1.188
   * - clock gates
     - 15
     - slgcp_1 ×1
     - 31
     - 18
     - 0.017
     - 0.002
     - 0.002
     - 0.000
     - 0.002
     - 1.948 / 1.948 / 1.948
     - 1.218 / 1.218 / 1.218
   * - clock gates
     - 16
     - slgcp_1 ×1
     - 31
     - 17
     - 0.017
     - 0.002
     - 0.004
     - 0.003
     - 0.007
     - 2.149 / 2.149 / 2.149
     - 1.346 / 1.346 / 1.346
   * - clock gates
     - 18
     - slgcp_1 ×1
     - 31
     - 12
     - 0.017
     - 0.001
     - 0.002
     - 0.000
     - 0.002
     - 2.297 / 2.297 / 2.297
     - 1.433 / 1.433 / 1.433
   * - clock gates
     - 19
     - slgcp_1 ×1
     - 31
     - 9
     - 0.017
     - 0.001
     - 0.002
     - 0.000
     - 0.002
     - 2.414 / 2.414 / 2.414
     - 1.507 / 1.507 / 1.507
   * - clock gates
     - 20
     - slgcp_1 ×2
     - 62
     - 20
     - 0.035
     - 0.002
     - 0.007
     - 0.001
     - 0.008
     - 2.527 / 2.552 / 2.576
     - 1.577 / 1.595 / 1.612
   * - SRAM branch
     - 1
     - buf_4 ×1
     - 15
     - 4
     - 0.004
     - 0.000
     - 0.004
     - 0.001
     - 0.005
     - 0.420 / 0.420 / 0.420
     - 0.243 / 0.243 / 0.243
   * - SRAM branch
     - 2
     - buf_4 ×1
     - 15
     - 11
     - 0.004
     - 0.001
     - 0.004
     - 0.001
     - 0.005
     - 0.550 / 0.550 / 0.550
     - 0.324 / 0.324 / 0.324
   * - SRAM branch
     - 3
     - buf_4 ×1
     - 15
     - 6
     - 0.004
     - 0.001
     - 0.004
     - 0.001
     - 0.005
     - 0.674 / 0.674 / 0.674
     - 0.401 / 0.401 / 0.401
   * - SRAM branch
     - 4
     - buf_4 ×1
     - 15
     - 6
     - 0.004
     - 0.001
     - 0.004
     - 0.001
     - 0.005
     - 0.797 / 0.797 / 0.797
     - 0.477 / 0.477 / 0.477
   * - SRAM branch
     - 5
     - buf_4 ×1
     - 15
     - 15
     - 0.017
     - 0.002
     - 0.004
     - 0.003
     - 0.008
     - 0.938 / 0.938 / 0.938
     - 0.565 / 0.565 / 0.565
   * - SRAM branch
     - 6
     - buf_16 ×1
     - 45
     - 550
     - 0.035
     - 0.094
     - 0.018
     - 0.022
     - 0.040
     - 1.077 / 1.077 / 1.077
     - 0.649 / 0.649 / 0.649
   * - SRAM branch
     - 7
     - buf_16 ×2
     - 91
     - 542
     - 0.035
     - 0.079
     - 0.035
     - 0.020
     - 0.055
     - 1.222 / 1.223 / 1.224
     - 0.741 / 0.742 / 0.743
   * - SRAM branch
     - 8
     - buf_16 ×2
     - 91
     - 555
     - 0.035
     - 0.071
     - 0.035
     - 0.018
     - 0.053
     - 1.339 / 1.347 / 1.355
     - 0.818 / 0.822 / 0.825
   * - SRAM branch
     - 9
     - buf_16 ×2
     - 91
     - 804
     - 0.035
     - 0.129
     - 0.035
     - 0.028
     - 0.064
     - 1.471 / 1.473 / 1.475
     - 0.901 / 0.902 / 0.902
   * - SRAM branch
     - 10
     - buf_16 ×2
     - 91
     - 675
     - 0.035
     - 0.097
     - 0.035
     - 0.023
     - 0.058
     - 1.596 / 1.619 / 1.641
     - 0.980 / 0.997 / 1.014
   * - SRAM branch
     - 11
     - buf_16 ×2
     - 91
     - 1,468
     - 0.122
     - 0.235
     - 0.036
     - 0.062
     - 0.098
     - 1.748 / 1.784 / 1.819
     - 1.075 / 1.102 / 1.128
   * - SRAM branch
     - 12
     - buf_8 ×14
     - 330
     - 2,840
     - 0.122
     - 0.467
     - 0.123
     - 0.102
     - 0.225
     - 1.895 / 1.950 / 2.026
     - 1.164 / 1.206 / 1.261
   * - SRAM branch
     - 13
     - buf_8 ×14
     - 330
     - 2,567
     - 0.122
     - 0.488
     - 0.124
     - 0.105
     - 0.230
     - 2.013 / 2.087 / 2.211
     - 1.238 / 1.291 / 1.377
   * - SRAM branch
     - 14
     - buf_8 ×14
     - 330
     - 2,597
     - 0.122
     - 0.514
     - 0.124
     - 0.110
     - 0.234
     - 2.130 / 2.226 / 2.376
     - 1.309 / 1.376 / 1.478
   * - SRAM branch
     - 15
     - buf_8 ×14
     - 330
     - 476
     - 0.091
     - 0.074
     - 0.122
     - 0.028
     - 0.151
     - 2.236 / 2.346 / 2.519
     - 1.376 / 1.451 / 1.568
   * - ring_clk tree
     - 0
     - port ring_clk
     - ..
     - 750
     - 0.017
     - 0.082
     - ..
     - ..
     - ..
     - ..
     - ..
   * - ring_clk tree
     - 1
     - buf_16 ×1
     - 45
     - 41
     - 0.017
     - 0.005
     - 0.004
     - 0.001
     - 0.004
     - 0.318 / 0.318 / 0.318
     - 0.195 / 0.195 / 0.195
   * - ring_clk tree
     - 2
     - buf_8 ×2
     - 47
     - 385
     - 0.017
     - 0.082
     - 0.004
     - 0.004
     - 0.007
     - 0.441 / 0.443 / 0.445
     - 0.270 / 0.271 / 0.272
   * - ring_clk tree
     - 3
     - buf_8 ×2
     - 47
     - 268
     - 0.035
     - 0.030
     - 0.004
     - 0.002
     - 0.006
     - 0.575 / 0.579 / 0.583
     - 0.354 / 0.357 / 0.359
   * - ring_clk tree
     - 4
     - buf_8 ×4
     - 94
     - 316
     - 0.070
     - 0.038
     - 0.007
     - 0.004
     - 0.011
     - 0.694 / 0.697 / 0.699
     - 0.429 / 0.431 / 0.432
   * - ring_clk tree
     - 5
     - buf_8 ×8
     - 189
     - 1,199
     - 0.139
     - 0.180
     - 0.015
     - 0.011
     - 0.026
     - 0.808 / 0.819 / 0.823
     - 0.501 / 0.507 / 0.509
   * - ring_clk tree
     - 6
     - buf_8 ×16
     - 377
     - 937
     - 0.279
     - 0.158
     - 0.029
     - 0.016
     - 0.045
     - 0.923 / 0.942 / 0.952
     - 0.573 / 0.584 / 0.590
   * - ring_clk tree
     - 7
     - buf_8 ×32
     - 755
     - 8,353
     - 0.340
     - 1.404
     - 0.060
     - 0.063
     - 0.123
     - 1.035 / 1.068 / 1.126
     - 0.643 / 0.661 / 0.682

.. list-table:: Power per running cell by master
   :header-rows: 1

   * - Class
     - Master
     - Cells
     - Running
     - Clock input (fF)
     - Load limit (fF)
     - Drive (kΩ)
     - Mean load (fF)
     - Internal (µW)
     - Switching (µW)
     - Total (µW)
   * - root and trunk
     - buf_16
     - 19
     - 16
     - 17.3
     - 4,800
     - 0.256
     - 24.9
     - 14.47
     - 3.47
     - 17.94
   * - inner levels
     - buf_8
     - 799
     - 687
     - 8.7
     - 2,400
     - 0.510
     - 48.0
     - 7.88
     - 7.48
     - 15.36
   * - inner levels
     - buf_16
     - 20
     - 12
     - 17.3
     - 4,800
     - 0.256
     - 50.6
     - 17.46
     - 7.90
     - 25.36
   * - leaves
     - buf_4
     - 1835
     - 1632
     - 3.9
     - 1,200
     - 1.018
     - 26.4
     - 4.23
     - 4.30
     - 8.53
   * - leaves
     - buf_16
     - 71
     - 39
     - 17.3
     - 4,800
     - 0.256
     - 32.6
     - 3.11
     - 0.34
     - 3.45
   * - leaves
     - buf_8
     - 49
     - 49
     - 8.7
     - 2,400
     - 0.510
     - 41.5
     - 6.77
     - 5.26
     - 12.03
   * - clock gates
     - slgcp_1
     - 7
     - 7
     - 5.0
     - 300
     - 4.056
     - 18.8
     - 2.60
     - 0.63
     - 3.23
   * - SRAM branch
     - buf_8
     - 56
     - 56
     - 8.7
     - 2,400
     - 0.510
     - 35.7
     - 8.82
     - 6.17
     - 15.00
   * - SRAM branch
     - buf_16
     - 11
     - 11
     - 17.3
     - 4,800
     - 0.256
     - 91.0
     - 17.67
     - 15.73
     - 33.40
   * - SRAM branch
     - buf_4
     - 5
     - 5
     - 3.9
     - 1,200
     - 1.018
     - 7.5
     - 4.33
     - 1.30
     - 5.63
   * - ring_clk tree
     - buf_8
     - 64
     - 64
     - 8.7
     - 2,400
     - 0.510
     - 43.3
     - 1.85
     - 1.56
     - 3.41
   * - ring_clk tree
     - buf_16
     - 1
     - 1
     - 17.3
     - 4,800
     - 0.256
     - 22.8
     - 3.57
     - 0.82
     - 4.40

.. list-table:: Sinks per leaf (register and clock-gate clock pins)
   :header-rows: 1

   * - Sinks
     - leaves (clk)
     - leaves of the ring_clk tree
   * - 1
     - 136
     - 0
   * - 2
     - 127
     - 0
   * - 3
     - 180
     - 14
   * - 4
     - 240
     - 18
   * - 5
     - 316
     - 0
   * - 6
     - 265
     - 0
   * - 7
     - 235
     - 0
   * - 8
     - 456
     - 0
   * - mean
     - 5.30
     - 3.56

.. list-table:: Slew and load at the leaves, min / mean / max
   :header-rows: 1

   * - Leaves
     - Corner
     - Count
     - Output slew (ns)
     - Worst sink slew (ns)
     - Load at typical (fF)
     - Of which sink pins (fF)
   * - leaves
     - slow
     - 1955
     - 0.027 / 0.066 / 0.117
     - 0.027 / 0.066 / 0.118
     - ..
     - ..
   * - leaves
     - typical
     - 1955
     - 0.017 / 0.042 / 0.073
     - 0.017 / 0.042 / 0.074
     - 4.1 / 27.0 / 95.5
     - 3.0 / 15.8 / 23.8
   * - ring_clk tree
     - slow
     - 32
     - 0.034 / 0.065 / 0.202
     - 0.034 / 0.073 / 0.275
     - ..
     - ..
   * - ring_clk tree
     - typical
     - 32
     - 0.021 / 0.038 / 0.108
     - 0.021 / 0.049 / 0.205
     - 15.4 / 54.5 / 225.1
     - 8.9 / 10.6 / 11.9

.. list-table:: Clock arrival at the registers
   :header-rows: 1

   * - Clock
     - Corner
     - Register clock pins
     - Min (ns)
     - Mean (ns)
     - Max (ns)
     - Sign-off mean (ns)
   * - clk
     - slow
     - 10346
     - 2.853
     - 3.021
     - 3.345
     - 3.021
   * - ring_clk
     - slow
     - 114
     - 1.037
     - 1.080
     - 1.216
     - 1.080
   * - clk
     - typical
     - 10346
     - 1.782
     - 1.886
     - 2.091
     - 1.886
   * - ring_clk
     - typical
     - 114
     - 0.645
     - 0.671
     - 0.762
     - 0.671

.. list-table:: Classes against sign-off's clock power
   :header-rows: 1

   * - Part
     - Cells
     - In sign-off's clock group
     - Total (mW)
   * - root and trunk
     - 19
     - 19
     - 0.287
   * - inner levels
     - 819
     - 819
     - 10.855
   * - leaves
     - 1,955
     - 1,955
     - 14.641
   * - clock gates
     - 7
     - 7
     - 0.023
   * - SRAM branch
     - 72
     - 72
     - 1.235
   * - ring_clk tree
     - 65
     - 65
     - 0.223
   * - all classes
     - 2,937
     - 2,937
     - 27.264
   * - sign-off clock group, summed from the power file
     - 2,937
     - 2,937
     - 27.264
   * - sign-off clock power figure
     - ..
     - ..
     - 27.264
   * - in the classes, not in the group
     - 0
     - 0
     - 0.000
   * - in the group, not in the classes
     - 0
     - 0
     - 0.000
   * - leaf switching into register clock pins, by capacitance share
     - ..
     - ..
     - 4.391
   * - registers, summed from the power file
     - 10,460
     - 0
     - 57.671
   * - sign-off sequential power figure
     - ..
     - ..
     - 57.671
