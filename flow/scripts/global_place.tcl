source flow/delavan/setup.tcl
source flow/lib/kit.tcl
set_thread_count $::env(THREADS)

open_stage $build_dir/2_3_pdn.odb
read_constraints flow/delavan/func.sdc
source $platform_dir/setRC.tcl

global_placement -density $place_density -pad_left $place_padding -pad_right $place_padding {*}$global_place_options
estimate_parasitics -placement

source flow/scripts/scan_stitch.tcl

write_stage 3_1_gplace
