name,figure,value
l2p_engine,bench_commit_cycles_per_op,1.998
l2p_engine,bench_hit_latency_cycles,5
l2p_engine,bench_lookup_cycles_per_op,1
l2p_engine,cell_area_um2,10854.3
l2p_engine,core_area_um2,34351.6
l2p_engine,die_area_um2,36015.8
l2p_engine,excepted_endpoints,4332
l2p_engine,exceptions,7
l2p_engine,hold_slack_ns,0.013038
l2p_engine,max_delays_ns,1.25
l2p_engine,period_ns,1.25
l2p_engine,power_mw,53.8257
l2p_engine,setup_slack_ns,0.046013
l2p_engine,synth_cells,50927
l2p_engine,timed_endpoints,76794
l2p_engine,wire_length_um,605849
