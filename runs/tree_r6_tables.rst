Clock tree by class and level
=============================

Written by scripts/clock_tree/clock_tree_table.py. The tables give the clock network of 6_final.odb, timed in mode func of drogue_spm.sdc with propagated clocks at slow_1p08V_125C and typ_1p20V_25C, each with its own extracted parasitics. The walk starts at each clock port and follows buffers, inverters and clock gates down to the register and SRAM clock pins. Levels count the cells from the port, whose own loads are level 1.

A cell of a clock other than the one with the most registers belongs to that clock's tree. Otherwise clock gates are the cells with Liberty's clock_gate_clock_pin on the walked net, dummy loads are the cells whose output drives nothing, and the SRAM branch holds every cell below which only SRAM clock pins lie. Leaves drive register or clock-gate clock pins. Root and trunk are the chains from the port and from each clock gate's output down to the first cell whose net branches, that cell included. Every other cell is in the inner levels.

Arrivals are those of the port's rising edge at the cells' outputs, midway between early and late as in sign-off's clock arrival, and are given as min / mean / max over the cells of a row. Capacitance is at typ_1p20V_25C. Power is sign-off's per-instance power at that corner over the workload. The switching power of a cell includes the whole load on its output net, the register clock pins and the dummy loads' inputs among them. A running cell is one with internal or switching power in the workload, and the power per cell by master is the mean over those. Toggles per cycle are twice the switching power over C·V²·f of the driven nets, so a net that runs at the clock's rate shows 2 and one gated off for the whole workload shows 0. Masters are named without the sg13g2 prefix.

Sign-off's clock group, as its power session lists it, holds 2,982 cells. Among them are 7 clock gates and 0 dummy loads of clk, and 0 registers.

