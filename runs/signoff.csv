name,figure,value
psync,cell_area_um2,774428
psync,core_area_um2,3.95883e+06
psync,die_area_um2,4.02088e+06
psync,excepted_endpoints,182
psync,exceptions,11
psync,hold_slack_ns,0.044418
psync,max_delays_ns,10
psync,period_ns,10
psync,power_mw,18.7227
psync,setup_slack_ns,-0.509721
psync,synth_cells,43685
psync,timed_endpoints,16269
