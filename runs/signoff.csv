name,figure,value
tile_prefetch,bench_fill_mbytes_per_s,6818.7
tile_prefetch,bench_hit_burst_rate_pct,100
tile_prefetch,bench_hit_latency_cycles,5
tile_prefetch,cell_area_um2,13603.8
tile_prefetch,core_area_um2,44584.7
tile_prefetch,die_area_um2,46465.4
tile_prefetch,excepted_endpoints,334
tile_prefetch,exceptions,6
tile_prefetch,hold_slack_ns,0.003319
tile_prefetch,max_delays_ns,1.176
tile_prefetch,period_ns,1.176
tile_prefetch,power_mw,73.1984
tile_prefetch,setup_slack_ns,0.000683
tile_prefetch,synth_cells,73778
tile_prefetch,timed_endpoints,69070
tile_prefetch,wire_length_um,763774
