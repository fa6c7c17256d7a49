name,figure,value
psync,bench_lanes,16
psync,bench_search_cycles,6454
psync,cell_area_um2,759889
psync,core_area_um2,3.74811e+06
psync,die_area_um2,3.80848e+06
psync,excepted_endpoints,184
psync,exceptions,11
psync,hold_slack_ns,0.047628
psync,max_delays_ns,10
psync,period_ns,10
psync,power_mw,7.26952
psync,search_cycles_at_32_lanes,4054
psync,setup_slack_ns,0.574158
psync,synth_cells,43491
psync,timed_endpoints,16575
psync,wire_length_um,4.38771e+06
psync32,bench_lanes,32
psync32,bench_search_cycles,3990
psync32,cell_area_um2,1.00712e+06
psync32,core_area_um2,4.0875e+06
psync32,die_area_um2,4.15055e+06
psync32,excepted_endpoints,184
psync32,exceptions,11
psync32,hold_slack_ns,0.009491
psync32,lanes_built,32
psync32,max_delays_ns,10
psync32,period_ns,10
psync32,power_mw,7.55419
psync32,setup_slack_ns,0.296346
psync32,synth_cells,95798
psync32,timed_endpoints,21986
psync32,wire_length_um,5.09444e+06
psync_clip,bench_lanes,16
psync_clip,bench_search_cycles,6454
psync_clip,cell_area_um2,759889
psync_clip,core_area_um2,3.74811e+06
psync_clip,die_area_um2,3.80848e+06
psync_clip,excepted_endpoints,184
psync_clip,exceptions,11
psync_clip,hold_slack_ns,0.047906
psync_clip,max_delays_ns,10
psync_clip,period_ns,10
psync_clip,power_mw,7.26999
psync_clip,search_cycles_at_32_lanes,4054
psync_clip,setup_slack_ns,0.359366
psync_clip,synth_cells,43454
psync_clip,timed_endpoints,16587
psync_clip,wire_length_um,4.39408e+06
