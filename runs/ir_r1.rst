Run R1: IR and current density at the peak load (excerpt)
=========================================================

Lines of the IR report that ``make signoff`` wrote for run R1
(``scripts/ir_report``, from sign-off's ``ir`` run on the final layout),
copied line for line. The bench log, the second clock line, the SRAM model
table and the macro table are left out here; they are in the full report,
which the hand-off carries. The drop map is ``runs/ir_drop_r1.png``.

The activity is the average over the whole workload run, which includes
configuration, a core reset and phases below full rate (the bin memories
are enabled in 2.4% of it), so it is not a sustained full-rate load. The
1.25 factor stands in for the peak.

::

   static IR and current density at 1.25 times the workload power
   currents and voltages: build/signoff/drogue_spm/ir
   power and activity: build/signoff/drogue_spm
   layout: /tmp/so_r1/build/flow/results/ihp-sg13g2/drogue_spm/base/6_final.odb
   limits: 70% of DCCURRENTDENSITY in /opt/orfs/flow/platforms/ihp-sg13g2/lef/sg13g2_tech.lef (mA per um of width, mA per cut); drop 2% of 1.2 V
   
   peak load
     workload run    test=workload, mode func, corner typ_1p20V_25C, 512.714 us
     clock           clk at 8.333 ns for 61527 cycles

     annotated       100 % of 275861 pins (sign-off asks for at least 95 %)
     power check     pass
     power note      activity comes from a run without cell delays, so glitch power is left out
     ir note         static, with ideal supplies: VSS over its 5 pin shapes on TopMetal2; VDD over its 5 pin shapes on TopMetal2

   power by group, mW          workload  x1.25
     clock                       62.810    78.513
     sequential                  41.061    51.326
     combinational                1.421     1.777
     macro                       15.407    19.259
     pad                          0.000     0.000
     total                      120.699   150.874
     internal                   100.288   125.360
     switching                   20.388    25.486
     leakage                      0.023     0.029

   VDD: 617742 segments
     layer        judged in cells  worst                 mA  limit mA  ratio  at
     Metal1       469670    49336  0.44 um wide      0.1344    0.3080  0.436  (686.69, 861.84) to (686.95, 861.84)
     Via1           7082        0  2 cuts            0.0964    0.5600  0.172  (479.78, 861.75) to (480.38, 861.93)
     Via2           7082        0  2 cuts            0.0964    0.5600  0.172  (479.78, 861.75) to (480.38, 861.93)
     Via3           7082        0  2 cuts            0.0964    0.5600  0.172  (479.78, 861.75) to (480.38, 861.93)
     Metal4         5900     1640  2.81 um wide      0.1597    3.9340  0.041  (2443.16, 590.59) to (2443.16, 600.59)
     Via4          18952        0  2 cuts            0.0964    0.5600  0.172  (479.78, 861.75) to (480.38, 861.93)
     Metal5        15585        0  1.60 um wide      0.2746    2.2400  0.123  (54.46, 729.01) to (56.72, 729.01)
     TopVia1       12652        0  9 cuts            0.5212    8.8200  0.059  (2436.51, 590.38) to (2443.65, 590.80)
     TopMetal1     10407        0  8.00 um wide      6.6487   84.0000  0.079  (2233.02, 28.30) to (2233.02, 92.42)
     TopVia2        4257        0  20 cuts           6.6946  140.0000  0.048  (2226.69, 21.97) to (2233.47, 30.71)
     TopMetal2      8097        0  10.00 um wide    11.9612  112.0000  0.107  (2245.08, 26.34) to (2260.08, 26.34)
     worst drop 13.11 mV (10.49 mV at the workload), limit 24.0 mV, at FILLER_450_3967 (1914.48, 1716.12): PASS
     supply pins: 5 on TopMetal2, y 0.00 to 31.34 um
     north band, the top 250 um of the core (y from 1715.60 um), 1684 um north of the supply pins: worst 13.11 mV at FILLER_450_3967 (1914.48, 1716.12), 100% of the worst point, mean 10.41 mV over 119484 pins
     beside the supply pins (y up to 281.34 um): worst 5.76 mV, mean 3.14 mV over 160684 pins
     worst point inside the north band

   VSS: 594001 segments
     layer        judged in cells  worst                 mA  limit mA  ratio  at
     Metal1       438515    51385  0.44 um wide      0.1084    0.3080  0.352  (2191.64, 1273.86) to (2191.90, 1273.86)
     Via1           7189        0  2 cuts            0.0876    0.5600  0.156  (514.78, 857.97) to (515.38, 858.15)
     Via2           7189        0  2 cuts            0.0876    0.5600  0.156  (514.78, 857.97) to (515.38, 858.15)
     Via3           7189        0  2 cuts            0.0876    0.5600  0.156  (514.78, 857.97) to (515.38, 858.15)
     Metal4         7456     1016  2.81 um wide      0.1705    3.9340  0.043  (783.29, 1197.95) to (783.29, 1207.95)
     Via4          20229        0  2 cuts            0.0876    0.5600  0.156  (514.78, 857.97) to (515.38, 858.15)
     Metal5        17304        0  1.60 um wide      0.1241    2.2400  0.055  (783.29, 1187.95) to (791.72, 1187.95)
     TopVia1       13226        0  2 cuts            0.0876    1.9600  0.045  (514.45, 857.85) to (515.71, 858.27)
     TopMetal1     10609        0  8.00 um wide     26.1000   84.0000  0.311  (1428.02, 10.13) to (1428.02, 37.42)
     TopVia2        4363        0  20 cuts          26.1775  140.0000  0.187  (1421.69, 3.80) to (1428.47, 12.54)
     TopMetal2      8331        0  10.00 um wide     7.9375  112.0000  0.071  (2478.02, 41.34) to (2486.08, 41.34)
     worst drop 19.31 mV (15.45 mV at the workload), limit 24.0 mV, at clkbuf_4_15_1_clk_regs (1950.96, 1780.77): PASS
     supply pins: 5 on TopMetal2, y 0.00 to 16.34 um
     north band, the top 250 um of the core (y from 1715.60 um), 1699 um north of the supply pins: worst 19.31 mV at clkbuf_4_15_1_clk_regs (1950.96, 1780.77), 100% of the worst point, mean 15.94 mV over 118770 pins
     beside the supply pins (y up to 266.34 um): worst 11.51 mV, mean 8.62 mV over 150807 pins
     worst point inside the north band

   IR report: PASS
