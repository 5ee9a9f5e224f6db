name,figure,value
cluster,bench_bist_cycles,1379
cluster,bench_cycles,337
cluster,bench_lanes_per_cycle,16
cluster,bench_quad_latency_cycles,21
cluster,cell_area_um2,5409.37
cluster,core_area_um2,90631.9
cluster,die_area_um2,91952.6
cluster,excepted_endpoints,3594
cluster,exceptions,14
cluster,hold_slack_ns,0.003471
cluster,max_delays_ns,4.8928
cluster,period_ns,0.8928
cluster,power_mw,167.031
cluster,setup_slack_ns,0.002103
cluster,synth_cells,22201
cluster,timed_endpoints,52087
cluster,wire_length_um,460068
slice,bench_bist_cycles,1379
slice,bench_cycles,338
slice,bench_lanes_per_cycle,16
slice,bench_quad_latency_cycles,21
slice,cell_area_um2,6603.5
slice,core_area_um2,17312.8
slice,die_area_um2,17897.6
slice,excepted_endpoints,0
slice,exceptions,5
slice,hold_slack_ns,0.002533
slice,period_ns,0.8928
slice,power_mw,40.2844
slice,setup_slack_ns,0.008238
slice,synth_cells,43190
slice,timed_endpoints,41937
slice,wire_length_um,331907
