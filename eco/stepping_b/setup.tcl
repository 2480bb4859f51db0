source flow/delavan/setup.tcl
source flow/lib/kit.tcl
source flow/delavan/route.tcl

# stepping b
set build_dir build/delavan_b
set report_dir $build_dir/reports
set mode_sdc(func) eco/stepping_b/func.sdc
set mode_sdc(shift) eco/stepping_b/shift.sdc
set touched_share 0.03
# as func.sdc and shift.sdc set it
set max_slew 0.8
file mkdir $report_dir

# repair margins
# the slew and capacitance margins cover the wires that the repair itself adds, which are only
# estimated until the next round's extraction
set eco_slew_margin 20
set eco_cap_margin 20
set eco_setup_margin 0.03
set eco_hold_margin 0.02

# drivers of nets that detour round the macros
set drive_buffer sg13g2_buf_8
set drive_buffer_large sg13g2_buf_16

set summary_title "stepping B: hold uncertainty 0.06 ns, maximum transition 0.8 ns; extracted parasitics scaled to each corner"
