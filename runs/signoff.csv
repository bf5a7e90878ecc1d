name,figure,value
tile_prefetch,bench_fill_mbytes_per_s,6818.7
tile_prefetch,bench_hit_burst_rate_pct,100
tile_prefetch,bench_hit_latency_cycles,5
tile_prefetch,cell_area_um2,14957.3
tile_prefetch,core_area_um2,44584.7
tile_prefetch,die_area_um2,46465.4
tile_prefetch,excepted_endpoints,334
tile_prefetch,exceptions,6
tile_prefetch,hold_slack_ns,0.001104
tile_prefetch,max_delays_ns,1.176
tile_prefetch,period_ns,1.176
tile_prefetch,power_mw,75.7885
tile_prefetch,setup_slack_ns,0.01328
tile_prefetch,synth_cells,83769
tile_prefetch,timed_endpoints,75278
tile_prefetch,wire_length_um,858516
tile_prefetch_eco,bench_fill_mbytes_per_s,6818.7
tile_prefetch_eco,bench_hit_burst_rate_pct,100
tile_prefetch_eco,bench_hit_latency_cycles,5
tile_prefetch_eco,cell_area_um2,14957.3
tile_prefetch_eco,core_area_um2,44584.7
tile_prefetch_eco,die_area_um2,46465.4
tile_prefetch_eco,excepted_endpoints,334
tile_prefetch_eco,exceptions,6
tile_prefetch_eco,hold_slack_ns,0.000288
tile_prefetch_eco,max_delays_ns,1.176
tile_prefetch_eco,period_ns,1.176
tile_prefetch_eco,power_mw,76.0968
tile_prefetch_eco,setup_slack_ns,0.010343
tile_prefetch_eco,synth_cells,83769
tile_prefetch_eco,timed_endpoints,75278
tile_prefetch_eco,wire_length_um,858516
