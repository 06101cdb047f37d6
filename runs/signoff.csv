name,figure,value
drogue_spm,bench_alarm_latency_cycles,71
drogue_spm,bench_cycles,61528
drogue_spm,bench_refresh_cycles,768
drogue_spm,cell_area_um2,1.45378e+06
drogue_spm,core_area_um2,4.7904e+06
drogue_spm,die_area_um2,4.8896e+06
drogue_spm,hold_slack_ns,0.044549
drogue_spm,period_ns,8.333
drogue_spm,power_mw,118.423
drogue_spm,setup_slack_ns,-0.148408
drogue_spm,synth_cells,130329
drogue_spm,wire_length_um,4.06184e+06
