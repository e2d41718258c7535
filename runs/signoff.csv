name,figure,value
mtr_tile,bench_cluster_cycles,48
mtr_tile,bench_cluster_gap_cycles,311
mtr_tile,bench_readout_cycles,512
mtr_tile,cell_area_um2,7519.3
mtr_tile,core_area_um2,12013
mtr_tile,die_area_um2,12524.4
mtr_tile,excepted_endpoints,0
mtr_tile,exceptions,2
mtr_tile,hold_slack_ns,0.005199
mtr_tile,period_ns,1
mtr_tile,power_mw,10.3272
mtr_tile,setup_slack_ns,0.005862
mtr_tile,synth_cells,47241
mtr_tile,timed_endpoints,30896
mtr_tile,wire_length_um,341495
mtr_top,bench_cluster_cycles,48
mtr_top,bench_cluster_gap_cycles,311
mtr_top,bench_readout_cycles,512
mtr_top,cell_area_um2,3490.69
mtr_top,core_area_um2,142783
mtr_top,die_area_um2,146408
mtr_top,excepted_endpoints,1228
mtr_top,exceptions,14
mtr_top,hold_slack_ns,0.008338
mtr_top,max_delays_ns,1
mtr_top,period_ns,1
mtr_top,power_mw,302.473
mtr_top,setup_slack_ns,0.019835
mtr_top,synth_cells,17527
mtr_top,timed_endpoints,27676
mtr_top,wire_length_um,516843
