Clock tree by class and level
=============================

Written by scripts/clock_tree/clock_tree_table.py. The tables give the clock network of 6_final.odb, timed in mode func of drogue_spm.sdc with propagated clocks at slow_1p08V_125C and typ_1p20V_25C, each with its own extracted parasitics. The walk starts at each clock port and follows buffers, inverters and clock gates down to the register and SRAM clock pins. Levels count the cells from the port, whose own loads are level 1.

A cell of a clock other than the one with the most registers belongs to that clock's tree. Otherwise clock gates are the cells with Liberty's clock_gate_clock_pin on the walked net, dummy loads are the cells whose output drives nothing, and the SRAM branch holds every cell below which only SRAM clock pins lie. Leaves drive register or clock-gate clock pins. Root and trunk are the chains from the port and from each clock gate's output down to the first cell whose net branches, that cell included. Every other cell is in the inner levels.

Arrivals are those of the port's rising edge at the cells' outputs, midway between early and late as in sign-off's clock arrival, and are given as min / mean / max over the cells of a row. Capacitance is at typ_1p20V_25C. Power is sign-off's per-instance power at that corner over the workload. The switching power of a cell includes the whole load on its output net, the register clock pins and the dummy loads' inputs among them. A running cell is one with internal or switching power in the workload, and the power per cell by master is the mean over those. Toggles per cycle are twice the switching power over C·V²·f of the driven nets, so a net that runs at the clock's rate shows 2 and one gated off for the whole workload shows 0. Masters are named without the sg13g2 prefix.

