name,figure,value
pau,bench_latency_cycles,9
pau,bench_updates_per_cycle,5.71
pau,cell_area_um2,10239.2
pau,core_area_um2,38086.4
pau,die_area_um2,39870
pau,excepted_endpoints,764
pau,exceptions,20
pau,hold_slack_ns,-0.037138
pau,max_delays_ns,12.7456
pau,period_ns,1.111
pau,setup_slack_ns,-0.048293
pau,synth_cells,52628
pau,timed_endpoints,53438
pau,wire_length_um,675798
pau_final,bench_latency_cycles,9
pau_final,bench_updates_per_cycle,5.71
pau_final,cell_area_um2,11534.2
pau_final,core_area_um2,40889.8
pau_final,die_area_um2,42719.5
pau_final,excepted_endpoints,764
pau_final,exceptions,20
pau_final,hold_slack_ns,0.003054
pau_final,max_delays_ns,11.111
pau_final,period_ns,1.111
pau_final,power_mw,117.526
pau_final,setup_slack_ns,-0.040856
pau_final,synth_cells,75873
pau_final,timed_endpoints,51808
pau_final,wire_length_um,599473
