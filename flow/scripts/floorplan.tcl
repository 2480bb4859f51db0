source flow/delavan/setup.tcl
source flow/lib/kit.tcl
set_thread_count $::env(THREADS)

read_physical
read_libraries
read_verilog $build_dir/1_synth.v
link_design $design

source flow/delavan/floorplan.tcl

write_stage 2_1_floorplan
