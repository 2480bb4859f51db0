source eco/stepping_b/setup.tcl
set_thread_count $::env(THREADS)

open_stage $build_dir/5_eco.odb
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
write_corner_spefs $build_dir/6_final.spef

# cells added, resized, moved or removed since stepping a, antenna diodes and all, fill aside
set start_cells [dict create]
set in [open $build_dir/start_cells.txt]
while {[gets $in line] >= 0} {
  dict set start_cells [lindex $line 0] [lrange $line 1 end]
}
close $in
set added 0
set resized 0
set moved 0
set present 0
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] isFiller]} continue
  set name [$inst getName]
  if {![dict exists $start_cells $name]} {
    incr added
    continue
  }
  incr present
  lassign [dict get $start_cells $name] master location orient
  if {[[$inst getMaster] getName] ne $master} {
    incr resized
  } elseif {[$inst getLocation] ne $location || [$inst getOrient] ne $orient} {
    incr moved
  }
}
set removed [expr {[dict size $start_cells] - $present}]
set touched [expr {$added + $resized + $moved + $removed}]
set limit [expr {int(floor($touched_share * [dict size $start_cells]))}]
set line [format "final: %d of %d cells touched since stepping A (%.2f%%, limit %d): %d added, %d resized, %d moved, %d removed" \
  $touched [dict size $start_cells] [expr {100.0 * $touched / [dict size $start_cells]}] $limit $added $resized $moved $removed]
puts $line
set out [open $report_dir/eco_changes.txt a]
puts $out $line
close $out
if {$touched > $limit} { error "$touched cells touched, over the limit of $limit" }
