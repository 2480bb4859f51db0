source flow/delavan/setup.tcl
source flow/lib/kit.tcl
source flow/scripts/abstract_antenna.tcl
set_thread_count $::env(THREADS)

# stepping b keeps a's outline and pins, with its own database and constraints
set mode_sdc(func) flow/delavan/func.sdc
set mode_sdc(shift) flow/delavan/shift.sdc
if {$::env(STEPPING) eq "b"} {
  set build_dir build/delavan_b
  set mode_sdc(func) eco/stepping_b/func.sdc
  set mode_sdc(shift) eco/stepping_b/shift.sdc
}
set view_dir $build_dir/views
file mkdir $view_dir
set view $::env(VIEW)

# one corner a session, so that each timing view keeps its own delays
set corner_libs(typ) [concat $platform_dir/lib/sg13g2_stdcell_typ_1p20V_25C.lib \
  [lmap master $macro_masters {file join $sram_dir lib ${master}_typ_1p20V_25C.lib}]]
set corner_cap_scale(typ) 1.0
if {$view in {slow typ fast}} {
  set corners [list $view]
}

open_stage $build_dir/6_final.odb
set ::clock_tree_built 1
if {$view eq "shift"} {
  read_constraints $mode_sdc(shift)
  write_sdc -no_timestamp $view_dir/${design}_shift.sdc
  exit
}
if {$view eq "layout"} {
  read_constraints $mode_sdc(func)
  write_sdc -no_timestamp $view_dir/${design}_func.sdc
  write_abstract_lef -bloat_occupied_layers $view_dir/${design}_abstract.lef
  write_port_antenna $view_dir/${design}_abstract.lef $view_dir/$design.lef
  file delete $view_dir/${design}_abstract.lef
  write_verilog $view_dir/$design.v
  file copy -force $build_dir/6_final.gds $view_dir/$design.gds
  exit
}

# write_timing_model folds a port's driving cell and load into its arcs, and the chip
# brings its own, so the models are written without the test environment's
rename set_driving_cell {}
rename set_load {}
proc set_driving_cell {args} {}
proc set_load {args} {}
read_constraints $mode_sdc(func)
source $platform_dir/setRC.tcl

# parasitics of this corner
define_process_corner -ext_model_index 0 rcx
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $view_dir/${design}_extracted.spef
set spef [dict get [write_corner_spefs $view_dir/${design}_extracted.spef] $view]
file rename -force $spef $view_dir/${design}_$view.spef
file delete $view_dir/${design}_extracted.spef
read_spef $view_dir/${design}_$view.spef

write_timing_model -library_name ${design}_$view $view_dir/${design}_$view.lib

# clock insertion for the chip's tree, without the block's derate
unset_timing_derate
report_clock_latency -include_internal_latency -digits 3 > $view_dir/${design}_${view}_clock_latency.rpt
