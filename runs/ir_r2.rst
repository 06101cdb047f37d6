Run R2: IR and current density at the peak load (excerpt)
=========================================================

Lines of the IR report that ``make signoff`` wrote for run R2
(``scripts/ir_report``, from sign-off's ``ir`` run on the final layout),
copied line for line. The bench log, the second clock line, the SRAM model
table and the macro table are left out here; they are in the full report,
which the hand-off carries. The drop map is ``runs/ir_drop_r2.png``.

The activity is that of the workload run's sustained phase alone, 38.4 us
of three bands at full rate with the bin memories updated every frame and
a batch of 64 estimates each epoch (the power note gives the window); the
clock line counts the cycles of the whole run. The report scales it by
1.25.

::

   static IR and current density at 1.25 times the workload power
   currents and voltages: build/signoff/drogue_spm/ir
   power and activity: build/signoff/drogue_spm
   layout: /tmp/so_r2/build/flow/results/ihp-sg13g2/drogue_spm/base/6_final.odb
   limits: 70% of DCCURRENTDENSITY in /opt/orfs/flow/platforms/ihp-sg13g2/lef/sg13g2_tech.lef (mA per um of width, mA per cut); drop 2% of 1.2 V
   
   peak load
     workload run    test=workload, mode func, corner typ_1p20V_25C, 38.392 us
     clock           clk at 8.333 ns for 61527 cycles

     annotated       100 % of 275861 pins (sign-off asks for at least 95 %)
     power check     pass
     power note      activity comes from a run without cell delays, so glitch power is left out
     power note      activity is counted from 216381 to 254773 ns of the run's 512714
     ir note         static, with ideal supplies: VSS over its 5 pin shapes on TopMetal2; VDD over its 5 pin shapes on TopMetal2

   power by group, mW          workload  x1.25
     clock                       62.988    78.736
     sequential                  57.877    72.346
     combinational               16.487    20.609
     macro                       31.997    39.996
     pad                          0.000     0.000
     total                      169.349   211.686
     internal                   135.604   169.505
     switching                   33.722    42.152
     leakage                      0.023     0.029

   VDD: 617742 segments
     layer        judged in cells  worst                 mA  limit mA  ratio  at
     Metal1       469670    49336  0.44 um wide      0.1353    0.3080  0.439  (686.69, 861.84) to (686.95, 861.84)
     Via1           7082        0  2 cuts            0.1013    0.5600  0.181  (479.78, 861.75) to (480.38, 861.93)
     Via2           7082        0  2 cuts            0.1013    0.5600  0.181  (479.78, 861.75) to (480.38, 861.93)
     Via3           7082        0  2 cuts            0.1013    0.5600  0.181  (479.78, 861.75) to (480.38, 861.93)
     Metal4         5900     1640  2.81 um wide      0.2306    3.9340  0.059  (2443.16, 590.59) to (2443.16, 600.59)
     Via4          18952        0  2 cuts            0.1013    0.5600  0.181  (479.78, 861.75) to (480.38, 861.93)
     Metal5        15585        0  1.60 um wide      0.3790    2.2400  0.169  (54.46, 729.01) to (56.72, 729.01)
     TopVia1       12652        0  9 cuts            0.7526    8.8200  0.085  (2436.51, 590.38) to (2443.65, 590.80)
     TopMetal1     10407        0  8.00 um wide      9.4413   84.0000  0.112  (2233.02, 28.30) to (2233.02, 92.42)
     TopVia2        4257        0  20 cuts           9.5055  140.0000  0.068  (2226.69, 21.97) to (2233.47, 30.71)
     TopMetal2      8097        0  10.00 um wide    17.0250  112.0000  0.152  (2245.08, 26.34) to (2260.08, 26.34)
     worst drop 17.89 mV (14.31 mV at the workload), limit 24.0 mV, at FILLER_450_3967 (1914.48, 1716.12): PASS
     supply pins: 5 on TopMetal2, y 0.00 to 31.34 um
     north band, the top 250 um of the core (y from 1715.60 um), 1684 um north of the supply pins: worst 17.89 mV at FILLER_450_3967 (1914.48, 1716.12), 100% of the worst point, mean 14.59 mV over 119484 pins
     beside the supply pins (y up to 281.34 um): worst 7.86 mV, mean 4.41 mV over 160684 pins
     worst point inside the north band

   VSS: 594117 segments
     layer        judged in cells  worst                 mA  limit mA  ratio  at
     Metal1       438515    51385  0.44 um wide      0.1250    0.3080  0.406  (2119.12, 1273.86) to (2120.62, 1273.86)
     Via1           7189        0  2 cuts            0.0936    0.5600  0.167  (514.78, 857.97) to (515.38, 858.15)
     Via2           7189        0  2 cuts            0.0936    0.5600  0.167  (514.78, 857.97) to (515.38, 858.15)
     Via3           7189        0  2 cuts            0.0936    0.5600  0.167  (514.78, 857.97) to (515.38, 858.15)
     Metal4         7456     1016  2.81 um wide      0.2295    3.9340  0.058  (783.29, 1197.95) to (783.29, 1207.95)
     Via4          20229        0  2 cuts            0.0936    0.5600  0.167  (514.78, 857.97) to (515.38, 858.15)
     Metal5        17304        0  1.60 um wide      0.1674    2.2400  0.075  (783.29, 1187.95) to (791.72, 1187.95)
     TopVia1       13226        0  2 cuts            0.0936    1.9600  0.048  (514.45, 857.85) to (515.71, 858.27)
     TopMetal1     10655        0  8.00 um wide     13.5375   84.0000  0.161  (1425.08, 46.34) to (1428.02, 107.42)
     TopVia2        4423        0  20 cuts          14.6475  140.0000  0.105  (1411.69, 3.80) to (1418.47, 12.54)
     TopMetal2      8341        0  10.00 um wide    12.0500  112.0000  0.108  (1438.02, 41.34) to (1446.08, 41.34)
     worst drop 21.24 mV (17.00 mV at the workload), limit 24.0 mV, at clkbuf_4_15_1_clk_regs (1950.96, 1780.77): PASS
     supply pins: 5 on TopMetal2, y 0.00 to 16.34 um
     north band, the top 250 um of the core (y from 1715.60 um), 1699 um north of the supply pins: worst 21.24 mV at clkbuf_4_15_1_clk_regs (1950.96, 1780.77), 100% of the worst point, mean 16.95 mV over 118770 pins
     beside the supply pins (y up to 266.34 um): worst 10.32 mV, mean 6.67 mV over 150807 pins
     worst point inside the north band

   IR report: PASS
