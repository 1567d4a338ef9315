name,figure,value
l2p_engine,bench_commit_cycles_per_op,1.998
l2p_engine,bench_hit_latency_cycles,5
l2p_engine,bench_lookup_cycles_per_op,1
l2p_engine,cell_area_um2,11034.5
l2p_engine,core_area_um2,34351.6
l2p_engine,die_area_um2,36015.8
l2p_engine,excepted_endpoints,4332
l2p_engine,exceptions,7
l2p_engine,hold_slack_ns,0.013131
l2p_engine,max_delays_ns,1.07
l2p_engine,period_ns,1.25
l2p_engine,power_mw,54.3413
l2p_engine,setup_slack_ns,0.18775
l2p_engine,synth_cells,51207
l2p_engine,timed_endpoints,76982
l2p_engine,wire_length_um,633380
l2p_engine_3733,bench_commit_cycles_per_op,1.998
l2p_engine_3733,bench_hit_latency_cycles,5
l2p_engine_3733,bench_lookup_cycles_per_op,1
l2p_engine_3733,cell_area_um2,11034.5
l2p_engine_3733,core_area_um2,34351.6
l2p_engine_3733,die_area_um2,36015.8
l2p_engine_3733,excepted_endpoints,4332
l2p_engine_3733,exceptions,7
l2p_engine_3733,hold_slack_ns,0.013131
l2p_engine_3733,max_delays_ns,1.07
l2p_engine_3733,period_ns,1.07
l2p_engine_3733,power_mw,63.1505
l2p_engine_3733,setup_slack_ns,0.00775
l2p_engine_3733,synth_cells,51207
l2p_engine_3733,timed_endpoints,76982
l2p_engine_3733,wire_length_um,633380
l2p_engine_3733_eco1,bench_commit_cycles_per_op,1.998
l2p_engine_3733_eco1,bench_hit_latency_cycles,5
l2p_engine_3733_eco1,bench_lookup_cycles_per_op,1
l2p_engine_3733_eco1,cell_area_um2,11069.9
l2p_engine_3733_eco1,core_area_um2,34351.6
l2p_engine_3733_eco1,die_area_um2,36015.8
l2p_engine_3733_eco1,excepted_endpoints,4332
l2p_engine_3733_eco1,exceptions,7
l2p_engine_3733_eco1,hold_slack_ns,0.013044
l2p_engine_3733_eco1,max_delays_ns,1.07
l2p_engine_3733_eco1,period_ns,1.07
l2p_engine_3733_eco1,power_mw,63.1569
l2p_engine_3733_eco1,setup_slack_ns,0.032787
l2p_engine_3733_eco1,synth_cells,51950
l2p_engine_3733_eco1,timed_endpoints,76958
l2p_engine_3733_eco1,wire_length_um,636959
l2p_engine_eco1,bench_commit_cycles_per_op,1.998
l2p_engine_eco1,bench_hit_latency_cycles,5
l2p_engine_eco1,bench_lookup_cycles_per_op,1
l2p_engine_eco1,cell_area_um2,11069.9
l2p_engine_eco1,core_area_um2,34351.6
l2p_engine_eco1,die_area_um2,36015.8
l2p_engine_eco1,excepted_endpoints,4332
l2p_engine_eco1,exceptions,7
l2p_engine_eco1,hold_slack_ns,0.013044
l2p_engine_eco1,max_delays_ns,1.07
l2p_engine_eco1,period_ns,1.25
l2p_engine_eco1,power_mw,54.3488
l2p_engine_eco1,setup_slack_ns,0.212787
l2p_engine_eco1,synth_cells,51950
l2p_engine_eco1,timed_endpoints,76958
l2p_engine_eco1,wire_length_um,636959
