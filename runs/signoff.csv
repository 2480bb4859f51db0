name,figure,value
delavan,bench_frame_cycles,585
delavan,bench_linerate_frame_cycles,640
delavan,cell_area_um2,864435
delavan,core_area_um2,2.46279e+06
delavan,die_area_um2,2.58009e+06
delavan,excepted_endpoints,196
delavan,exceptions,15
delavan,hold_slack_ns,0.06986
delavan,max_delays_ns,7
delavan,period_ns,7.1428
delavan,power_mw,37.1546
delavan,setup_slack_ns,0.18418
delavan,synth_cells,31497
delavan,timed_endpoints,29704
delavan,wire_length_um,3.49284e+06
delavan_b,bench_frame_cycles,585
delavan_b,bench_linerate_frame_cycles,640
delavan_b,cell_area_um2,874479
delavan_b,core_area_um2,2.46279e+06
delavan_b,die_area_um2,2.58009e+06
delavan_b,excepted_endpoints,196
delavan_b,exceptions,15
delavan_b,hold_slack_ns,0.04673
delavan_b,max_delays_ns,7
delavan_b,period_ns,7.1428
delavan_b,power_mw,37.2994
delavan_b,setup_slack_ns,0.13428
delavan_b,synth_cells,31497
delavan_b,timed_endpoints,29704
delavan_b,touched_instances,1251
delavan_b,touched_instances_pct,2.41762
delavan_b,wire_length_um,3.50802e+06