Sign-off's clock group, as its power session lists it, holds 4,211 cells. Among them are 7 clock gates and 1,291 dummy loads of clk, and 0 registers.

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
     - 17
     - buf_16 ×17
     - 771
     - 1.07
     - 0.451
     - 0.131
     - 0.197
     - 0.057
     - 0.254
     - 15.0
     - 1.33
     - 0.373 / 1.324 / 2.460
     - 0.213 / 0.823 / 1.543
   * - inner levels
     - 780
     - buf_16 ×780
     - 35,381
     - 151.69
     - 48.654
     - 21.999
     - 10.762
     - 9.806
     - 20.568
     - 26.4
     - 1.56
     - 0.680 / 2.398 / 2.889
     - 0.432 / 1.525 / 1.815
   * - leaves
     - 1,967
     - buf_16 ×1967
     - 89,223
     - 148.58
     - 40.204
     - 22.182
     - 27.979
     - 8.720
     - 36.702
     - 18.7
     - 1.64
     - 1.456 / 2.711 / 3.020
     - 0.905 / 1.731 / 1.899
   * - clock gates
     - 7
     - slgcp_1 ×7
     - 216
     - 0.10
     - 0.121
     - 0.012
     - 0.018
     - 0.004
     - 0.023
     - 3.2
     - 0.38
     - 1.653 / 2.084 / 2.303
     - 1.034 / 1.305 / 1.443
   * - dummy loads
     - 1,291
     - inv_4 ×360, inv_1 ×293, inv_2 ×273, buf_8 ×253, buf_16 ×87, inv_8 ×17, buf_1 ×6, inv_16 ×2
     - 17,830
     - 0.00
     - 0.000
     - 0.000
     - 3.883
     - 0.000
     - 3.883
     - 3.0
     - –
     - –
     - –
   * - SRAM branch
     - 70
     - buf_8 ×56, buf_16 ×11, buf_4 ×3
     - 1,863
     - 13.38
     - 0.777
     - 2.160
     - 0.701
     - 0.508
     - 1.209
     - 17.3
     - 2.00
     - 0.410 / 1.695 / 2.172
     - 0.234 / 1.045 / 1.346
   * - ring_clk tree
     - 79
     - buf_16 ×65, inv_1 ×14
     - 3,025
     - 10.49
     - 1.490
     - 1.604
     - 0.238
     - 0.111
     - 0.349
     - 4.4
     - 2.00
     - 0.333 / 0.913 / 1.049
     - 0.204 / 0.578 / 0.661
   * - all classes
     - 4,211
     - ..
     - 148,309
     - 325.31
     - 91.698
     - 48.089
     - 43.778
     - 19.206
     - 62.988
     - 15.0
     - 1.63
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
     - 1,088
     - 0.039
     - 0.120
     - ..
     - ..
     - ..
     - ..
     - ..
   * - root and trunk
     - 1
     - buf_16 ×2
     - 91
     - 79
     - 0.035
     - 0.009
     - 0.035
     - 0.008
     - 0.042
     - 0.373 / 0.416 / 0.459
     - 0.213 / 0.253 / 0.292
   * - root and trunk
     - 2
     - buf_16 ×2
     - 91
     - 138
     - 0.052
     - 0.015
     - 0.035
     - 0.012
     - 0.046
     - 0.478 / 0.525 / 0.571
     - 0.279 / 0.321 / 0.363
   * - root and trunk
     - 3
     - buf_16 ×1
     - 45
     - 55
     - 0.017
     - 0.006
     - 0.017
     - 0.004
     - 0.021
     - 0.577 / 0.577 / 0.577
     - 0.342 / 0.342 / 0.342
   * - root and trunk
     - 4
     - buf_16 ×1
     - 45
     - 55
     - 0.017
     - 0.006
     - 0.017
     - 0.004
     - 0.021
     - 0.677 / 0.677 / 0.677
     - 0.406 / 0.406 / 0.406
   * - root and trunk
     - 5
     - buf_16 ×1
     - 45
     - 53
     - 0.017
     - 0.006
     - 0.017
     - 0.004
     - 0.021
     - 0.775 / 0.775 / 0.775
     - 0.469 / 0.469 / 0.469
   * - root and trunk
     - 6
     - buf_16 ×1
     - 45
     - 57
     - 0.017
     - 0.006
     - 0.017
     - 0.004
     - 0.022
     - 0.875 / 0.875 / 0.875
     - 0.533 / 0.533 / 0.533
   * - root and trunk
     - 7
     - buf_16 ×1
     - 45
     - 41
     - 0.017
     - 0.006
     - 0.017
     - 0.004
     - 0.021
     - 0.975 / 0.975 / 0.975
     - 0.597 / 0.597 / 0.597
   * - root and trunk
     - 8
     - buf_16 ×1
     - 45
     - 61
     - 0.035
     - 0.008
     - 0.017
     - 0.007
     - 0.025
     - 1.080 / 1.080 / 1.080
     - 0.664 / 0.664 / 0.664
   * - root and trunk
     - 13
     - buf_16 ×1
     - 45
     - 76
     - 0.035
     - 0.009
     - 0.000
     - 0.000
     - 0.000
     - 1.805 / 1.805 / 1.805
     - 1.130 / 1.130 / 1.130
   * - root and trunk
     - 16
     - buf_16 ×1
     - 45
     - 77
     - 0.035
     - 0.009
     - 0.000
     - 0.000
     - 0.000
     - 2.057 / 2.057 / 2.057
     - 1.292 / 1.292 / 1.292
   * - root and trunk
     - 17
     - buf_16 ×1
     - 45
     - 76
     - 0.035
     - 0.010
     - 0.017
     - 0.008
     - 0.025
     - 2.243 / 2.243 / 2.243
     - 1.411 / 1.411 / 1.411
   * - root and trunk
     - 18
     - buf_16 ×1
     - 45
     - 82
     - 0.035
     - 0.010
     - 0.000
     - 0.000
     - 0.000
     - 2.284 / 2.284 / 2.284
     - 1.428 / 1.428 / 1.428
   * - root and trunk
     - 19
     - buf_16 ×3
     - 136
     - 227
     - 0.104
     - 0.030
     - 0.006
     - 0.003
     - 0.008
     - 2.408 / 2.429 / 2.460
     - 1.508 / 1.522 / 1.543
   * - inner levels
     - 3
     - buf_16 ×2
     - 91
     - 379
     - 0.035
     - 0.062
     - 0.035
     - 0.017
     - 0.052
     - 0.680 / 0.681 / 0.682
     - 0.432 / 0.432 / 0.432
   * - inner levels
     - 4
     - buf_16 ×2
     - 91
     - 384
     - 0.035
     - 0.057
     - 0.035
     - 0.016
     - 0.051
     - 0.794 / 0.796 / 0.798
     - 0.504 / 0.505 / 0.506
   * - inner levels
     - 5
     - buf_16 ×2
     - 91
     - 376
     - 0.035
     - 0.044
     - 0.035
     - 0.014
     - 0.048
     - 0.906 / 0.909 / 0.912
     - 0.575 / 0.578 / 0.580
   * - inner levels
     - 6
     - buf_16 ×2
     - 91
     - 395
     - 0.035
     - 0.046
     - 0.035
     - 0.014
     - 0.049
     - 1.018 / 1.019 / 1.021
     - 0.647 / 0.648 / 0.650
   * - inner levels
     - 7
     - buf_16 ×2
     - 91
     - 402
     - 0.069
     - 0.042
     - 0.035
     - 0.019
     - 0.054
     - 1.131 / 1.132 / 1.134
     - 0.718 / 0.720 / 0.722
   * - inner levels
     - 8
     - buf_16 ×4
     - 181
     - 780
     - 0.069
     - 0.085
     - 0.070
     - 0.027
     - 0.096
     - 1.249 / 1.250 / 1.252
     - 0.797 / 0.797 / 0.798
   * - inner levels
     - 9
     - buf_16 ×6
     - 272
     - 987
     - 0.104
     - 0.115
     - 0.105
     - 0.038
     - 0.142
     - 1.180 / 1.302 / 1.363
     - 0.728 / 0.822 / 0.870
   * - inner levels
     - 10
     - buf_16 ×6
     - 272
     - 1,268
     - 0.121
     - 0.172
     - 0.105
     - 0.051
     - 0.156
     - 1.276 / 1.413 / 1.474
     - 0.789 / 0.893 / 0.941
   * - inner levels
     - 11
     - buf_16 ×6
     - 272
     - 823
     - 0.173
     - 0.090
     - 0.105
     - 0.046
     - 0.150
     - 1.373 / 1.525 / 1.593
     - 0.851 / 0.964 / 1.017
   * - inner levels
     - 12
     - buf_16 ×10
     - 454
     - 1,737
     - 0.173
     - 0.245
     - 0.175
     - 0.072
     - 0.247
     - 1.472 / 1.661 / 1.711
     - 0.914 / 1.055 / 1.092
   * - inner levels
     - 13
     - buf_16 ×10
     - 454
     - 1,002
     - 0.329
     - 0.117
     - 0.175
     - 0.077
     - 0.252
     - 1.589 / 1.773 / 1.828
     - 0.988 / 1.127 / 1.167
   * - inner levels
     - 14
     - buf_16 ×20
     - 907
     - 4,262
     - 0.364
     - 0.595
     - 0.315
     - 0.145
     - 0.460
     - 1.725 / 1.905 / 1.943
     - 1.069 / 1.211 / 1.242
   * - inner levels
     - 15
     - buf_16 ×20
     - 907
     - 1,895
     - 0.641
     - 0.278
     - 0.315
     - 0.146
     - 0.460
     - 1.829 / 2.020 / 2.062
     - 1.135 / 1.286 / 1.318
   * - inner levels
     - 16
     - buf_16 ×36
     - 1,633
     - 5,440
     - 1.231
     - 0.766
     - 0.596
     - 0.329
     - 0.926
     - 1.942 / 2.141 / 2.178
     - 1.206 / 1.365 / 1.391
   * - inner levels
     - 17
     - buf_16 ×70
     - 3,175
     - 9,752
     - 2.392
     - 1.353
     - 1.121
     - 0.596
     - 1.718
     - 2.167 / 2.267 / 2.306
     - 1.362 / 1.447 / 1.473
   * - inner levels
     - 18
     - buf_16 ×140
     - 6,350
     - 13,290
     - 4.681
     - 1.903
     - 2.273
     - 1.062
     - 3.335
     - 2.279 / 2.383 / 2.430
     - 1.434 / 1.522 / 1.553
   * - inner levels
     - 19
     - buf_16 ×272
     - 12,338
     - 78,956
     - 28.744
     - 11.585
     - 4.661
     - 6.855
     - 11.517
     - 2.388 / 2.517 / 2.573
     - 1.497 / 1.606 / 1.644
   * - inner levels
     - 20
     - buf_16 ×32
     - 1,452
     - 3,988
     - 1.075
     - 0.571
     - 0.082
     - 0.043
     - 0.125
     - 2.498 / 2.574 / 2.628
     - 1.572 / 1.621 / 1.660
   * - inner levels
     - 21
     - buf_16 ×62
     - 2,812
     - 16,187
     - 4.483
     - 2.373
     - 0.164
     - 0.088
     - 0.252
     - 2.623 / 2.705 / 2.769
     - 1.643 / 1.704 / 1.749
   * - inner levels
     - 22
     - buf_16 ×52
     - 2,359
     - 6,647
     - 2.755
     - 1.070
     - 0.326
     - 0.150
     - 0.477
     - 2.737 / 2.800 / 2.827
     - 1.717 / 1.762 / 1.787
   * - inner levels
     - 23
     - buf_16 ×24
     - 1,089
     - 2,739
     - 1.109
     - 0.429
     - 0.000
     - 0.000
     - 0.000
     - 2.851 / 2.866 / 2.889
     - 1.791 / 1.801 / 1.815
   * - leaves
     - 11
     - buf_16 ×1
     - 45
     - 6
     - 0.005
     - 0.001
     - 0.017
     - 0.001
     - 0.018
     - 1.456 / 1.456 / 1.456
     - 0.905 / 0.905 / 0.905
   * - leaves
     - 14
     - buf_16 ×1
     - 45
     - 5
     - 0.005
     - 0.001
     - 0.017
     - 0.001
     - 0.018
     - 1.702 / 1.702 / 1.702
     - 1.063 / 1.063 / 1.063
   * - leaves
     - 15
     - buf_16 ×1
     - 45
     - 15
     - 0.005
     - 0.003
     - 0.017
     - 0.001
     - 0.019
     - 1.888 / 1.888 / 1.888
     - 1.182 / 1.182 / 1.182
   * - leaves
     - 16
     - buf_16 ×1
     - 45
     - 6
     - 0.005
     - 0.001
     - 0.017
     - 0.001
     - 0.018
     - 1.930 / 1.930 / 1.930
     - 1.199 / 1.199 / 1.199
   * - leaves
     - 17
     - buf_16 ×3
     - 136
     - 268
     - 0.015
     - 0.048
     - 0.052
     - 0.011
     - 0.063
     - 2.050 / 2.066 / 2.096
     - 1.277 / 1.288 / 1.308
   * - leaves
     - 20
     - buf_16 ×1571
     - 71,261
     - 109,969
     - 32.950
     - 16.018
     - 27.206
     - 8.462
     - 35.670
     - 2.610 / 2.667 / 2.865
     - 1.667 / 1.708 / 1.874
   * - leaves
     - 22
     - buf_16 ×198
     - 8,981
     - 19,402
     - 4.313
     - 3.044
     - 0.000
     - 0.000
     - 0.001
     - 2.769 / 2.861 / 2.908
     - 1.744 / 1.808 / 1.839
   * - leaves
     - 23
     - buf_16 ×127
     - 5,761
     - 10,256
     - 1.955
     - 1.675
     - 0.651
     - 0.243
     - 0.894
     - 2.914 / 2.938 / 2.974
     - 1.832 / 1.849 / 1.872
   * - leaves
     - 24
     - buf_16 ×64
     - 2,903
     - 8,654
     - 0.952
     - 1.391
     - 0.000
     - 0.000
     - 0.001
     - 2.954 / 2.986 / 3.020
     - 1.856 / 1.878 / 1.899
   * - clock gates
     - 12
     - slgcp_1 ×1
     - 31
     - 8
     - 0.017
     - 0.001
     - 0.002
     - 0.000
     - 0.002
     - 1.653 / 1.653 / 1.653
     - 1.034 / 1.034 / 1.034
   * - clock gates
     - 15
     - slgcp_1 ×1
     - 31
     - 16
     - 0.017
     - 0.002
     - 0.002
     - 0.000
     - 0.002
     - 1.902 / 1.902 / 1.902
     - 1.194 / 1.194 / 1.194
   * - clock gates
     - 16
     - slgcp_1 ×1
     - 31
     - 11
     - 0.017
     - 0.002
     - 0.004
     - 0.003
     - 0.007
     - 2.088 / 2.088 / 2.088
     - 1.313 / 1.313 / 1.313
   * - clock gates
     - 17
     - slgcp_1 ×1
     - 31
     - 12
     - 0.017
     - 0.002
     - 0.002
     - 0.000
     - 0.002
     - 2.128 / 2.128 / 2.128
     - 1.329 / 1.329 / 1.329
   * - clock gates
     - 18
     - slgcp_1 ×3
     - 93
     - 55
     - 0.052
     - 0.006
     - 0.009
     - 0.001
     - 0.010
     - 2.251 / 2.272 / 2.303
     - 1.409 / 1.422 / 1.443
   * - dummy loads
     - 20
     - inv_4 ×25, buf_16 ×21, inv_8 ×13, inv_1 ×8, inv_16 ×2
     - 1,573
     - 0
     - 0.000
     - 0.000
     - 0.433
     - 0.000
     - 0.433
     - –
     - –
   * - dummy loads
     - 21
     - inv_4 ×282, inv_2 ×250, inv_1 ×226, buf_8 ×221, buf_16 ×56, buf_1 ×5
     - 13,904
     - 0
     - 0.000
     - 0.000
     - 3.448
     - 0.000
     - 3.448
     - –
     - –
   * - dummy loads
     - 22
     - inv_4 ×8, buf_16 ×2, inv_8 ×1
     - 196
     - 0
     - 0.000
     - 0.000
     - 0.000
     - 0.000
     - 0.000
     - –
     - –
   * - dummy loads
     - 23
     - inv_4 ×29, buf_8 ×22, inv_1 ×15, inv_2 ×14, buf_16 ×8, inv_8 ×3
     - 1,435
     - 0
     - 0.000
     - 0.000
     - 0.000
     - 0.000
     - 0.000
     - –
     - –
   * - dummy loads
     - 24
     - inv_1 ×18, inv_4 ×16, buf_8 ×10, inv_2 ×9, buf_1 ×1
     - 581
     - 0
     - 0.000
     - 0.000
     - 0.002
     - 0.000
     - 0.002
     - –
     - –
   * - dummy loads
     - 25
     - inv_1 ×26
     - 142
     - 0
     - 0.000
     - 0.000
     - 0.000
     - 0.000
     - 0.000
     - –
     - –
   * - SRAM branch
     - 1
     - buf_4 ×1
     - 15
     - 13
     - 0.004
     - 0.001
     - 0.004
     - 0.001
     - 0.005
     - 0.410 / 0.410 / 0.410
     - 0.234 / 0.234 / 0.234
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
     - 0.542 / 0.542 / 0.542
     - 0.315 / 0.315 / 0.315
   * - SRAM branch
     - 3
     - buf_4 ×1
     - 15
     - 15
     - 0.017
     - 0.002
     - 0.004
     - 0.003
     - 0.008
     - 0.683 / 0.683 / 0.683
     - 0.403 / 0.403 / 0.403
   * - SRAM branch
     - 4
     - buf_16 ×1
     - 45
     - 544
     - 0.035
     - 0.057
     - 0.018
     - 0.016
     - 0.033
     - 0.811 / 0.811 / 0.811
     - 0.482 / 0.482 / 0.482
   * - SRAM branch
     - 5
     - buf_16 ×2
     - 91
     - 540
     - 0.035
     - 0.070
     - 0.035
     - 0.018
     - 0.053
     - 0.943 / 0.944 / 0.945
     - 0.567 / 0.568 / 0.569
   * - SRAM branch
     - 6
     - buf_16 ×2
     - 91
     - 551
     - 0.035
     - 0.072
     - 0.035
     - 0.018
     - 0.053
     - 1.066 / 1.066 / 1.066
     - 0.646 / 0.646 / 0.647
   * - SRAM branch
     - 7
     - buf_16 ×2
     - 91
     - 786
     - 0.035
     - 0.137
     - 0.035
     - 0.030
     - 0.065
     - 1.188 / 1.194 / 1.200
     - 0.723 / 0.727 / 0.731
   * - SRAM branch
     - 8
     - buf_16 ×2
     - 91
     - 680
     - 0.035
     - 0.101
     - 0.035
     - 0.023
     - 0.058
     - 1.311 / 1.340 / 1.369
     - 0.803 / 0.822 / 0.842
   * - SRAM branch
     - 9
     - buf_16 ×2
     - 91
     - 1,420
     - 0.122
     - 0.178
     - 0.036
     - 0.052
     - 0.088
     - 1.457 / 1.497 / 1.536
     - 0.894 / 0.922 / 0.950
   * - SRAM branch
     - 10
     - buf_8 ×14
     - 330
     - 3,065
     - 0.122
     - 0.500
     - 0.124
     - 0.107
     - 0.231
     - 1.601 / 1.657 / 1.723
     - 0.984 / 1.024 / 1.068
   * - SRAM branch
     - 11
     - buf_8 ×14
     - 330
     - 2,688
     - 0.122
     - 0.458
     - 0.124
     - 0.100
     - 0.224
     - 1.715 / 1.795 / 1.896
     - 1.055 / 1.109 / 1.175
   * - SRAM branch
     - 12
     - buf_8 ×14
     - 330
     - 2,607
     - 0.122
     - 0.513
     - 0.125
     - 0.110
     - 0.234
     - 1.830 / 1.933 / 2.049
     - 1.126 / 1.194 / 1.270
   * - SRAM branch
     - 13
     - buf_8 ×14
     - 330
     - 459
     - 0.091
     - 0.071
     - 0.122
     - 0.028
     - 0.150
     - 1.939 / 2.052 / 2.172
     - 1.193 / 1.268 / 1.346
   * - ring_clk tree
     - 0
     - port ring_clk
     - ..
     - 748
     - 0.017
     - 0.085
     - ..
     - ..
     - ..
     - ..
     - ..
   * - ring_clk tree
     - 1
     - buf_16 ×1
     - 45
     - 54
     - 0.035
     - 0.007
     - 0.004
     - 0.002
     - 0.005
     - 0.333 / 0.333 / 0.333
     - 0.204 / 0.204 / 0.204
   * - ring_clk tree
     - 2
     - buf_16 ×2
     - 91
     - 422
     - 0.035
     - 0.077
     - 0.007
     - 0.004
     - 0.011
     - 0.446 / 0.448 / 0.450
     - 0.275 / 0.276 / 0.277
   * - ring_clk tree
     - 3
     - buf_16 ×2
     - 91
     - 297
     - 0.069
     - 0.033
     - 0.007
     - 0.004
     - 0.011
     - 0.572 / 0.572 / 0.573
     - 0.357 / 0.358 / 0.358
   * - ring_clk tree
     - 4
     - buf_16 ×4
     - 181
     - 461
     - 0.139
     - 0.053
     - 0.015
     - 0.007
     - 0.021
     - 0.688 / 0.688 / 0.689
     - 0.432 / 0.433 / 0.434
   * - ring_clk tree
     - 5
     - buf_16 ×8
     - 363
     - 1,114
     - 0.277
     - 0.183
     - 0.029
     - 0.017
     - 0.046
     - 0.803 / 0.806 / 0.808
     - 0.507 / 0.510 / 0.512
   * - ring_clk tree
     - 6
     - buf_16 ×16
     - 726
     - 877
     - 0.555
     - 0.152
     - 0.058
     - 0.025
     - 0.084
     - 0.913 / 0.922 / 0.934
     - 0.577 / 0.585 / 0.594
   * - ring_clk tree
     - 7
     - buf_16 ×32
     - 1,452
     - 7,260
     - 0.380
     - 1.100
     - 0.117
     - 0.053
     - 0.170
     - 1.017 / 1.031 / 1.049
     - 0.644 / 0.654 / 0.661
   * - ring_clk tree
     - 8
     - inv_1 ×14
     - 76
     - 0
     - 0.000
     - 0.000
     - 0.001
     - 0.000
     - 0.001
     - –
     - –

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
     - 17
     - 14
     - 17.3
     - 4,800
     - 0.256
     - 34.2
     - 14.08
     - 4.08
     - 18.17
   * - inner levels
     - buf_16
     - 780
     - 668
     - 17.3
     - 4,800
     - 0.256
     - 90.6
     - 16.11
     - 14.68
     - 30.79
   * - leaves
     - buf_16
     - 1967
     - 1698
     - 17.3
     - 4,800
     - 0.256
     - 31.7
     - 16.48
     - 5.14
     - 21.61
   * - clock gates
     - slgcp_1
     - 7
     - 7
     - 5.0
     - 300
     - 4.056
     - 19.1
     - 2.59
     - 0.63
     - 3.22
   * - dummy loads
     - inv_4
     - 360
     - 317
     - 11.4
     - 1,200
     - 1.013
     - –
     - 1.12
     - 0.00
     - 1.12
   * - dummy loads
     - inv_1
     - 293
     - 247
     - 2.9
     - 300
     - 4.039
     - –
     - 0.35
     - 0.00
     - 0.35
   * - dummy loads
     - inv_2
     - 273
     - 253
     - 5.8
     - 600
     - 2.020
     - –
     - 0.59
     - 0.00
     - 0.59
   * - dummy loads
     - buf_8
     - 253
     - 225
     - 8.7
     - 2,400
     - 0.510
     - –
     - 8.52
     - 0.00
     - 8.52
   * - dummy loads
     - buf_16
     - 87
     - 78
     - 17.3
     - 4,800
     - 0.256
     - –
     - 17.00
     - 0.00
     - 17.01
   * - dummy loads
     - inv_8
     - 17
     - 14
     - 22.9
     - 2,400
     - 0.507
     - –
     - 2.18
     - 0.00
     - 2.18
   * - dummy loads
     - buf_1
     - 6
     - 6
     - 2.3
     - 300
     - 4.066
     - –
     - 1.20
     - 0.00
     - 1.20
   * - dummy loads
     - inv_16
     - 2
     - 2
     - 44.3
     - 4,800
     - 0.255
     - –
     - 4.74
     - 0.00
     - 4.74
   * - SRAM branch
     - buf_8
     - 56
     - 56
     - 8.7
     - 2,400
     - 0.510
     - 35.7
     - 8.83
     - 6.17
     - 14.99
   * - SRAM branch
     - buf_16
     - 11
     - 11
     - 17.3
     - 4,800
     - 0.256
     - 82.7
     - 17.63
     - 14.30
     - 31.93
   * - SRAM branch
     - buf_4
     - 3
     - 3
     - 3.9
     - 1,200
     - 1.018
     - 9.7
     - 4.33
     - 1.68
     - 6.02
   * - ring_clk tree
     - buf_16
     - 65
     - 65
     - 17.3
     - 4,800
     - 0.256
     - 47.6
     - 3.64
     - 1.71
     - 5.36
   * - ring_clk tree
     - inv_1
     - 14
     - 14
     - 2.9
     - 300
     - 4.039
     - –
     - 0.08
     - 0.00
     - 0.08

