name,figure,value
drogue_spm,bench_alarm_latency_cycles,71
drogue_spm,bench_cycles,61528
drogue_spm,bench_refresh_cycles,768
drogue_spm,bench_sustained_from_ns,216381
drogue_spm,bench_sustained_to_ns,254773
drogue_spm,cell_area_um2,1.3731e+06
drogue_spm,core_area_um2,4.97147e+06
drogue_spm,die_area_um2,5.06765e+06
drogue_spm,die_aspect,1.39203
drogue_spm,excepted_endpoints,4662
drogue_spm,exceptions,8
drogue_spm,hold_slack_ns,0.042593
drogue_spm,max_delays_ns,8.333
drogue_spm,period_ns,8.333
drogue_spm,power_mw,133.336
drogue_spm,setup_slack_ns,0.348646
drogue_spm,synth_cells,130982
drogue_spm,timed_endpoints,47018
drogue_spm,wire_length_um,4.07917e+06
