source flow/delavan/setup.tcl
source flow/lib/kit.tcl
source flow/delavan/route.tcl
set_thread_count $::env(THREADS)

# new cells
set gate_cell sg13g2_nor2b_1
set cell_prefix feco_

# figures before and after, in the report of stepping b's form
set report_dir $build_dir/reports/feco
file mkdir $report_dir
set mode_sdc(func) flow/delavan/func.sdc
set mode_sdc(shift) flow/delavan/shift.sdc
set summary_title "functional eco on release 1.0.1's stepping A: its own constraints, extracted parasitics scaled to each corner"
