name,figure,value
cgra_cluster,bench_backsub_cycles,110
cgra_cluster,bench_cycles_per_re,1.93
cgra_cluster,bench_workload_cycles,2307
cgra_cluster,cell_area_um2,8729.22
cgra_cluster,core_area_um2,156278
cgra_cluster,die_area_um2,157996
cgra_cluster,die_aspect,1.17176
cgra_cluster,excepted_endpoints,1428
cgra_cluster,exceptions,10
cgra_cluster,hold_slack_ns,-0.016241
cgra_cluster,max_delays_ns,1.0172
cgra_cluster,period_ns,1.0172
cgra_cluster,power_mw,146.488
cgra_cluster,setup_slack_ns,-0.011418
cgra_cluster,synth_cells,37831
cgra_cluster,timed_endpoints,61574
cgra_cluster,wire_length_um,1.02019e+06
cgra_tile,cell_area_um2,3506.34
cgra_tile,core_area_um2,5715.36
cgra_tile,die_area_um2,6046.62
cgra_tile,excepted_endpoints,0
cgra_tile,exceptions,4
cgra_tile,hold_slack_ns,0.003868
cgra_tile,period_ns,1.0172
cgra_tile,power_mw,8.11789
cgra_tile,setup_slack_ns,0.02087
cgra_tile,synth_cells,22165
cgra_tile,timed_endpoints,15184
cgra_tile,wire_length_um,155712