The worst load transition of a clock net is the largest slew over every load pin of the net at one corner: tree buffers and inverters, dummy loads, clock gates, registers and SRAM clock pins, on the port nets as well. It must be at most 0.150 ns at typ_1p20V_25C and 0.225 ns at slow_1p08V_125C (Drogue-SPM specification, section Clock tree). Every net over its limit at either corner is listed, or the 20 nearest their limits if none is, in order of their transition against the limit.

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
     - buf_16 ×14, buf_8 ×3
     - 706
     - 1.72
     - 0.287
     - 0.191
     - 0.171
     - 0.056
     - 0.227
     - 13.4
     - 1.33
     - 0.239 / 1.065 / 2.154
     - 0.147 / 0.673 / 1.363
   * - inner levels
     - 849
     - buf_8 ×831, buf_16 ×18
     - 20,417
     - 158.33
     - 15.725
     - 23.271
     - 5.928
     - 5.171
     - 11.099
     - 13.1
     - 1.53
     - 0.746 / 2.475 / 3.317
     - 0.472 / 1.548 / 2.081
   * - leaves
     - 1,957
     - buf_4 ×1837, buf_8 ×96, buf_16 ×24
     - 30,017
     - 150.55
     - 30.850
     - 22.400
     - 7.171
     - 7.368
     - 14.540
     - 7.4
     - 1.59
     - 1.035 / 2.850 / 3.454
     - 0.652 / 1.780 / 2.166
   * - clock gates
     - 7
     - slgcp_1 ×7
     - 216
     - 0.10
     - 0.121
     - 0.012
     - 0.017
     - 0.004
     - 0.022
     - 3.1
     - 0.38
     - 1.237 / 1.756 / 2.004
     - 0.784 / 1.113 / 1.268
   * - SRAM branch
     - 71
     - buf_8 ×56, buf_16 ×11, buf_4 ×4
     - 1,878
     - 13.08
     - 0.781
     - 2.187
     - 0.706
     - 0.513
     - 1.219
     - 17.2
     - 2.00
     - 0.264 / 1.670 / 2.211
     - 0.161 / 1.045 / 1.390
   * - ring_clk tree
     - 81
     - buf_8 ×74, buf_4 ×6, buf_16 ×1
     - 1,878
     - 12.24
     - 1.016
     - 2.052
     - 0.146
     - 0.110
     - 0.256
     - 3.2
     - 2.00
     - 0.233 / 1.135 / 1.755
     - 0.138 / 0.702 / 1.081
   * - all classes
     - 2,982
     - ..
     - 55,112
     - 336.02
     - 48.780
     - 50.113
     - 14.139
     - 13.223
     - 27.363
     - 9.2
     - 1.59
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
     - 357
     - 0.030
     - 0.037
     - ..
     - ..
     - ..
     - ..
     - ..
   * - root and trunk
     - 1
     - buf_8 ×1, buf_16 ×1
     - 69
     - 433
     - 0.026
     - 0.046
     - 0.026
     - 0.013
     - 0.039
     - 0.239 / 0.250 / 0.262
     - 0.147 / 0.154 / 0.161
   * - root and trunk
     - 2
     - buf_8 ×1, buf_16 ×1
     - 69
     - 397
     - 0.026
     - 0.041
     - 0.026
     - 0.012
     - 0.038
     - 0.343 / 0.376 / 0.409
     - 0.214 / 0.234 / 0.253
   * - root and trunk
     - 3
     - buf_8 ×1, buf_16 ×1
     - 69
     - 102
     - 0.035
     - 0.010
     - 0.026
     - 0.008
     - 0.034
     - 0.443 / 0.486 / 0.528
     - 0.278 / 0.303 / 0.329
   * - root and trunk
     - 4
     - buf_16 ×2
     - 91
     - 86
     - 0.035
     - 0.010
     - 0.035
     - 0.008
     - 0.042
     - 0.544 / 0.586 / 0.627
     - 0.342 / 0.367 / 0.392
   * - root and trunk
     - 5
     - buf_16 ×2
     - 91
     - 149
     - 0.043
     - 0.016
     - 0.035
     - 0.010
     - 0.045
     - 0.647 / 0.686 / 0.725
     - 0.408 / 0.431 / 0.454
   * - root and trunk
     - 10
     - buf_16 ×1
     - 45
     - 76
     - 0.017
     - 0.009
     - 0.000
     - 0.000
     - 0.000
     - 1.388 / 1.388 / 1.388
     - 0.880 / 0.880 / 0.880
   * - root and trunk
     - 14
     - buf_16 ×1
     - 45
     - 77
     - 0.017
     - 0.008
     - 0.000
     - 0.000
     - 0.000
     - 1.748 / 1.748 / 1.748
     - 1.110 / 1.110 / 1.110
   * - root and trunk
     - 15
     - buf_16 ×2
     - 91
     - 157
     - 0.035
     - 0.020
     - 0.017
     - 0.005
     - 0.022
     - 1.902 / 1.904 / 1.907
     - 1.205 / 1.206 / 1.207
   * - root and trunk
     - 17
     - buf_16 ×3
     - 136
     - 241
     - 0.052
     - 0.031
     - 0.006
     - 0.002
     - 0.007
     - 2.100 / 2.133 / 2.154
     - 1.329 / 1.351 / 1.363
   * - inner levels
     - 6
     - buf_8 ×3, buf_16 ×1
     - 116
     - 588
     - 0.043
     - 0.084
     - 0.044
     - 0.022
     - 0.066
     - 0.746 / 0.797 / 0.840
     - 0.472 / 0.500 / 0.525
   * - inner levels
     - 7
     - buf_8 ×3, buf_16 ×1
     - 116
     - 735
     - 0.069
     - 0.077
     - 0.044
     - 0.025
     - 0.069
     - 0.842 / 0.919 / 0.966
     - 0.533 / 0.576 / 0.604
   * - inner levels
     - 8
     - buf_8 ×2, buf_16 ×2
     - 138
     - 427
     - 0.052
     - 0.057
     - 0.052
     - 0.019
     - 0.071
     - 0.938 / 1.034 / 1.089
     - 0.594 / 0.649 / 0.680
   * - inner levels
     - 9
     - buf_8 ×2, buf_16 ×2
     - 138
     - 400
     - 0.043
     - 0.048
     - 0.052
     - 0.016
     - 0.068
     - 1.031 / 1.144 / 1.213
     - 0.653 / 0.717 / 0.756
   * - inner levels
     - 10
     - buf_8 ×3, buf_16 ×1
     - 116
     - 609
     - 0.061
     - 0.066
     - 0.044
     - 0.022
     - 0.066
     - 1.136 / 1.257 / 1.336
     - 0.719 / 0.788 / 0.833
   * - inner levels
     - 11
     - buf_8 ×7, buf_16 ×1
     - 210
     - 1,536
     - 0.104
     - 0.225
     - 0.062
     - 0.038
     - 0.100
     - 1.275 / 1.433 / 1.518
     - 0.804 / 0.899 / 0.958
   * - inner levels
     - 12
     - buf_8 ×6, buf_16 ×2
     - 232
     - 1,222
     - 0.122
     - 0.169
     - 0.070
     - 0.042
     - 0.113
     - 1.397 / 1.559 / 1.651
     - 0.881 / 0.977 / 1.043
   * - inner levels
     - 13
     - buf_8 ×6, buf_16 ×2
     - 232
     - 745
     - 0.139
     - 0.089
     - 0.070
     - 0.030
     - 0.100
     - 1.495 / 1.675 / 1.764
     - 0.943 / 1.050 / 1.113
   * - inner levels
     - 14
     - buf_8 ×12, buf_16 ×2
     - 374
     - 3,313
     - 0.157
     - 0.496
     - 0.107
     - 0.088
     - 0.195
     - 1.630 / 1.818 / 1.885
     - 1.024 / 1.138 / 1.189
   * - inner levels
     - 15
     - buf_8 ×14
     - 330
     - 1,795
     - 0.226
     - 0.199
     - 0.071
     - 0.042
     - 0.113
     - 1.860 / 1.955 / 2.008
     - 1.180 / 1.225 / 1.266
   * - inner levels
     - 16
     - buf_8 ×30
     - 708
     - 5,495
     - 0.279
     - 0.775
     - 0.159
     - 0.109
     - 0.269
     - 1.980 / 2.076 / 2.136
     - 1.255 / 1.301 / 1.344
   * - inner levels
     - 17
     - buf_8 ×32
     - 755
     - 3,122
     - 0.523
     - 0.481
     - 0.159
     - 0.097
     - 0.256
     - 2.100 / 2.194 / 2.269
     - 1.329 / 1.375 / 1.427
   * - inner levels
     - 18
     - buf_8 ×66
     - 1,557
     - 9,308
     - 1.045
     - 1.403
     - 0.326
     - 0.248
     - 0.573
     - 2.218 / 2.315 / 2.393
     - 1.402 / 1.451 / 1.505
   * - inner levels
     - 19
     - buf_8 ×120
     - 2,830
     - 20,998
     - 2.309
     - 2.988
     - 0.608
     - 0.433
     - 1.041
     - 2.343 / 2.452 / 2.552
     - 1.480 / 1.535 / 1.599
   * - inner levels
     - 20
     - buf_8 ×188
     - 4,434
     - 23,261
     - 3.488
     - 3.523
     - 1.224
     - 0.743
     - 1.968
     - 2.465 / 2.558 / 2.631
     - 1.556 / 1.601 / 1.637
   * - inner levels
     - 21
     - buf_8 ×296, buf_16 ×4
     - 7,163
     - 79,396
     - 6.707
     - 11.774
     - 2.485
     - 2.996
     - 5.482
     - 2.607 / 2.698 / 2.807
     - 1.646 / 1.683 / 1.738
   * - inner levels
     - 22
     - buf_8 ×32
     - 755
     - 5,078
     - 0.300
     - 0.772
     - 0.271
     - 0.182
     - 0.453
     - 2.812 / 2.923 / 3.017
     - 1.754 / 1.825 / 1.895
   * - inner levels
     - 23
     - buf_8 ×9
     - 212
     - 299
     - 0.058
     - 0.045
     - 0.078
     - 0.018
     - 0.096
     - 2.943 / 3.055 / 3.317
     - 1.835 / 1.905 / 2.081
   * - leaves
     - 8
     - buf_16 ×1
     - 45
     - 9
     - 0.005
     - 0.001
     - 0.017
     - 0.001
     - 0.018
     - 1.035 / 1.035 / 1.035
     - 0.652 / 0.652 / 0.652
   * - leaves
     - 12
     - buf_16 ×1
     - 45
     - 5
     - 0.005
     - 0.001
     - 0.017
     - 0.001
     - 0.018
     - 1.400 / 1.400 / 1.400
     - 0.885 / 0.885 / 0.885
   * - leaves
     - 13
     - buf_16 ×2
     - 91
     - 11
     - 0.010
     - 0.002
     - 0.034
     - 0.002
     - 0.036
     - 1.551 / 1.552 / 1.553
     - 0.979 / 0.979 / 0.980
   * - leaves
     - 15
     - buf_16 ×3
     - 136
     - 315
     - 0.015
     - 0.048
     - 0.052
     - 0.011
     - 0.063
     - 1.756 / 1.781 / 1.795
     - 1.107 / 1.123 / 1.132
   * - leaves
     - 20
     - buf_4 ×174
     - 2,526
     - 14,086
     - 2.981
     - 2.154
     - 0.000
     - 0.000
     - 0.000
     - 2.605 / 2.689 / 2.769
     - 1.638 / 1.689 / 1.736
   * - leaves
     - 21
     - buf_4 ×146, buf_16 ×16
     - 2,845
     - 8,673
     - 1.707
     - 1.407
     - 0.093
     - 0.041
     - 0.134
     - 2.608 / 2.702 / 2.782
     - 1.645 / 1.704 / 1.754
   * - leaves
     - 22
     - buf_4 ×1449, buf_8 ×96
     - 23,297
     - 122,584
     - 25.117
     - 18.059
     - 6.657
     - 7.013
     - 13.670
     - 2.728 / 2.878 / 3.150
     - 1.721 / 1.794 / 1.984
   * - leaves
     - 23
     - buf_4 ×53, buf_16 ×1
     - 815
     - 3,942
     - 0.801
     - 0.598
     - 0.234
     - 0.241
     - 0.475
     - 2.947 / 3.104 / 3.204
     - 1.838 / 1.940 / 2.010
   * - leaves
     - 24
     - buf_4 ×15
     - 218
     - 923
     - 0.208
     - 0.130
     - 0.066
     - 0.059
     - 0.125
     - 3.076 / 3.169 / 3.454
     - 1.917 / 1.975 / 2.166
   * - clock gates
     - 9
     - slgcp_1 ×1
     - 31
     - 18
     - 0.017
     - 0.002
     - 0.002
     - 0.000
     - 0.002
     - 1.237 / 1.237 / 1.237
     - 0.784 / 0.784 / 0.784
   * - clock gates
     - 13
     - slgcp_1 ×1
     - 31
     - 15
     - 0.017
     - 0.002
     - 0.002
     - 0.000
     - 0.002
     - 1.599 / 1.599 / 1.599
     - 1.015 / 1.015 / 1.015
   * - clock gates
     - 14
     - slgcp_1 ×2
     - 62
     - 32
     - 0.035
     - 0.004
     - 0.005
     - 0.003
     - 0.009
     - 1.752 / 1.753 / 1.754
     - 1.110 / 1.110 / 1.110
   * - clock gates
     - 16
     - slgcp_1 ×3
     - 93
     - 34
     - 0.052
     - 0.004
     - 0.008
     - 0.001
     - 0.009
     - 1.953 / 1.983 / 2.004
     - 1.236 / 1.256 / 1.268
   * - SRAM branch
     - 1
     - buf_4 ×1
     - 15
     - 18
     - 0.004
     - 0.002
     - 0.004
     - 0.001
     - 0.005
     - 0.264 / 0.264 / 0.264
     - 0.161 / 0.161 / 0.161
   * - SRAM branch
     - 2
     - buf_4 ×1
     - 15
     - 10
     - 0.004
     - 0.001
     - 0.004
     - 0.001
     - 0.005
     - 0.391 / 0.391 / 0.391
     - 0.240 / 0.240 / 0.240
   * - SRAM branch
     - 3
     - buf_4 ×1
     - 15
     - 8
     - 0.004
     - 0.001
     - 0.004
     - 0.001
     - 0.005
     - 0.514 / 0.514 / 0.514
     - 0.316 / 0.316 / 0.316
   * - SRAM branch
     - 4
     - buf_4 ×1
     - 15
     - 12
     - 0.017
     - 0.001
     - 0.004
     - 0.003
     - 0.008
     - 0.654 / 0.654 / 0.654
     - 0.403 / 0.403 / 0.403
   * - SRAM branch
     - 5
     - buf_16 ×1
     - 45
     - 543
     - 0.035
     - 0.082
     - 0.018
     - 0.020
     - 0.038
     - 0.792 / 0.792 / 0.792
     - 0.488 / 0.488 / 0.488
   * - SRAM branch
     - 6
     - buf_16 ×2
     - 91
     - 547
     - 0.035
     - 0.090
     - 0.035
     - 0.022
     - 0.057
     - 0.928 / 0.929 / 0.930
     - 0.574 / 0.574 / 0.574
   * - SRAM branch
     - 7
     - buf_16 ×2
     - 91
     - 559
     - 0.035
     - 0.072
     - 0.035
     - 0.018
     - 0.053
     - 1.050 / 1.054 / 1.058
     - 0.652 / 0.654 / 0.656
   * - SRAM branch
     - 8
     - buf_16 ×2
     - 91
     - 752
     - 0.035
     - 0.133
     - 0.035
     - 0.029
     - 0.064
     - 1.177 / 1.180 / 1.182
     - 0.732 / 0.733 / 0.734
   * - SRAM branch
     - 9
     - buf_16 ×2
     - 91
     - 673
     - 0.035
     - 0.107
     - 0.035
     - 0.024
     - 0.059
     - 1.301 / 1.329 / 1.358
     - 0.812 / 0.832 / 0.852
   * - SRAM branch
     - 10
     - buf_16 ×2
     - 91
     - 1,465
     - 0.122
     - 0.217
     - 0.036
     - 0.058
     - 0.095
     - 1.461 / 1.496 / 1.531
     - 0.913 / 0.938 / 0.964
   * - SRAM branch
     - 11
     - buf_8 ×14
     - 330
     - 2,810
     - 0.122
     - 0.449
     - 0.123
     - 0.099
     - 0.222
     - 1.610 / 1.656 / 1.719
     - 1.003 / 1.038 / 1.082
   * - SRAM branch
     - 12
     - buf_8 ×14
     - 330
     - 2,589
     - 0.122
     - 0.490
     - 0.124
     - 0.106
     - 0.230
     - 1.726 / 1.793 / 1.907
     - 1.076 / 1.123 / 1.201
   * - SRAM branch
     - 13
     - buf_8 ×14
     - 330
     - 2,624
     - 0.122
     - 0.473
     - 0.124
     - 0.103
     - 0.227
     - 1.837 / 1.931 / 2.069
     - 1.145 / 1.208 / 1.300
   * - SRAM branch
     - 14
     - buf_8 ×14
     - 330
     - 475
     - 0.091
     - 0.070
     - 0.122
     - 0.028
     - 0.150
     - 1.942 / 2.048 / 2.211
     - 1.210 / 1.281 / 1.390
   * - ring_clk tree
     - 0
     - port ring_clk
     - ..
     - 390
     - 0.009
     - 0.040
     - ..
     - ..
     - ..
     - ..
     - ..
   * - ring_clk tree
     - 1
     - buf_8 ×1
     - 24
     - 383
     - 0.009
     - 0.043
     - 0.002
     - 0.002
     - 0.004
     - 0.233 / 0.233 / 0.233
     - 0.138 / 0.138 / 0.138
   * - ring_clk tree
     - 2
     - buf_8 ×1
     - 24
     - 6
     - 0.017
     - 0.001
     - 0.002
     - 0.001
     - 0.002
     - 0.361 / 0.361 / 0.361
     - 0.219 / 0.219 / 0.219
   * - ring_clk tree
     - 3
     - buf_16 ×1
     - 45
     - 41
     - 0.017
     - 0.005
     - 0.004
     - 0.001
     - 0.004
     - 0.460 / 0.460 / 0.460
     - 0.282 / 0.282 / 0.282
   * - ring_clk tree
     - 4
     - buf_8 ×2
     - 47
     - 388
     - 0.017
     - 0.077
     - 0.004
     - 0.003
     - 0.007
     - 0.579 / 0.580 / 0.580
     - 0.355 / 0.355 / 0.355
   * - ring_clk tree
     - 5
     - buf_8 ×2
     - 47
     - 262
     - 0.035
     - 0.030
     - 0.004
     - 0.002
     - 0.006
     - 0.710 / 0.713 / 0.716
     - 0.437 / 0.439 / 0.441
   * - ring_clk tree
     - 6
     - buf_8 ×4
     - 94
     - 301
     - 0.070
     - 0.036
     - 0.007
     - 0.004
     - 0.011
     - 0.827 / 0.830 / 0.834
     - 0.511 / 0.513 / 0.515
   * - ring_clk tree
     - 7
     - buf_8 ×8
     - 189
     - 1,233
     - 0.139
     - 0.204
     - 0.015
     - 0.012
     - 0.027
     - 0.948 / 0.953 / 0.959
     - 0.587 / 0.589 / 0.592
   * - ring_clk tree
     - 8
     - buf_8 ×16
     - 377
     - 1,010
     - 0.279
     - 0.187
     - 0.029
     - 0.017
     - 0.046
     - 1.068 / 1.079 / 1.092
     - 0.662 / 0.668 / 0.676
   * - ring_clk tree
     - 9
     - buf_8 ×32
     - 755
     - 5,826
     - 0.347
     - 1.020
     - 0.059
     - 0.049
     - 0.109
     - 1.181 / 1.203 / 1.247
     - 0.733 / 0.744 / 0.766
   * - ring_clk tree
     - 10
     - buf_8 ×6
     - 142
     - 2,056
     - 0.033
     - 0.348
     - 0.011
     - 0.014
     - 0.025
     - 1.393 / 1.430 / 1.454
     - 0.859 / 0.883 / 0.898
   * - ring_clk tree
     - 11
     - buf_4 ×4, buf_8 ×2
     - 105
     - 539
     - 0.032
     - 0.079
     - 0.007
     - 0.004
     - 0.011
     - 1.568 / 1.591 / 1.610
     - 0.970 / 0.983 / 0.996
   * - ring_clk tree
     - 12
     - buf_4 ×2
     - 29
     - 192
     - 0.021
     - 0.024
     - 0.002
     - 0.002
     - 0.003
     - 1.728 / 1.741 / 1.755
     - 1.066 / 1.073 / 1.081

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
     - 14
     - 11
     - 17.3
     - 4,800
     - 0.256
     - 26.6
     - 13.14
     - 3.46
     - 16.60
   * - root and trunk
     - buf_8
     - 3
     - 3
     - 8.7
     - 2,400
     - 0.510
     - 35.2
     - 8.80
     - 6.08
     - 14.87
   * - inner levels
     - buf_8
     - 831
     - 715
     - 8.7
     - 2,400
     - 0.510
     - 45.4
     - 7.85
     - 6.93
     - 14.78
   * - inner levels
     - buf_16
     - 18
     - 18
     - 17.3
     - 4,800
     - 0.256
     - 68.9
     - 17.61
     - 11.90
     - 29.51
   * - leaves
     - buf_4
     - 1837
     - 1588
     - 3.9
     - 1,200
     - 1.018
     - 26.3
     - 4.20
     - 4.44
     - 8.64
   * - leaves
     - buf_8
     - 96
     - 64
     - 8.7
     - 2,400
     - 0.510
     - 42.5
     - 4.46
     - 4.08
     - 8.54
   * - leaves
     - buf_16
     - 24
     - 24
     - 17.3
     - 4,800
     - 0.256
     - 33.1
     - 8.91
     - 2.31
     - 11.22
   * - clock gates
     - slgcp_1
     - 7
     - 7
     - 5.0
     - 300
     - 4.056
     - 19.0
     - 2.48
     - 0.62
     - 3.10
   * - SRAM branch
     - buf_8
     - 56
     - 56
     - 8.7
     - 2,400
     - 0.510
     - 34.6
     - 8.82
     - 5.98
     - 14.81
   * - SRAM branch
     - buf_16
     - 11
     - 11
     - 17.3
     - 4,800
     - 0.256
     - 90.4
     - 17.67
     - 15.63
     - 33.30
   * - SRAM branch
     - buf_4
     - 4
     - 4
     - 3.9
     - 1,200
     - 1.018
     - 8.5
     - 4.33
     - 1.46
     - 5.79
   * - ring_clk tree
     - buf_8
     - 74
     - 74
     - 8.7
     - 2,400
     - 0.510
     - 40.0
     - 1.85
     - 1.44
     - 3.29
   * - ring_clk tree
     - buf_4
     - 6
     - 6
     - 3.9
     - 1,200
     - 1.018
     - 14.4
     - 0.91
     - 0.52
     - 1.43
   * - ring_clk tree
     - buf_16
     - 1
     - 1
     - 17.3
     - 4,800
     - 0.256
     - 22.4
     - 3.62
     - 0.81
     - 4.43

