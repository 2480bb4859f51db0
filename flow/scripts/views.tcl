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

# worst check margin of each data input, as write_timing_model counts it
proc input_margins {} {
  set margins {}
  foreach port [all_inputs -no_clocks] {
    set name [get_full_name $port]
    foreach {from rf} {-rise_from rise -fall_from fall} {
      foreach {side check} {max setup min hold} {
        foreach end [find_timing_paths $from $port -path_delay $side -group_path_count 100000 -endpoint_path_count 1] {
          set edge [$end target_clk_edge]
          if {[$end is_output_delay] || $edge eq "NULL"} {
            continue
          }
          set data [expr {[$end data_arrival_time] - [[[$end path] start_path] arrival]}]
          set clock [$end target_clk_delay]
          set margin [expr {1e9 * ($side eq "max" ? $data - $clock + [$end margin] : $clock - $data + [$end margin])}]
          set type ${check}_[expr {[$edge transition] eq "^" ? "rising" : "falling"}]
          set key [list $name [get_name [$edge clock]] $type $rf]
          if {![dict exists $margins $key] || $margin > [dict get $margins $key]} {
            dict set margins $key $margin
          }
        }
      }
    }
  }
  return $margins
}

# checks over the pin transition in place of the model's scalars, which the path search must
# first reproduce at a sharp edge without derate
proc write_check_tables {lib transitions tables nominal} {
  set file [open $lib]
  set lines [split [read $file] \n]
  close $file
  set index [join [lmap transition $transitions {format %.5f $transition}] ", "]
  set out {}
  set used {}
  set pin ""
  for {set i 0} {$i < [llength $lines]} {incr i} {
    set line [lindex $lines $i]
    regexp {^\s*pin\("([^"]+)"\)} $line -> pin
    regexp {related_pin : "(\w+)";} $line -> related
    regexp {timing_type : (\w+);} $line -> type
    if {[regexp {^(\s*)(rise|fall)_constraint\(scalar\) \{$} $line -> indent rf]} {
      if {![regexp {values\("([-0-9.]+)"\);} [lindex $lines [incr i]] -> scalar] || [string trim [lindex $lines [incr i]]] ne "\}"} {
        error "$lib: unexpected constraint at $pin $related $type $rf"
      }
      set key [list $pin $related $type $rf]
      if {![dict exists $nominal $key]} {
        error "$lib: $key has no path from the pin"
      }
      if {abs($scalar - [dict get $nominal $key]) > 0.001} {
        error "$lib: $key is $scalar in the model and [format %.5f [dict get $nominal $key]] by path search"
      }
      set values [lmap transition $transitions {format %.5f [dict get $tables $transition $key]}]
      lappend out "$indent${rf}_constraint(pin_transition) \{" "$indent  index_1(\"$index\");" \
        "$indent  values(\"[join $values ", "]\");" "$indent\}"
      lappend used $key
      continue
    }
    lappend out $line
    if {[regexp {^\s*lu_table_template\(template_1\)} $line]} {
      while {[string trim [lindex $lines [incr i]]] ne "\}"} {
        lappend out [lindex $lines $i]
      }
      lappend out [lindex $lines $i] "  lu_table_template(pin_transition) \{" \
        "    variable_1 : constrained_pin_transition;" "    index_1(\"$index\");" "  \}"
    }
  }
  foreach key [dict keys $nominal] {
    if {$key ni $used} {
      error "$lib: no model arc for $key"
    }
  }
  set file [open $lib w]
  puts -nonewline $file [join $out \n]
  close $file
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

# write_timing_model times each input check for a sharp edge and without the block's derate, so
# the chip lost its driver's edge and the block's own variation at every input. Path search
# finds the checks again with the mode's derate, at each transition of a table.
set pin_transitions {0.0 0.1 0.2 0.4 0.8 1.2}
set check_tables {}
# the search from each input meets the crossings, which have no common period, at every pass
suppress_message STA 1010
foreach transition $pin_transitions {
  set_input_transition $transition [all_inputs -no_clocks]
  dict set check_tables $transition [input_margins]
}
set_input_transition 0.0 [all_inputs -no_clocks]

# the search must first give the model's own scalars, at a sharp edge without derate
unset_timing_derate
write_check_tables $view_dir/${design}_$view.lib $pin_transitions $check_tables [input_margins]

# clock insertion for the chip's tree, without the block's derate
report_clock_latency -include_internal_latency -digits 3 > $view_dir/${design}_${view}_clock_latency.rpt
