name,figure,value
wcg_slice,bench_cycles,4233
wcg_slice,bench_evict_latency_cycles,13
wcg_slice,bench_pool_rule_flit_rate,1
wcg_slice,bench_pool_rule_store_rate,1
wcg_slice,bench_pool_short_flit_rate,0.9
wcg_slice,bench_slow_router_flit_rate,0.8
wcg_slice,bench_store_rate,1
wcg_slice,bench_stride_store_rate,1
wcg_slice,bench_victim_flit_rate,0.816
wcg_slice,bench_victim_hit_flit_rate,0.5
wcg_slice,bench_victim_hit_store_rate,1
wcg_slice,bench_victim_lanes16_flit_rate,1
wcg_slice,bench_victim_lanes16_store_rate,1
wcg_slice,bench_victim_lanes18_flit_rate,0.594
wcg_slice,bench_victim_lanes18_store_rate,0.5
wcg_slice,bench_victim_store_rate,1
wcg_slice,bench_victim_two_slice_flit_rate,1
wcg_slice,bench_victim_two_slice_store_rate,1
wcg_slice,cell_area_um2,9997.21
wcg_slice,core_area_um2,19046.8
wcg_slice,die_area_um2,19648.5
wcg_slice,excepted_endpoints,0
wcg_slice,exceptions,1
wcg_slice,hold_slack_ns,0.008834
wcg_slice,period_ns,1
wcg_slice,power_mw,76.7205
wcg_slice,setup_slack_ns,0.006191
wcg_slice,synth_cells,47368
wcg_slice,timed_endpoints,54136
wcg_slice,wire_length_um,426911
wcg_top,bench_cycles,4233
wcg_top,bench_evict_latency_cycles,13
wcg_top,bench_slow_router_flit_rate,0.8
wcg_top,bench_store_rate,1
wcg_top,bench_stride_store_rate,1
wcg_top,cell_area_um2,7367.19
wcg_top,core_area_um2,103334
wcg_top,die_area_um2,103334
wcg_top,excepted_endpoints,0
wcg_top,exceptions,1
wcg_top,hold_slack_ns,-0.006872
wcg_top,period_ns,1
wcg_top,power_mw,381.537
wcg_top,setup_slack_ns,0.058296
wcg_top,synth_cells,26343
wcg_top,timed_endpoints,46728
wcg_top,wire_length_um,464003
wcg_top-eco,bench_cycles,4233
wcg_top-eco,bench_evict_latency_cycles,13
wcg_top-eco,bench_pool_rule_flit_rate,1
wcg_top-eco,bench_pool_rule_store_rate,1
wcg_top-eco,bench_pool_short_flit_rate,0.9
wcg_top-eco,bench_slow_router_flit_rate,0.8
wcg_top-eco,bench_store_rate,1
wcg_top-eco,bench_stride_store_rate,1
wcg_top-eco,cell_area_um2,7424.38
wcg_top-eco,core_area_um2,103334
wcg_top-eco,die_area_um2,103334
wcg_top-eco,excepted_endpoints,0
wcg_top-eco,exceptions,1
wcg_top-eco,hold_slack_ns,0.004056
wcg_top-eco,period_ns,1
wcg_top-eco,power_mw,381.79
wcg_top-eco,setup_slack_ns,0.056531
wcg_top-eco,synth_cells,26401
wcg_top-eco,timed_endpoints,46780
wcg_top-eco,wire_length_um,465383
