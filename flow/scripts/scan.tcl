source flow/delavan/setup.tcl
source flow/lib/kit.tcl
set_thread_count $::env(THREADS)

open_stage $build_dir/2_1_floorplan.odb

source flow/delavan/scan.tcl

write_stage 2_2_scan