.. list-table:: Sinks per leaf (register and clock-gate clock pins)
   :header-rows: 1

   * - Sinks
     - leaves (clk)
     - leaves of the ring_clk tree
   * - 1
     - 115
     - 0
   * - 2
     - 148
     - 0
   * - 3
     - 178
     - 14
   * - 4
     - 265
     - 18
   * - 5
     - 313
     - 0
   * - 6
     - 285
     - 0
   * - 7
     - 247
     - 0
   * - 8
     - 416
     - 0
   * - mean
     - 5.26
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
     - 1967
     - 0.027 / 0.036 / 0.059
     - 0.027 / 0.036 / 0.061
     - ..
     - ..
   * - leaves
     - typical
     - 1967
     - 0.017 / 0.024 / 0.036
     - 0.017 / 0.024 / 0.039
     - 4.0 / 31.7 / 92.5
     - 3.0 / 15.7 / 23.8
   * - ring_clk tree
     - slow
     - 32
     - 0.031 / 0.040 / 0.093
     - 0.031 / 0.046 / 0.151
     - ..
     - ..
   * - ring_clk tree
     - typical
     - 32
     - 0.020 / 0.024 / 0.046
     - 0.020 / 0.031 / 0.114
     - 20.9 / 46.2 / 190.9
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
     - 10330
     - 2.612
     - 2.712
     - 3.023
     - 2.712
   * - ring_clk
     - slow
     - 114
     - 1.019
     - 1.039
     - 1.107
     - 1.039
   * - clk
     - typical
     - 10330
     - 1.668
     - 1.732
     - 1.902
     - 1.732
   * - ring_clk
     - typical
     - 114
     - 0.646
     - 0.661
     - 0.709
     - 0.661

.. list-table:: Classes against sign-off's clock power
   :header-rows: 1

   * - Part
     - Cells
     - In sign-off's clock group
     - Total (mW)
   * - root and trunk
     - 17
     - 17
     - 0.254
   * - inner levels
     - 780
     - 780
     - 20.568
   * - leaves
     - 1,967
     - 1,967
     - 36.702
   * - clock gates
     - 7
     - 7
     - 0.023
   * - dummy loads
     - 1,291
     - 1,291
     - 3.883
   * - SRAM branch
     - 70
     - 70
     - 1.209
   * - ring_clk tree
     - 79
     - 79
     - 0.349
   * - all classes
     - 4,211
     - 4,211
     - 62.988
   * - sign-off clock group, summed from the power file
     - 4,211
     - 4,211
     - 62.988
   * - sign-off clock power figure
     - ..
     - ..
     - 62.988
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
     - 4.382
   * - registers, summed from the power file
     - 10,444
     - 0
     - 57.877
   * - sign-off sequential power figure
     - ..
     - ..
     - 57.877
