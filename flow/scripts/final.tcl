source flow/delavan/setup.tcl
source flow/lib/kit.tcl
set_thread_count $::env(THREADS)

# the release 1.0.1 layout is written from its own closure into a folder of its own
open_stage $::env(FINAL_INPUT)
set build_dir $::env(FINAL_DIR)
set report_dir $build_dir/reports
file mkdir $report_dir
set ::clock_tree_built 1
read_constraints flow/delavan/func.sdc
source $platform_dir/setRC.tcl

global_connect
check_placement -verbose
check_power_grid -net VDD
check_power_grid -net VSS

# extraction drops the router's patches, so the layout is written first
write_stage 6_final
write_def $build_dir/6_final.def
write_verilog $build_dir/6_final.v

define_process_corner -ext_model_index 0 rcx
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $build_dir/6_final.spef
read_corner_spefs [write_corner_spefs $build_dir/6_final.spef]

set timing_report $report_dir/final_timing.txt
tee -file $timing_report {report_worst_slack -max -digits 3}
tee -append -file $timing_report {report_tns -max -digits 3}
tee -append -file $timing_report {report_worst_slack -min -digits 3}
foreach corner $corners {
  tee -append -file $timing_report [list report_checks -path_delay min -scenes $corner -format end -digits 3]
}
tee -append -file $timing_report {report_checks -path_delay max -scenes slow -group_path_count 3 -digits 3}
tee -append -file $timing_report {report_checks -path_delay min -scenes fast -group_path_count 3 -digits 3}
tee -append -file $timing_report {report_check_types -max_slew -max_capacitance -max_fanout -violators}
tee -append -file $timing_report {report_design_area}
