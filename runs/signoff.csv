name,figure,value
delavan,bench_frame_cycles,585
delavan,bench_linerate_frame_cycles,640
delavan,cell_area_um2,904564
delavan,core_area_um2,2.46279e+06
delavan,die_area_um2,2.58009e+06
delavan,excepted_endpoints,192
delavan,exceptions,15
delavan,hold_slack_ns,0.071098
delavan,max_delays_ns,7
delavan,period_ns,7.1428
delavan,power_mw,71.8036
delavan,setup_slack_ns,0.063869
delavan,synth_cells,36587
delavan,timed_endpoints,27597
delavan,wire_length_um,3.59578e+06
delavan_b,bench_frame_cycles,585
delavan_b,bench_linerate_frame_cycles,640
delavan_b,cell_area_um2,912005
delavan_b,core_area_um2,2.46279e+06
delavan_b,die_area_um2,2.58009e+06
delavan_b,excepted_endpoints,192
delavan_b,exceptions,15
delavan_b,hold_slack_ns,0.052463
delavan_b,max_delays_ns,7
delavan_b,period_ns,7.1428
delavan_b,power_mw,71.8707
delavan_b,setup_slack_ns,0.247357
delavan_b,synth_cells,36587
delavan_b,timed_endpoints,27597
delavan_b,touched_instances,1009
delavan_b,wire_length_um,3.60514e+06
