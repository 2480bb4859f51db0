source flow/delavan/setup.tcl
source flow/lib/kit.tcl
source flow/delavan/route.tcl
set_thread_count $::env(THREADS)

open_stage $build_dir/5_1_grt.odb
set_routing_layers -signal $signal_layers -clock $clock_layers

detailed_route -droute_end_iter $route_end_iteration \
  -output_drc $report_dir/route_drc.rpt -output_maze $report_dir/route_maze.log \
  -save_guide_updates -verbose 1

check_antennas -report_file $report_dir/antenna.rpt
global_connect
write_stage 5_2_route
