name,figure,value
delavan,bench_frame_cycles,585
delavan,bench_linerate_frame_cycles,640
delavan,cell_area_um2,879383
delavan,core_area_um2,2.40516e+06
delavan,die_area_um2,2.5211e+06
delavan,excepted_endpoints,192
delavan,exceptions,15
delavan,hold_slack_ns,0.070513
delavan,max_delays_ns,7
delavan,period_ns,7.1428
delavan,power_mw,70.2842
delavan,setup_slack_ns,-0.154162
delavan,synth_cells,33725
delavan,timed_endpoints,27293
delavan,wire_length_um,3.29167e+06
