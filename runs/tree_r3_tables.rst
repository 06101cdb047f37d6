Clock tree by class and level
=============================

Written by scripts/clock_tree/clock_tree_table.py. The tables give the clock network of 6_final.odb, timed in mode func of drogue_spm.sdc with propagated clocks at slow_1p08V_125C and typ_1p20V_25C, each with its own extracted parasitics. The walk starts at each clock port and follows buffers, inverters and clock gates down to the register and SRAM clock pins. Levels count the cells from the port, whose own loads are level 1.

A cell of a clock other than the one with the most registers belongs to that clock's tree. Otherwise clock gates are the cells with Liberty's clock_gate_clock_pin on the walked net, dummy loads are the cells whose output drives nothing, and the SRAM branch holds every cell below which only SRAM clock pins lie. Leaves drive register or clock-gate clock pins. Root and trunk are the chains from the port and from each clock gate's output down to the first cell whose net branches, that cell included. Every other cell is in the inner levels.

Arrivals are those of the port's rising edge at the cells' outputs, midway between early and late as in sign-off's clock arrival, and are given as min / mean / max over the cells of a row. Capacitance is at typ_1p20V_25C. Power is sign-off's per-instance power at that corner over the workload. The switching power of a cell includes the whole load on its output net, the register clock pins and the dummy loads' inputs among them. A running cell is one with internal or switching power in the workload, and the power per cell by master is the mean over those. Toggles per cycle are twice the switching power over C·V²·f of the driven nets, so a net that runs at the clock's rate shows 2 and one gated off for the whole workload shows 0. Masters are named without the sg13g2 prefix.