.. list-table:: Sinks per leaf (register and clock-gate clock pins)
   :header-rows: 1

   * - Sinks
     - leaves (clk)
     - leaves of the ring_clk tree
   * - 1
     - 130
     - 1
   * - 2
     - 150
     - 2
   * - 3
     - 168
     - 15
   * - 4
     - 242
     - 16
   * - 5
     - 289
     - 0
   * - 6
     - 302
     - 0
   * - 7
     - 214
     - 0
   * - 8
     - 462
     - 0
   * - mean
     - 5.29
     - 3.35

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
     - 1957
     - 0.027 / 0.066 / 0.148
     - 0.027 / 0.066 / 0.151
     - ..
     - ..
   * - leaves
     - typical
     - 1957
     - 0.017 / 0.042 / 0.089
     - 0.017 / 0.042 / 0.093
     - 4.1 / 27.2 / 149.8
     - 3.0 / 15.8 / 23.8
   * - ring_clk tree
     - slow
     - 34
     - 0.032 / 0.049 / 0.127
     - 0.032 / 0.050 / 0.128
     - ..
     - ..
   * - ring_clk tree
     - typical
     - 34
     - 0.021 / 0.031 / 0.076
     - 0.021 / 0.031 / 0.077
     - 3.6 / 31.5 / 126.3
     - 3.0 / 10.0 / 11.9

