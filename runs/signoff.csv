name,figure,value
pau,bench_latency_cycles,9
pau,bench_updates_per_cycle,5.71
pau,cell_area_um2,10602.1
pau,core_area_um2,38086.4
pau,die_area_um2,39870
pau,excepted_endpoints,764
pau,exceptions,20
pau,hold_slack_ns,0.003939
pau,max_delays_ns,12.7408
pau,period_ns,1.111
pau,power_mw,111.73
pau,setup_slack_ns,0.005377
pau,synth_cells,52628
pau,timed_endpoints,53438
pau,wire_length_um,677745
pau_final,bench_latency_cycles,9
pau_final,bench_updates_per_cycle,5.71
pau_final,cell_area_um2,10775.2
pau_final,core_area_um2,38086.4
pau_final,die_area_um2,39870
pau_final,excepted_endpoints,768
pau_final,exceptions,20
pau_final,hold_slack_ns,0.001777
pau_final,max_delays_ns,12.7169
pau_final,period_ns,1.111
pau_final,power_mw,111.525
pau_final,setup_slack_ns,0.009523
pau_final,synth_cells,57898
pau_final,timed_endpoints,53510
pau_final,wire_length_um,655374
