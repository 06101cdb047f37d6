name,figure,value
drogue_spm,bench_alarm_latency_cycles,71
drogue_spm,bench_cycles,61528
drogue_spm,bench_refresh_cycles,768
drogue_spm,bench_sustained_from_ns,216381
drogue_spm,bench_sustained_to_ns,254773
drogue_spm,cell_area_um2,1.382e+06
drogue_spm,core_area_um2,5.1508e+06
drogue_spm,die_area_um2,5.25357e+06
drogue_spm,excepted_endpoints,4654
drogue_spm,exceptions,8
drogue_spm,hold_slack_ns,0.054267
drogue_spm,max_delays_ns,8.333
drogue_spm,period_ns,8.333
drogue_spm,power_mw,133.7
drogue_spm,setup_slack_ns,0.196288
drogue_spm,synth_cells,130982
drogue_spm,timed_endpoints,47014
drogue_spm,wire_length_um,4.13593e+06