.. list-table:: Worst load transition of the clock nets
   :header-rows: 1

   * - Corner
     - Clock nets
     - Limit (ns)
     - Over 0.150 ns
     - Over 0.225 ns
     - Worst net
     - At pin
     - Worst (ns)
   * - slow_1p08V_125C
     - 2,984
     - 0.225
     - 13
     - 3
     - clknet_8_239_0_clk_regs
     - clkbuf_leaf_878_clk_regs/A
     - 0.305
   * - typ_1p20V_25C
     - 2,984
     - 0.150
     - 6
     - 1
     - clknet_8_239_0_clk_regs
     - clkbuf_leaf_878_clk_regs/A
     - 0.231

.. list-table:: Clock nets over the transition limit
   :header-rows: 1

   * - Net
     - Clock
     - Driver
     - Driver class
     - Load pins
     - Wire (µm)
     - Slow (ns)
     - Worst pin at slow
     - Typical (ns)
     - Worst pin at typical
     - Over at
   * - clknet_8_239_0_clk_regs
     - clk
     - clkbuf_8_239_0_clk_regs
     - inner levels
     - 5
     - 1,244
     - 0.305
     - clkbuf_leaf_878_clk_regs/A
     - 0.231
     - clkbuf_leaf_878_clk_regs/A
     - slow, typical
   * - tree_far_buffer_56_net18506
     - clk
     - tree_far_buffer_5618512
     - inner levels
     - 1
     - 1,166
     - 0.299
     - tree_far_buffer_5518511/A
     - 0.221
     - tree_far_buffer_5518511/A
     - slow, typical
   * - clknet_8_17_0_clk_regs
     - clk
     - clkbuf_8_17_0_clk_regs
     - inner levels
     - 6
     - 1,035
     - 0.238
     - tree_sink_buffer_12118449/A
     - 0.171
     - tree_sink_buffer_12118449/A
     - slow, typical
   * - clknet_8_238_0_clk_regs
     - clk
     - clkbuf_8_238_0_clk_regs
     - inner levels
     - 2
     - 1,166
     - 0.221
     - tree_far_buffer_118457/A
     - 0.164
     - tree_far_buffer_118457/A
     - typical
   * - clknet_8_232_0_clk_regs
     - clk
     - clkbuf_8_232_0_clk_regs
     - inner levels
     - 6
     - 875
     - 0.216
     - clkbuf_leaf_857_clk_regs/A
     - 0.161
     - clkbuf_leaf_857_clk_regs/A
     - typical
   * - clknet_8_19_0_clk_regs
     - clk
     - clkbuf_8_19_0_clk_regs
     - inner levels
     - 6
     - 939
     - 0.207
     - tree_sink_buffer_12018448/A
     - 0.151
     - tree_sink_buffer_12018448/A
     - typical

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
     - 2.605
     - 2.862
     - 3.455
     - 2.862
   * - ring_clk
     - slow
     - 114
     - 1.181
     - 1.263
     - 1.756
     - 1.263
   * - clk
     - typical
     - 10346
     - 1.638
     - 1.787
     - 2.167
     - 1.787
   * - ring_clk
     - typical
     - 114
     - 0.733
     - 0.783
     - 1.082
     - 0.783

.. list-table:: Classes against sign-off's clock power
   :header-rows: 1

   * - Part
     - Cells
     - In sign-off's clock group
     - Total (mW)
   * - root and trunk
     - 17
     - 17
     - 0.227
   * - inner levels
     - 849
     - 849
     - 11.099
   * - leaves
     - 1,957
     - 1,957
     - 14.540
   * - clock gates
     - 7
     - 7
     - 0.022
   * - SRAM branch
     - 71
     - 71
     - 1.219
   * - ring_clk tree
     - 81
     - 81
     - 0.256
   * - all classes
     - 2,982
     - 2,982
     - 27.363
   * - sign-off clock group, summed from the power file
     - 2,982
     - 2,982
     - 27.363
   * - sign-off clock power figure
     - ..
     - ..
     - 27.363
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
     - 57.647
   * - sign-off sequential power figure
     - ..
     - ..
     - 57.647