Sign-off's clock group, as its power session lists it, holds 2,949 cells. Among them are 7 clock gates and 0 dummy loads of clk, and 0 registers.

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
     - 0.132
     - 0.232
     - 0.055
     - 0.287
     - 15.1
     - 1.40
     - 0.384 / 1.382 / 2.740
     - 0.222 / 0.858 / 1.717
   * - inner levels
     - 819
     - buf_8 ×785, buf_16 ×34
     - 20,058
     - 161.26
     - 16.148
     - 23.602
     - 5.734
     - 5.294
     - 11.029
     - 13.5
     - 1.51
     - 0.668 / 2.664 / 3.210
     - 0.420 / 1.663 / 2.005
   * - leaves
     - 1,955
     - buf_4 ×1824, buf_16 ×82, buf_8 ×49
     - 31,351
     - 147.62
     - 30.850
     - 21.930
     - 7.434
     - 7.284
     - 14.718
     - 7.5
     - 1.65
     - 1.715 / 3.028 / 3.341
     - 1.065 / 1.891 / 2.100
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
     - 1.913 / 2.268 / 2.589
     - 1.194 / 1.418 / 1.621
   * - SRAM branch
     - 72
     - buf_8 ×56, buf_16 ×11, buf_4 ×5
     - 1,892
     - 13.06
     - 0.785
     - 2.273
     - 0.710
     - 0.528
     - 1.238
     - 17.2
     - 2.00
     - 0.420 / 1.955 / 2.529
     - 0.243 / 1.207 / 1.577
   * - ring_clk tree
     - 77
     - buf_8 ×71, buf_4 ×5, buf_16 ×1
     - 1,793
     - 11.79
     - 0.977
     - 1.987
     - 0.139
     - 0.107
     - 0.246
     - 3.2
     - 2.00
     - 0.314 / 1.002 / 1.598
     - 0.192 / 0.620 / 0.988
   * - all classes
     - 2,949
     - ..
     - 56,172
     - 334.96
     - 49.220
     - 49.934
     - 14.267
     - 13.273
     - 27.541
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
     - 1,097
     - 0.039
     - 0.122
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
     - 0.384 / 0.419 / 0.454
     - 0.222 / 0.254 / 0.286
   * - root and trunk
     - 2
     - buf_16 ×2
     - 91
     - 127
     - 0.035
     - 0.013
     - 0.035
     - 0.008
     - 0.043
     - 0.489 / 0.525 / 0.560
     - 0.287 / 0.320 / 0.353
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
     - 0.587 / 0.587 / 0.587
     - 0.350 / 0.350 / 0.350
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
     - 0.684 / 0.684 / 0.684
     - 0.412 / 0.412 / 0.412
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
     - 0.782 / 0.782 / 0.782
     - 0.474 / 0.474 / 0.474
   * - root and trunk
     - 6
     - buf_16 ×1
     - 45
     - 50
     - 0.017
     - 0.005
     - 0.017
     - 0.004
     - 0.021
     - 0.881 / 0.881 / 0.881
     - 0.538 / 0.538 / 0.538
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
     - 0.979 / 0.979 / 0.979
     - 0.601 / 0.601 / 0.601
   * - root and trunk
     - 8
     - buf_16 ×1
     - 45
     - 59
     - 0.017
     - 0.007
     - 0.017
     - 0.004
     - 0.022
     - 1.078 / 1.078 / 1.078
     - 0.664 / 0.664 / 0.664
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
     - 1.177 / 1.177 / 1.177
     - 0.727 / 0.727 / 0.727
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
     - 1.278 / 1.278 / 1.278
     - 0.792 / 0.792 / 0.792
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
     - 2.062 / 2.062 / 2.062
     - 1.289 / 1.289 / 1.289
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
     - 2.106 / 2.106 / 2.106
     - 1.319 / 1.319 / 1.319
   * - root and trunk
     - 17
     - buf_16 ×1
     - 45
     - 94
     - 0.017
     - 0.012
     - 0.017
     - 0.005
     - 0.022
     - 2.301 / 2.301 / 2.301
     - 1.442 / 1.442 / 1.442
   * - root and trunk
     - 19
     - buf_16 ×1
     - 45
     - 91
     - 0.017
     - 0.011
     - 0.000
     - 0.000
     - 0.000
     - 2.458 / 2.458 / 2.458
     - 1.535 / 1.535 / 1.535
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
     - 2.575 / 2.575 / 2.575
     - 1.610 / 1.610 / 1.610
   * - root and trunk
     - 21
     - buf_16 ×2
     - 91
     - 140
     - 0.035
     - 0.016
     - 0.006
     - 0.002
     - 0.007
     - 2.682 / 2.711 / 2.740
     - 1.676 / 1.697 / 1.717
   * - inner levels
     - 3
     - buf_8 ×2
     - 47
     - 380
     - 0.017
     - 0.051
     - 0.018
     - 0.012
     - 0.030
     - 0.668 / 0.673 / 0.678
     - 0.420 / 0.423 / 0.425
   * - inner levels
     - 4
     - buf_8 ×2
     - 47
     - 378
     - 0.017
     - 0.041
     - 0.018
     - 0.010
     - 0.028
     - 0.784 / 0.797 / 0.809
     - 0.493 / 0.500 / 0.507
   * - inner levels
     - 5
     - buf_8 ×2
     - 47
     - 371
     - 0.017
     - 0.054
     - 0.018
     - 0.012
     - 0.030
     - 0.906 / 0.919 / 0.932
     - 0.568 / 0.576 / 0.583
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
     - 1.029 / 1.042 / 1.054
     - 0.645 / 0.652 / 0.659
   * - inner levels
     - 7
     - buf_8 ×2
     - 47
     - 428
     - 0.035
     - 0.047
     - 0.018
     - 0.014
     - 0.032
     - 1.152 / 1.166 / 1.180
     - 0.721 / 0.729 / 0.736
   * - inner levels
     - 8
     - buf_8 ×4
     - 94
     - 752
     - 0.035
     - 0.092
     - 0.035
     - 0.022
     - 0.057
     - 1.274 / 1.296 / 1.317
     - 0.798 / 0.810 / 0.823
   * - inner levels
     - 9
     - buf_8 ×4
     - 94
     - 775
     - 0.035
     - 0.082
     - 0.035
     - 0.020
     - 0.055
     - 1.389 / 1.417 / 1.445
     - 0.870 / 0.886 / 0.902
   * - inner levels
     - 10
     - buf_8 ×4
     - 94
     - 769
     - 0.035
     - 0.087
     - 0.035
     - 0.021
     - 0.056
     - 1.509 / 1.536 / 1.567
     - 0.944 / 0.960 / 0.979
   * - inner levels
     - 11
     - buf_8 ×5, buf_16 ×1
     - 163
     - 1,018
     - 0.087
     - 0.118
     - 0.062
     - 0.036
     - 0.097
     - 1.376 / 1.569 / 1.692
     - 0.854 / 0.978 / 1.056
   * - inner levels
     - 12
     - buf_8 ×10
     - 236
     - 2,133
     - 0.113
     - 0.321
     - 0.089
     - 0.075
     - 0.164
     - 1.487 / 1.740 / 1.821
     - 0.923 / 1.085 / 1.136
   * - inner levels
     - 13
     - buf_8 ×9, buf_16 ×1
     - 258
     - 1,774
     - 0.122
     - 0.241
     - 0.097
     - 0.063
     - 0.160
     - 1.627 / 1.870 / 1.945
     - 1.009 / 1.166 / 1.213
   * - inner levels
     - 14
     - buf_8 ×8, buf_16 ×2
     - 279
     - 1,874
     - 0.191
     - 0.246
     - 0.106
     - 0.076
     - 0.182
     - 1.792 / 1.995 / 2.066
     - 1.110 / 1.244 / 1.289
   * - inner levels
     - 15
     - buf_8 ×16, buf_16 ×2
     - 468
     - 3,142
     - 0.174
     - 0.413
     - 0.176
     - 0.101
     - 0.278
     - 1.898 / 2.139 / 2.187
     - 1.177 / 1.334 / 1.364
   * - inner levels
     - 16
     - buf_8 ×18, buf_16 ×2
     - 515
     - 2,091
     - 0.348
     - 0.359
     - 0.176
     - 0.105
     - 0.282
     - 2.008 / 2.252 / 2.308
     - 1.245 / 1.406 / 1.440
   * - inner levels
     - 17
     - buf_8 ×36, buf_16 ×2
     - 940
     - 5,711
     - 0.644
     - 0.824
     - 0.319
     - 0.232
     - 0.551
     - 2.125 / 2.382 / 2.437
     - 1.319 / 1.487 / 1.520
   * - inner levels
     - 18
     - buf_8 ×70, buf_16 ×2
     - 1,742
     - 9,522
     - 1.219
     - 1.313
     - 0.619
     - 0.417
     - 1.036
     - 2.232 / 2.518 / 2.584
     - 1.386 / 1.572 / 1.611
   * - inner levels
     - 19
     - buf_8 ×136
     - 3,208
     - 12,054
     - 2.481
     - 1.754
     - 1.148
     - 0.696
     - 1.844
     - 2.457 / 2.652 / 2.706
     - 1.537 / 1.656 / 1.687
   * - inner levels
     - 20
     - buf_8 ×261, buf_16 ×13
     - 6,746
     - 84,902
     - 6.289
     - 12.684
     - 2.464
     - 3.186
     - 5.650
     - 2.577 / 2.787 / 2.891
     - 1.609 / 1.739 / 1.786
   * - inner levels
     - 21
     - buf_8 ×20
     - 472
     - 1,967
     - 0.331
     - 0.296
     - 0.035
     - 0.020
     - 0.056
     - 2.691 / 2.765 / 2.829
     - 1.681 / 1.728 / 1.767
   * - inner levels
     - 22
     - buf_8 ×42
     - 991
     - 5,737
     - 0.688
     - 0.858
     - 0.077
     - 0.057
     - 0.134
     - 2.801 / 2.885 / 2.952
     - 1.750 / 1.803 / 1.843
   * - inner levels
     - 23
     - buf_8 ×76, buf_16 ×1
     - 1,838
     - 17,846
     - 1.574
     - 2.571
     - 0.147
     - 0.095
     - 0.242
     - 2.930 / 3.024 / 3.100
     - 1.832 / 1.889 / 1.934
   * - inner levels
     - 24
     - buf_8 ×24, buf_16 ×8
     - 929
     - 4,539
     - 0.569
     - 0.701
     - 0.024
     - 0.015
     - 0.039
     - 3.051 / 3.084 / 3.132
     - 1.908 / 1.928 / 1.961
   * - inner levels
     - 25
     - buf_8 ×32
     - 755
     - 2,716
     - 1.110
     - 0.411
     - 0.000
     - 0.000
     - 0.000
     - 3.173 / 3.195 / 3.210
     - 1.985 / 1.996 / 2.005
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
     - 1.715 / 1.715 / 1.715
     - 1.065 / 1.065 / 1.065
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
     - 1.752 / 1.752 / 1.752
     - 1.090 / 1.090 / 1.090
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
     - 1.947 / 1.947 / 1.947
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
     - 2.112 / 2.112 / 2.112
     - 1.313 / 1.313 / 1.313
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
     - 2.229 / 2.229 / 2.229
     - 1.387 / 1.387 / 1.387
   * - leaves
     - 19
     - buf_16 ×2
     - 91
     - 197
     - 0.010
     - 0.033
     - 0.035
     - 0.008
     - 0.042
     - 2.337 / 2.361 / 2.386
     - 1.453 / 1.471 / 1.488
   * - leaves
     - 21
     - buf_4 ×1562, buf_16 ×6
     - 22,945
     - 108,369
     - 24.765
     - 15.819
     - 6.981
     - 7.013
     - 13.994
     - 2.867 / 2.981 / 3.332
     - 1.792 / 1.861 / 2.100
   * - leaves
     - 23
     - buf_8 ×1
     - 24
     - 335
     - 0.012
     - 0.038
     - 0.000
     - 0.000
     - 0.000
     - 2.951 / 2.951 / 2.951
     - 1.846 / 1.846 / 1.846
   * - leaves
     - 24
     - buf_4 ×223, buf_8 ×32, buf_16 ×5
     - 4,218
     - 22,137
     - 4.051
     - 3.410
     - 0.284
     - 0.216
     - 0.501
     - 3.094 / 3.217 / 3.312
     - 1.934 / 2.009 / 2.068
   * - leaves
     - 25
     - buf_4 ×39, buf_8 ×16
     - 943
     - 7,349
     - 1.111
     - 1.208
     - 0.048
     - 0.042
     - 0.090
     - 3.217 / 3.256 / 3.284
     - 2.013 / 2.036 / 2.054
   * - leaves
     - 26
     - buf_16 ×64
     - 2,903
     - 9,211
     - 0.876
     - 1.418
     - 0.000
     - 0.000
     - 0.001
     - 3.281 / 3.313 / 3.341
     - 2.053 / 2.071 / 2.087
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
     - 1.913 / 1.913 / 1.913
     - 1.194 / 1.194 / 1.194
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
     - 1.954 / 1.954 / 1.954
     - 1.222 / 1.222 / 1.222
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
     - 2.308 / 2.308 / 2.308
     - 1.441 / 1.441 / 1.441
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
     - 2.425 / 2.425 / 2.425
     - 1.515 / 1.515 / 1.515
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
     - 2.536 / 2.562 / 2.589
     - 1.584 / 1.602 / 1.621
   * - SRAM branch
     - 1
     - buf_4 ×1
     - 15
     - 5
     - 0.004
     - 0.001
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
     - 0.551 / 0.551 / 0.551
     - 0.323 / 0.323 / 0.323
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
     - 0.675 / 0.675 / 0.675
     - 0.400 / 0.400 / 0.400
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
     - 0.798 / 0.798 / 0.798
     - 0.476 / 0.476 / 0.476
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
     - 0.937 / 0.937 / 0.937
     - 0.563 / 0.563 / 0.563
   * - SRAM branch
     - 6
     - buf_16 ×1
     - 45
     - 551
     - 0.035
     - 0.100
     - 0.018
     - 0.023
     - 0.041
     - 1.079 / 1.079 / 1.079
     - 0.649 / 0.649 / 0.649
   * - SRAM branch
     - 7
     - buf_16 ×2
     - 91
     - 542
     - 0.035
     - 0.084
     - 0.035
     - 0.021
     - 0.055
     - 1.225 / 1.227 / 1.229
     - 0.743 / 0.743 / 0.743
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
     - 1.341 / 1.352 / 1.363
     - 0.818 / 0.824 / 0.829
   * - SRAM branch
     - 9
     - buf_16 ×2
     - 91
     - 762
     - 0.035
     - 0.133
     - 0.035
     - 0.029
     - 0.064
     - 1.473 / 1.478 / 1.484
     - 0.901 / 0.903 / 0.906
   * - SRAM branch
     - 10
     - buf_16 ×2
     - 91
     - 660
     - 0.035
     - 0.107
     - 0.035
     - 0.024
     - 0.060
     - 1.603 / 1.627 / 1.650
     - 0.983 / 1.002 / 1.020
   * - SRAM branch
     - 11
     - buf_16 ×2
     - 91
     - 1,467
     - 0.122
     - 0.241
     - 0.036
     - 0.063
     - 0.099
     - 1.758 / 1.797 / 1.837
     - 1.080 / 1.110 / 1.141
   * - SRAM branch
     - 12
     - buf_8 ×14
     - 330
     - 2,818
     - 0.122
     - 0.478
     - 0.123
     - 0.104
     - 0.227
     - 1.907 / 1.965 / 2.039
     - 1.170 / 1.216 / 1.270
   * - SRAM branch
     - 13
     - buf_8 ×14
     - 330
     - 2,584
     - 0.122
     - 0.465
     - 0.124
     - 0.102
     - 0.226
     - 2.021 / 2.102 / 2.226
     - 1.240 / 1.301 / 1.389
   * - SRAM branch
     - 14
     - buf_8 ×14
     - 330
     - 2,601
     - 0.122
     - 0.514
     - 0.125
     - 0.110
     - 0.234
     - 2.132 / 2.240 / 2.389
     - 1.309 / 1.385 / 1.488
   * - SRAM branch
     - 15
     - buf_8 ×14
     - 330
     - 480
     - 0.091
     - 0.075
     - 0.122
     - 0.029
     - 0.151
     - 2.239 / 2.359 / 2.529
     - 1.376 / 1.460 / 1.577
   * - ring_clk tree
     - 0
     - port ring_clk
     - ..
     - 750
     - 0.017
     - 0.079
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
     - 0.314 / 0.314 / 0.314
     - 0.192 / 0.192 / 0.192
   * - ring_clk tree
     - 2
     - buf_8 ×2
     - 47
     - 396
     - 0.017
     - 0.078
     - 0.004
     - 0.003
     - 0.007
     - 0.437 / 0.439 / 0.440
     - 0.268 / 0.269 / 0.270
   * - ring_clk tree
     - 3
     - buf_8 ×2
     - 47
     - 267
     - 0.035
     - 0.030
     - 0.004
     - 0.002
     - 0.006
     - 0.567 / 0.570 / 0.572
     - 0.349 / 0.350 / 0.352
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
     - 0.685 / 0.687 / 0.689
     - 0.423 / 0.424 / 0.425
   * - ring_clk tree
     - 5
     - buf_8 ×8
     - 189
     - 1,199
     - 0.139
     - 0.182
     - 0.015
     - 0.012
     - 0.026
     - 0.803 / 0.809 / 0.814
     - 0.497 / 0.500 / 0.502
   * - ring_clk tree
     - 6
     - buf_8 ×16
     - 377
     - 947
     - 0.279
     - 0.157
     - 0.029
     - 0.016
     - 0.045
     - 0.920 / 0.932 / 0.943
     - 0.571 / 0.578 / 0.585
   * - ring_clk tree
     - 7
     - buf_8 ×32
     - 755
     - 6,206
     - 0.338
     - 1.082
     - 0.059
     - 0.051
     - 0.111
     - 1.032 / 1.056 / 1.086
     - 0.640 / 0.653 / 0.668
   * - ring_clk tree
     - 8
     - buf_8 ×5
     - 118
     - 1,670
     - 0.029
     - 0.312
     - 0.009
     - 0.012
     - 0.022
     - 1.261 / 1.286 / 1.339
     - 0.779 / 0.796 / 0.838
   * - ring_clk tree
     - 9
     - buf_4 ×3, buf_8 ×2
     - 91
     - 546
     - 0.032
     - 0.079
     - 0.006
     - 0.004
     - 0.010
     - 1.430 / 1.455 / 1.497
     - 0.883 / 0.903 / 0.938
   * - ring_clk tree
     - 10
     - buf_4 ×2
     - 29
     - 200
     - 0.021
     - 0.025
     - 0.002
     - 0.002
     - 0.003
     - 1.589 / 1.593 / 1.598
     - 0.981 / 0.984 / 0.988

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
     - 24.8
     - 14.47
     - 3.46
     - 17.93
   * - inner levels
     - buf_8
     - 785
     - 673
     - 8.7
     - 2,400
     - 0.510
     - 46.2
     - 7.86
     - 7.12
     - 14.98
   * - inner levels
     - buf_16
     - 34
     - 26
     - 17.3
     - 4,800
     - 0.256
     - 103.6
     - 17.15
     - 19.41
     - 36.56
   * - leaves
     - buf_4
     - 1824
     - 1621
     - 3.9
     - 1,200
     - 1.018
     - 26.5
     - 4.24
     - 4.32
     - 8.56
   * - leaves
     - buf_16
     - 82
     - 50
     - 17.3
     - 4,800
     - 0.256
     - 29.5
     - 4.55
     - 0.34
     - 4.90
   * - leaves
     - buf_8
     - 49
     - 49
     - 8.7
     - 2,400
     - 0.510
     - 41.5
     - 6.77
     - 5.27
     - 12.04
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
     - 35.5
     - 8.82
     - 6.14
     - 14.96
   * - SRAM branch
     - buf_16
     - 11
     - 11
     - 17.3
     - 4,800
     - 0.256
     - 93.7
     - 17.67
     - 16.19
     - 33.87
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
     - 71
     - 71
     - 8.7
     - 2,400
     - 0.510
     - 40.1
     - 1.85
     - 1.44
     - 3.29
   * - ring_clk tree
     - buf_4
     - 5
     - 5
     - 3.9
     - 1,200
     - 1.018
     - 18.5
     - 0.91
     - 0.67
     - 1.58
   * - ring_clk tree
     - buf_16
     - 1
     - 1
     - 17.3
     - 4,800
     - 0.256
     - 22.7
     - 3.57
     - 0.82
     - 4.39

