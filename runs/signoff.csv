name,figure,value
psync,bench_lanes,16
psync,bench_search_cycles,6454
psync,cell_area_um2,748037
psync,core_area_um2,3.74811e+06
psync,die_area_um2,3.80848e+06
psync,excepted_endpoints,182
psync,exceptions,11
psync,hold_slack_ns,0.047808
psync,max_delays_ns,10
psync,period_ns,10
psync,power_mw,6.53342
psync,search_cycles_at_32_lanes,4054
psync,setup_slack_ns,0.527454
psync,synth_cells,43629
psync,timed_endpoints,16419
psync,wire_length_um,4.07874e+06
