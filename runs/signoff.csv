name,figure,value
cfr_engine,bench_cycles,33000
cfr_engine,bench_latency_cycles,90
cfr_engine,bench_samples_per_cycle,1
cfr_engine,cell_area_um2,7988.22
cfr_engine,core_area_um2,19166.6
cfr_engine,die_area_um2,20820.6
cfr_engine,excepted_endpoints,360
cfr_engine,exceptions,10
cfr_engine,hold_slack_ns,0.010048
cfr_engine,latency_spread_cycles,0
cfr_engine,max_delays_ns,8.9042
cfr_engine,period_ns,0.9042
cfr_engine,power_mw,39.104
cfr_engine,setup_slack_ns,0.045058
cfr_engine,synth_cells,53715
cfr_engine,timed_endpoints,25042
cfr_engine,wire_length_um,248329
cfr_engine_eco,bench_cycles,33000
cfr_engine_eco,bench_latency_cycles,90
cfr_engine_eco,bench_samples_per_cycle,1
cfr_engine_eco,cell_area_um2,7983.91
cfr_engine_eco,core_area_um2,19166.6
cfr_engine_eco,die_area_um2,20820.6
cfr_engine_eco,excepted_endpoints,364
cfr_engine_eco,exceptions,10
cfr_engine_eco,hold_slack_ns,0.007123
cfr_engine_eco,latency_spread_cycles,0
cfr_engine_eco,max_delays_ns,8.9042
cfr_engine_eco,period_ns,0.9042
cfr_engine_eco,power_mw,39.0011
cfr_engine_eco,setup_slack_ns,0.04205
cfr_engine_eco,synth_cells,53658
cfr_engine_eco,timed_endpoints,25046
cfr_engine_eco,wire_length_um,276449
