name,figure,value
roseslug_trk,bench_frame_cycles,2850
roseslug_trk,bench_latency_cycles,10
roseslug_trk,cell_area_um2,402153
roseslug_trk,core_area_um2,1.30233e+07
roseslug_trk,die_area_um2,1.84948e+07
roseslug_trk,die_aspect,1.39588
roseslug_trk,excepted_endpoints,3064
roseslug_trk,exceptions,30
roseslug_trk,hold_slack_ns,0.038763
roseslug_trk,max_delays_ns,8.799
roseslug_trk,multicycles,-1
roseslug_trk,period_ns,7.299
roseslug_trk,power_mw,379.882
roseslug_trk,setup_slack_ns,0
roseslug_trk,synth_cells,20722
roseslug_trk,timed_endpoints,12483
roseslug_trk,wire_length_um,2.23355e+06
trk_cluster,bench_frame_cycles,2850
trk_cluster,bench_latency_cycles,10
trk_cluster,cell_area_um2,1.25101e+06
trk_cluster,core_area_um2,2.73542e+06
trk_cluster,die_area_um2,2.79234e+06
trk_cluster,excepted_endpoints,7138
trk_cluster,exceptions,20
trk_cluster,hold_slack_ns,0.053827
trk_cluster,max_delays_ns,7.299
trk_cluster,multicycles,3
trk_cluster,period_ns,7.299
trk_cluster,power_mw,84.6797
trk_cluster,setup_slack_ns,0.123529
trk_cluster,synth_cells,51275
trk_cluster,timed_endpoints,51069
trk_cluster,wire_length_um,3.20467e+06