.. list-table:: Sinks per leaf (register and clock-gate clock pins)
   :header-rows: 1

   * - Sinks
     - leaves (clk)
     - leaves of the ring_clk tree
   * - 1
     - 136
     - 1
   * - 2
     - 127
     - 0
   * - 3
     - 180
     - 15
   * - 4
     - 240
     - 17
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
     - 3.45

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
     - 0.027 / 0.065 / 0.115
     - 0.027 / 0.065 / 0.115
     - ..
     - ..
   * - leaves
     - typical
     - 1955
     - 0.017 / 0.042 / 0.072
     - 0.017 / 0.042 / 0.072
     - 4.0 / 27.0 / 100.4
     - 3.0 / 15.8 / 23.8
   * - ring_clk tree
     - slow
     - 33
     - 0.034 / 0.052 / 0.147
     - 0.034 / 0.052 / 0.151
     - ..
     - ..
   * - ring_clk tree
     - typical
     - 33
     - 0.022 / 0.032 / 0.083
     - 0.022 / 0.033 / 0.090
     - 3.4 / 34.9 / 149.0
     - 3.0 / 10.3 / 11.9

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
     - 2.867
     - 3.035
     - 3.349
     - 3.035
   * - ring_clk
     - slow
     - 114
     - 1.033
     - 1.118
     - 1.599
     - 1.118
   * - clk
     - typical
     - 10346
     - 1.792
     - 1.896
     - 2.102
     - 1.896
   * - ring_clk
     - typical
     - 114
     - 0.642
     - 0.693
     - 0.989
     - 0.693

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
     - 11.029
   * - leaves
     - 1,955
     - 1,955
     - 14.718
   * - clock gates
     - 7
     - 7
     - 0.023
   * - SRAM branch
     - 72
     - 72
     - 1.238
   * - ring_clk tree
     - 77
     - 77
     - 0.246
   * - all classes
     - 2,949
     - 2,949
     - 27.541
   * - sign-off clock group, summed from the power file
     - 2,949
     - 2,949
     - 27.541
   * - sign-off clock power figure
     - ..
     - ..
     - 27.541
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
     - 57.659
   * - sign-off sequential power figure
     - ..
     - ..
     - 57.659
