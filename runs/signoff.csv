name,figure,value
vdsp_tile,bench_cycles,633
vdsp_tile,bench_idle_end_ns,1409
vdsp_tile,bench_idle_start_ns,934
vdsp_tile,bench_lanes,8
vdsp_tile,bench_load_end_ns,805
vdsp_tile,bench_load_start_ns,326
vdsp_tile,bench_mvp_cycles,8
vdsp_tile,bench_vload_latency,4
vdsp_tile,cell_area_um2,16189.4
vdsp_tile,core_area_um2,57158.7
vdsp_tile,die_area_um2,59261.1
vdsp_tile,excepted_endpoints,3012
vdsp_tile,exceptions,10
vdsp_tile,hold_slack_ns,0.005079
vdsp_tile,lane_mac_cycles_ratio,1
vdsp_tile,max_delays_ns,10.952
vdsp_tile,period_ns,0.952
vdsp_tile,power_mw,139.914
vdsp_tile,setup_slack_ns,0.025901
vdsp_tile,synth_cells,76677
vdsp_tile,timed_endpoints,78276
vdsp_tile,wire_length_um,1.11189e+06
vdsp_tile_eco1,bench_cycles,633
vdsp_tile_eco1,bench_idle_end_ns,1409
vdsp_tile_eco1,bench_idle_start_ns,934
vdsp_tile_eco1,bench_lanes,8
vdsp_tile_eco1,bench_load_end_ns,805
vdsp_tile_eco1,bench_load_start_ns,326
vdsp_tile_eco1,bench_mvp_cycles,8
vdsp_tile_eco1,bench_vload_latency,4
vdsp_tile_eco1,cell_area_um2,16364.6
vdsp_tile_eco1,core_area_um2,57158.7
vdsp_tile_eco1,die_area_um2,59261.1
vdsp_tile_eco1,excepted_endpoints,3044
vdsp_tile_eco1,exceptions,10
vdsp_tile_eco1,hold_slack_ns,0.0055
vdsp_tile_eco1,lane_mac_cycles_ratio,1
vdsp_tile_eco1,max_delays_ns,10.952
vdsp_tile_eco1,period_ns,0.952
vdsp_tile_eco1,power_mw,140.037
vdsp_tile_eco1,setup_slack_ns,0.025208
vdsp_tile_eco1,synth_cells,77139
vdsp_tile_eco1,timed_endpoints,78424
vdsp_tile_eco1,wire_length_um,1.1366e+06
vdsp_tile_eco2,bench_cycles,633
vdsp_tile_eco2,bench_idle_end_ns,1302
vdsp_tile_eco2,bench_idle_start_ns,868
vdsp_tile_eco2,bench_lanes,8
vdsp_tile_eco2,bench_load_end_ns,751
vdsp_tile_eco2,bench_load_start_ns,312
vdsp_tile_eco2,bench_mvp_cycles,8
vdsp_tile_eco2,bench_vload_latency,4
vdsp_tile_eco2,cell_area_um2,16983.8
vdsp_tile_eco2,core_area_um2,57158.7
vdsp_tile_eco2,die_area_um2,59261.1
vdsp_tile_eco2,excepted_endpoints,40806
vdsp_tile_eco2,exceptions,9
vdsp_tile_eco2,hold_slack_ns,0.000862
vdsp_tile_eco2,lane_mac_cycles_ratio,1
vdsp_tile_eco2,max_delays_ns,10.869
vdsp_tile_eco2,period_ns,0.869
vdsp_tile_eco2,power_mw,153.005
vdsp_tile_eco2,setup_slack_ns,0.024527
vdsp_tile_eco2,synth_cells,80175
vdsp_tile_eco2,timed_endpoints,98821
vdsp_tile_eco2,wire_length_um,1.28549e+06
vdsp_tile_g115,bench_cycles,633
vdsp_tile_g115,bench_idle_end_ns,1302
vdsp_tile_g115,bench_idle_start_ns,868
vdsp_tile_g115,bench_lanes,8
vdsp_tile_g115,bench_load_end_ns,751
vdsp_tile_g115,bench_load_start_ns,312
vdsp_tile_g115,bench_mvp_cycles,8
vdsp_tile_g115,bench_vload_latency,4
vdsp_tile_g115,cell_area_um2,16897.9
vdsp_tile_g115,core_area_um2,57158.7
vdsp_tile_g115,die_area_um2,59261.1
vdsp_tile_g115,excepted_endpoints,3044
vdsp_tile_g115,exceptions,10
vdsp_tile_g115,hold_slack_ns,0.005588
vdsp_tile_g115,lane_mac_cycles_ratio,1
vdsp_tile_g115,max_delays_ns,10.869
vdsp_tile_g115,period_ns,0.869
vdsp_tile_g115,power_mw,154.2
vdsp_tile_g115,setup_slack_ns,0.032286
vdsp_tile_g115,synth_cells,80004
vdsp_tile_g115,timed_endpoints,79512
vdsp_tile_g115,wire_length_um,1.22276e+06
vdsp_tile_g115p,bench_cycles,633
vdsp_tile_g115p,bench_idle_end_ns,1302
vdsp_tile_g115p,bench_idle_start_ns,868
vdsp_tile_g115p,bench_lanes,8
vdsp_tile_g115p,bench_load_end_ns,751
vdsp_tile_g115p,bench_load_start_ns,312
vdsp_tile_g115p,bench_mvp_cycles,8
vdsp_tile_g115p,bench_vload_latency,4
vdsp_tile_g115p,cell_area_um2,16893
vdsp_tile_g115p,cell_power_mw,44.3384
vdsp_tile_g115p,core_area_um2,57158.7
vdsp_tile_g115p,die_area_um2,59261.1
vdsp_tile_g115p,excepted_endpoints,40962
vdsp_tile_g115p,exceptions,9
vdsp_tile_g115p,hold_slack_ns,0.004709
vdsp_tile_g115p,lane_mac_cycles_ratio,1
vdsp_tile_g115p,max_delays_ns,10.869
vdsp_tile_g115p,period_ns,0.869
vdsp_tile_g115p,power_mw,150.458
vdsp_tile_g115p,setup_slack_ns,0.002296
vdsp_tile_g115p,synth_cells,78540
vdsp_tile_g115p,timed_endpoints,98911
vdsp_tile_g115p,wire_length_um,1.23694e+06
vdsp_tile_g115r,bench_cycles,633
vdsp_tile_g115r,bench_idle_end_ns,1302
vdsp_tile_g115r,bench_idle_start_ns,868
vdsp_tile_g115r,bench_lanes,8
vdsp_tile_g115r,bench_load_end_ns,751
vdsp_tile_g115r,bench_load_start_ns,312
vdsp_tile_g115r,bench_mvp_cycles,8
vdsp_tile_g115r,bench_vload_latency,4
vdsp_tile_g115r,cell_area_um2,16540.9
vdsp_tile_g115r,core_area_um2,57158.7
vdsp_tile_g115r,die_area_um2,59261.1
vdsp_tile_g115r,excepted_endpoints,40808
vdsp_tile_g115r,exceptions,9
vdsp_tile_g115r,hold_slack_ns,0.005074
vdsp_tile_g115r,lane_mac_cycles_ratio,1
vdsp_tile_g115r,max_delays_ns,10.869
vdsp_tile_g115r,period_ns,0.869
vdsp_tile_g115r,power_mw,151.995
vdsp_tile_g115r,setup_slack_ns,0.013788
vdsp_tile_g115r,synth_cells,80044
vdsp_tile_g115r,timed_endpoints,98824
vdsp_tile_g115r,wire_length_um,1.26298e+06
vdsp_tile_g115s,bench_cycles,633
vdsp_tile_g115s,bench_idle_end_ns,1302
vdsp_tile_g115s,bench_idle_start_ns,868
vdsp_tile_g115s,bench_lanes,8
vdsp_tile_g115s,bench_load_end_ns,751
vdsp_tile_g115s,bench_load_start_ns,312
vdsp_tile_g115s,bench_mvp_cycles,8
vdsp_tile_g115s,bench_vload_latency,4
vdsp_tile_g115s,cell_area_um2,16983.8
vdsp_tile_g115s,core_area_um2,57158.7
vdsp_tile_g115s,die_area_um2,59261.1
vdsp_tile_g115s,excepted_endpoints,40802
vdsp_tile_g115s,exceptions,9
vdsp_tile_g115s,hold_slack_ns,0.003031
vdsp_tile_g115s,lane_mac_cycles_ratio,1
vdsp_tile_g115s,max_delays_ns,10.869
vdsp_tile_g115s,period_ns,0.869
vdsp_tile_g115s,power_mw,152.999
vdsp_tile_g115s,setup_slack_ns,0.024571
vdsp_tile_g115s,synth_cells,80004
vdsp_tile_g115s,timed_endpoints,98819
vdsp_tile_g115s,wire_length_um,1.28448e+06
