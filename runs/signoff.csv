name,figure,value
cluster,bench_bist_cycles,1379
cluster,bench_cycles,338
cluster,bench_lanes_per_cycle,16
cluster,bench_quad_latency_cycles,21
cluster,cell_area_um2,5290.06
cluster,core_area_um2,90631.9
cluster,die_area_um2,91952.6
cluster,excepted_endpoints,3582
cluster,exceptions,14
cluster,hold_slack_ns,0.004372
cluster,max_delays_ns,4.8928
cluster,period_ns,0.8928
cluster,power_mw,167.562
cluster,setup_slack_ns,0.007252
cluster,synth_cells,22188
cluster,timed_endpoints,52063
cluster,wire_length_um,456829
cluster_eco,bench_bist_cycles,1379
cluster_eco,bench_cycles,338
cluster_eco,bench_lanes_per_cycle,16
cluster_eco,bench_quad_latency_cycles,21
cluster_eco,cell_area_um2,5290.06
cluster_eco,core_area_um2,90631.9
cluster_eco,die_area_um2,91952.6
cluster_eco,excepted_endpoints,3582
cluster_eco,exceptions,14
cluster_eco,hold_slack_ns,0.004372
cluster_eco,max_delays_ns,4.8928
cluster_eco,period_ns,0.8928
cluster_eco,power_mw,167.562
cluster_eco,setup_slack_ns,0.007252
cluster_eco,synth_cells,22188
cluster_eco,timed_endpoints,52063
cluster_eco,wire_length_um,456829
slice,bench_bist_cycles,1379
slice,bench_cycles,338
slice,bench_lanes_per_cycle,16
slice,bench_quad_latency_cycles,21
slice,cell_area_um2,7044.53
slice,core_area_um2,17312.8
slice,die_area_um2,17897.6
slice,excepted_endpoints,0
slice,exceptions,5
slice,hold_slack_ns,0.008889
slice,period_ns,0.8928
slice,power_mw,40.3736
slice,setup_slack_ns,0.008247
slice,synth_cells,43190
slice,timed_endpoints,41937
slice,wire_length_um,326704
