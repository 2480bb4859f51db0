source flow/delavan/setup.tcl
source flow/lib/kit.tcl
set_thread_count $::env(THREADS)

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
  read_constraints flow/delavan/shift.sdc
  write_sdc -no_timestamp $view_dir/${design}_shift.sdc
  exit
}
read_constraints flow/delavan/func.sdc
source $platform_dir/setRC.tcl

if {$view in {slow typ fast}} {
  define_process_corner -ext_model_index 0 rcx
  extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
  write_spef $view_dir/${design}_extracted.spef
  set spef [dict get [write_corner_spefs $view_dir/${design}_extracted.spef] $view]
  file rename -force $spef $view_dir/${design}_$view.spef
  file delete $view_dir/${design}_extracted.spef
  read_spef $view_dir/${design}_$view.spef
  write_timing_model -library_name ${design}_$view $view_dir/${design}_$view.lib
} else {
  write_abstract_lef -bloat_occupied_layers $view_dir/$design.lef
  write_verilog $view_dir/$design.v
  write_sdc -no_timestamp $view_dir/${design}_func.sdc
  file copy -force $build_dir/6_final.gds $view_dir/$design.gds
}
