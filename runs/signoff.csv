name,figure,value
ercolano,bench_hit_latency_cycles,14
ercolano,bench_hit_shots_per_kcycle,2000
ercolano,bench_miss_cost_cycles,9
ercolano,cell_area_um2,6439.07
ercolano,core_area_um2,19714.9
ercolano,die_area_um2,20027.8
ercolano,excepted_endpoints,2340
ercolano,exceptions,12
ercolano,hold_slack_ns,0.004484
ercolano,max_delays_ns,14.909
ercolano,period_ns,0.909
ercolano,power_mw,52.2366
ercolano,setup_slack_ns,0.024646
ercolano,synth_cells,42850
ercolano,timed_endpoints,32064
ercolano,wire_length_um,256947
ercolano-eco1,bench_hit_latency_cycles,14
ercolano-eco1,bench_hit_shots_per_kcycle,2000
ercolano-eco1,bench_miss_cost_cycles,9
ercolano-eco1,cell_area_um2,6439.21
ercolano-eco1,core_area_um2,19714.9
ercolano-eco1,die_area_um2,20027.8
ercolano-eco1,excepted_endpoints,17728
ercolano-eco1,exceptions,11
ercolano-eco1,hold_slack_ns,0.007268
ercolano-eco1,max_delays_ns,14.909
ercolano-eco1,period_ns,0.909
ercolano-eco1,power_mw,52.2347
ercolano-eco1,setup_slack_ns,0.024216
ercolano-eco1,synth_cells,42850
ercolano-eco1,timed_endpoints,39758
ercolano-eco1,wire_length_um,256938
ercolano_compact,bench_hit_latency_cycles,14
ercolano_compact,bench_hit_shots_per_kcycle,2000
ercolano_compact,bench_miss_cost_cycles,9
ercolano_compact,cell_area_um2,6501.57
ercolano_compact,core_area_um2,16997.2
ercolano_compact,die_area_um2,17287.8
ercolano_compact,excepted_endpoints,17674
ercolano_compact,exceptions,11
ercolano_compact,hold_slack_ns,0.011231
ercolano_compact,max_delays_ns,14.909
ercolano_compact,period_ns,0.909
ercolano_compact,power_mw,52.1804
ercolano_compact,setup_slack_ns,0.006055
ercolano_compact,synth_cells,42850
ercolano_compact,timed_endpoints,39677
ercolano_compact,wire_length_um,261618
ercolano_fast,bench_hit_latency_cycles,14
ercolano_fast,bench_hit_shots_per_kcycle,2000
ercolano_fast,bench_miss_cost_cycles,9
ercolano_fast,cell_area_um2,6603.03
ercolano_fast,core_area_um2,19714.9
ercolano_fast,die_area_um2,20027.8
ercolano_fast,excepted_endpoints,17722
ercolano_fast,exceptions,11
ercolano_fast,hold_slack_ns,0.008922
ercolano_fast,max_delays_ns,14.833
ercolano_fast,period_ns,0.833
ercolano_fast,power_mw,55.8932
ercolano_fast,setup_slack_ns,0.003333
ercolano_fast,synth_cells,42850
ercolano_fast,timed_endpoints,39749
ercolano_fast,wire_length_um,260614
