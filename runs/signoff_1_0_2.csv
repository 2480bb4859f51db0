name,figure,value
delavan,bench_frame_cycles,585
delavan,bench_linerate_frame_cycles,640
delavan,cell_area_um2,904591
delavan,core_area_um2,2.46279e+06
delavan,die_area_um2,2.58009e+06
delavan,excepted_endpoints,192
delavan,exceptions,15
delavan,functional_eco_cells,3
delavan,hold_slack_ns,0.071105
delavan,max_delays_ns,7
delavan,period_ns,7.1428
delavan,power_mw,71.8044
delavan,setup_slack_ns,0.063869
delavan,synth_cells,36697
delavan,timed_endpoints,27597
delavan,wire_length_um,3.5962e+06
delavan_b,bench_frame_cycles,585
delavan_b,bench_linerate_frame_cycles,640
delavan_b,cell_area_um2,912150
delavan_b,core_area_um2,2.46279e+06
delavan_b,die_area_um2,2.58009e+06
delavan_b,excepted_endpoints,192
delavan_b,exceptions,15
delavan_b,hold_slack_ns,0.051079
delavan_b,max_delays_ns,7
delavan_b,period_ns,7.1428
delavan_b,power_mw,71.8779
delavan_b,setup_slack_ns,0.286706
delavan_b,synth_cells,36697
delavan_b,timed_endpoints,27597
delavan_b,touched_instances,1024
delavan_b,wire_length_um,3.60495e+06
