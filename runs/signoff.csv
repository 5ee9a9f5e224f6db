name,figure,value
slice,bench_bist_cycles,1379
slice,bench_cycles,338
slice,bench_lanes_per_cycle,16
slice,bench_quad_latency_cycles,21
slice,cell_area_um2,7044.53
slice,core_area_um2,17312.8
slice,die_area_um2,17897.6
slice,excepted_endpoints,0
slice,exceptions,5
slice,hold_slack_ns,0.008954
slice,period_ns,0.8928
slice,power_mw,40.3739
slice,setup_slack_ns,0.008264
slice,synth_cells,43190
slice,timed_endpoints,41937
slice,wire_length_um,326695
