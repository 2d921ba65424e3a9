name,figure,value
cfr_engine,bench_cycles,33000
cfr_engine,bench_latency_cycles,90
cfr_engine,bench_samples_per_cycle,1
cfr_engine,cell_area_um2,7925.13
cfr_engine,core_area_um2,19166.6
cfr_engine,die_area_um2,20820.6
cfr_engine,excepted_endpoints,364
cfr_engine,exceptions,10
cfr_engine,hold_slack_ns,0.00925
cfr_engine,latency_spread_cycles,0
cfr_engine,max_delays_ns,8.9042
cfr_engine,period_ns,0.9042
cfr_engine,power_mw,38.8495
cfr_engine,setup_slack_ns,0.04477
cfr_engine,synth_cells,53529
cfr_engine,timed_endpoints,24778
cfr_engine,wire_length_um,251453
