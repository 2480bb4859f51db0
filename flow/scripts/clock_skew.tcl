source flow/delavan/setup.tcl
source flow/lib/kit.tcl
source flow/delavan/route.tcl
set_thread_count $::env(THREADS)

# one round of clock skew repair on the routed database, against its extraction scaled to each corner.
# the arrivals of every clk_core sink, macro clock pins included, are timed as scripts/clock_tree.tcl
# times them; buffers and delay cells of the tree are then swapped one at a time for the cell of their
# footprint family that narrows the spread most, until it is within the target or no swap narrows it.
# the swapped cells are legalized with every other cell locked, and their nets routed again.
set round_input $::env(SKEW_INPUT)
set round_output $::env(SKEW_OUTPUT)
open_stage $round_input
set ::clock_tree_built 1
read_constraints flow/delavan/func.sdc
source $platform_dir/setRC.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers
if {[info exists ::env(SKEW_SPEF)]} {
  read_corner_spefs [write_corner_spefs $::env(SKEW_SPEF)]
} else {
  # a trial on a database before routing
  estimate_parasitics -placement
}
set_propagated_clock [all_clocks]

# the project's limits are 0.6 ns of skew, 3.0 ns of insertion and 0.2 ns of macro lead;
# the repair aims inside them, since the later rounds route again and stepping B adds wire beside the tree
set skew_clock clk_core
set skew_target $clock_skew_target
# a trial before routing may aim elsewhere
if {[info exists ::env(SKEW_TRIAL)] && [info exists ::env(SKEW_TARGET)]} { set skew_target $::env(SKEW_TARGET) }
set insertion_bound 2.9
set lead_bound 0.18
set max_swaps 60
# the cells that a tree buffer may become
set swap_cells {sg13g2_buf_1 sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8 sg13g2_dlygate4sd1_1 sg13g2_dlygate4sd2_1 sg13g2_dlygate4sd3_1}

set block [ord::get_db_block]
set db [ord::get_db]

# the tree: each buffer or delay cell with the clock sinks below it
set port_net [[$block findBTerm $skew_clock] getNet]
set parent [dict create]
set pending [list [list $port_net ""]]
set tree_cells {}
while {[llength $pending]} {
  lassign [lindex $pending end] net above
  set pending [lrange $pending 0 end-1]
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    set cell [lindex [get_lib_cells -quiet */$master] 0]
    if {$cell eq ""} continue
    set gate [string match *lgcp* $master]
    if {!$gate && ![$cell is_buffer]} continue
    if {[dict exists $parent [$inst getName]]} continue
    dict set parent [$inst getName] $above
    if {!$gate} { lappend tree_cells [$inst getName] }
    foreach output [$inst getITerms] {
      if {[$output isOutputSignal] && [$output getNet] ne "NULL"} { lappend pending [list [$output getNet] [$inst getName]] }
    }
  }
}

set sinks {}
set macro_pins {}
set registers {}
foreach pin [all_registers -clock_pins -clock $skew_clock] {
  set name [get_full_name $pin]
  lappend sinks $name
  set inst [sta::sta_to_db_inst [get_cells -of_objects $pin]]
  if {[[$inst getMaster] isBlock]} { lappend macro_pins $name } else { lappend registers $name }
}
set below [dict create]
set sink_chain [dict create]
set sink_pin [dict create]
foreach name $sinks {
  set pin [get_pins $name]
  dict set sink_pin $name $pin
  set driver [lindex [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction == output"] 0]
  if {$driver eq ""} { error "clock sink $name has no driver" }
  set cell [get_full_name [get_cells -of_objects $driver]]
  while {$cell ne ""} {
    dict lappend below $cell $name
    dict lappend sink_chain $name $cell
    if {![dict exists $parent $cell]} { error "$cell drives $name but is not on the $skew_clock tree" }
    set cell [dict get $parent $cell]
  }
}

# registers on the macros' pins, for the macro lead over their own registers
proc neighbours {macro} {
  set inputs {}
  set outputs {}
  foreach pin [get_pins -of_objects $macro] {
    if {[get_property $pin is_register_clock] || [get_property $pin is_clock]} continue
    set direction [get_property $pin direction]
    if {$direction eq "input"} { lappend inputs $pin } elseif {$direction eq "output"} { lappend outputs $pin }
  }
  set found {}
  if {[llength $inputs]} {
    foreach pin [get_fanin -to $inputs -startpoints_only -flat] {
      if {[get_property $pin is_register_clock]} { lappend found [get_full_name $pin] }
    }
  }
  if {[llength $outputs]} {
    foreach pin [get_fanout -from $outputs -endpoints_only -flat] {
      foreach clock_pin [get_pins -of_objects [get_cells -of_objects $pin]] {
        if {[get_property $clock_pin is_register_clock]} { lappend found [get_full_name $clock_pin] }
      }
    }
  }
  return [lsort -unique $found]
}
set sink_set [dict create]
foreach name $sinks { dict set sink_set $name 1 }
set near [dict create]
foreach name $macro_pins {
  set macro [get_full_name [get_cells -of_objects [get_pins $name]]]
  if {![dict exists $near $macro]} {
    dict set near $macro [lmap other [neighbours [get_cells $macro]] { expr {[dict exists $sink_set $other] ? $other : [continue]} }]
  }
}

# rising arrival midway between early and late, so that the derates cancel
proc latency {pin corner} {
  set vertex [lindex [$pin vertices] 0]
  set times {}
  foreach side {min max} {
    set paths [$vertex path_iterator rise $side]
    while {[$paths has_next]} {
      set path [$paths next]
      if {![regexp {^\S+ (\S+) \S+ (\S+) ([v^]) \(clock prop\)} [$path tag] -> scene clock edge]} continue
      if {$scene ne $corner} continue
      set source [[sta::find_clock $clock] time [expr {$edge eq "^" ? "rise" : "fall"}]]
      lappend times [sta::time_sta_ui [expr {[$path arrival] - $source}]]
    }
    $paths finish
  }
  if {![llength $times]} { error "no propagated clock arrival at [get_full_name $pin] in $corner" }
  return [expr {([tcl::mathfunc::min {*}$times] + [tcl::mathfunc::max {*}$times]) / 2.0}]
}

proc slew {pin} {
  return [get_property $pin slew_max]
}

# the arrival property brings the search up to the sink's level alone, so that a swap
# is timed without the data paths behind it
proc update_arrivals {names} {
  global corners sink_pin arrival pin_slew
  foreach name $names {
    set pin [dict get $sink_pin $name]
    get_property $pin arrival_max_rise
    foreach corner $corners {
      dict set arrival $corner $name [latency $pin $corner]
    }
    dict set pin_slew $name [slew $pin]
  }
}

proc mean {values} {
  return [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
}

# skew at the worse corner, insertion at the slow corner and the worst macro lead
proc figures {} {
  global corners arrival registers macro_pins near
  set skew 0
  set insertion 0
  set lead -1e9
  foreach corner $corners {
    set times [dict values [dict get $arrival $corner]]
    set last [tcl::mathfunc::max {*}$times]
    set skew [expr {max($skew, $last - [tcl::mathfunc::min {*}$times])}]
    set insertion [expr {max($insertion, $last)}]
    set register_mean [mean [lmap name $registers { dict get $arrival $corner $name }]]
    foreach name $macro_pins {
      set own [dict get $near [get_full_name [get_cells -of_objects [get_pins $name]]]]
      set own_mean [mean [lmap other $own { dict get $arrival $corner $other }]]
      set pin_time [dict get $arrival $corner $name]
      set lead [expr {max($lead, $register_mean - $pin_time, $own_mean - $pin_time)}]
    }
  }
  return [list $skew $insertion $lead]
}

proc show {label} {
  global corners arrival
  lassign [figures] skew insertion lead
  set parts {}
  foreach corner $corners {
    set times [dict values [dict get $arrival $corner]]
    lappend parts [format "%s %.3f to %.3f" $corner [tcl::mathfunc::min {*}$times] [tcl::mathfunc::max {*}$times]]
  }
  puts [format "%s: skew %.3f ns, insertion %.3f ns, macro lead %.3f ns (%s)" $label $skew $insertion $lead [join $parts {, }]]
}

# the worst slew at the loads of a tree cell
proc load_slew {cell} {
  global block
  set worst 0
  foreach iterm [[$block findInst $cell] getITerms] {
    if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
    foreach pin [get_pins -of_objects [get_nets [[$iterm getNet] getName]] -filter "direction == input"] {
      set worst [expr {max($worst, [get_property $pin slew_max])}]
    }
  }
  return $worst
}

set arrival [dict create]
set pin_slew [dict create]
sta::worst_slack_cmd max
update_arrivals $sinks
# no swap makes a slew in the tree or at a sink worse than the worst before, nor adds a capacitance violation
set slew_bound [tcl::mathfunc::max {*}[dict values $pin_slew]]
set tree_slew_bound [tcl::mathfunc::max {*}[lmap cell [dict keys $parent] { load_slew $cell }]]
set cap_violations [sta::max_capacitance_violation_count]
set setup_start [worst_slack -max]
# a swap may cost setup slack down to 10 ps under zero or under the start, which the repair rounds after it recover
set setup_bound [expr {min($setup_start, 0.0) - 0.01}]
show [format "%s before, %d sinks, %d buffers, slew at most %.3f ns at the sinks and %.3f ns in the tree, %d capacitance violations" \
  $skew_clock [llength $sinks] [llength $tree_cells] $slew_bound $tree_slew_bound $cap_violations]

# the sinks that set the spread at the worse corner, late and early
proc extremes {} {
  global corners arrival
  set worst ""
  set worst_skew -1
  foreach corner $corners {
    set times [dict get $arrival $corner]
    set order [lsort -real -stride 2 -index 1 $times]
    set skew [expr {[lindex $order end] - [lindex $order 1]}]
    if {$skew > $worst_skew} {
      set worst_skew $skew
      set worst [list [lindex $order end-1] [lindex $order 0]]
    }
  }
  return $worst
}

proc chain {name} {
  global sink_chain
  return [dict get $sink_chain $name]
}

set swaps {}
set banned [dict create]
while {[llength $swaps] < $max_swaps} {
  lassign [figures] skew insertion lead
  if {$skew <= $skew_target} break
  lassign [extremes] late early
  # each buffer above the latest or the earliest sink, each cell it may become
  set best ""
  set best_skew $skew
  set tried 0
  foreach cell [lsort -unique [concat [chain $late] [chain $early]]] {
    if {$cell ni $tree_cells} continue
    set inst [$block findInst $cell]
    set master [[$inst getMaster] getName]
    if {$master ni $swap_cells} continue
    # a swap changes the load on its parent's net, so every sink below the parent is timed again
    set up [dict get $parent $cell]
    set affected [dict get $below [expr {$up eq "" ? $cell : $up}]]
    set saved_arrival $arrival
    set saved_slew $pin_slew
    foreach candidate $swap_cells {
      if {$candidate eq $master || [dict exists $banned "$cell $candidate"]} continue
      $inst swapMaster [$db findMaster $candidate]
      update_arrivals $affected
      incr tried
      lassign [figures] new_skew new_insertion new_lead
      set new_slew [tcl::mathfunc::max {*}[lmap name [dict get $below $cell] { dict get $pin_slew $name }]]
      if {$new_skew < $best_skew - 0.001 && $new_insertion <= max($insertion, $insertion_bound) \
            && $new_lead <= max($lead, $lead_bound) && $new_slew <= $slew_bound && [load_slew $cell] <= $tree_slew_bound} {
        set best [list $cell $master $candidate $affected]
        set best_skew $new_skew
      }
      set arrival $saved_arrival
      set pin_slew $saved_slew
    }
    $inst swapMaster [$db findMaster $master]
  }
  if {$best eq ""} {
    puts "no swap among $tried narrows the spread further"
    break
  }
  lassign $best cell master candidate affected
  set inst [$block findInst $cell]
  $inst swapMaster [$db findMaster $candidate]
  update_arrivals $affected
  set setup [worst_slack -max]
  set new_cap_violations [sta::max_capacitance_violation_count]
  if {$setup < $setup_bound || $new_cap_violations > $cap_violations} {
    puts [format "%s to %s: setup slack %.3f ns (at least %.3f), %d capacitance violations, taken back" \
      $cell $candidate $setup $setup_bound $new_cap_violations]
    $inst swapMaster [$db findMaster $master]
    update_arrivals $affected
    dict set banned "$cell $candidate" 1
    continue
  }
  lappend swaps [list $cell $master $candidate]
  show [format "swap %d, %s from %s to %s (%d sinks below, setup %.3f ns)" [llength $swaps] $cell $master $candidate \
    [llength [dict get $below $cell]] $setup]
}
update_arrivals $sinks
show "$skew_clock after [llength $swaps] swaps, timed on the round's extraction"

if {[info exists ::env(SKEW_TRIAL)]} {
  puts "trial: nothing routed or written"
  exit 0
}
if {![llength $swaps]} {
  puts "round clean"
  exit 0
}

# the swapped cells are legalized with the rest locked, and their nets routed again
remove_fillers
global_route -start_incremental
set locked {}
set swapped [dict create]
foreach swap $swaps { dict set swapped [lindex $swap 0] 1 }
foreach inst [$block getInsts] {
  if {[dict exists $swapped [$inst getName]]} continue
  set status [$inst getPlacementStatus]
  if {$status in {FIRM LOCKED COVER NONE UNPLACED}} continue
  $inst setPlacementStatus LOCKED
  lappend locked $inst $status
}
set_placement_padding -global -left $place_padding -right $place_padding
detailed_placement
foreach {inst status} $locked { $inst setPlacementStatus $status }
check_placement -verbose

set rerouted 0
set nets [dict create]
foreach name [dict keys $swapped] {
  foreach iterm [[$block findInst $name] getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} { dict set nets [$net getName] $net }
  }
}
dict for {name net} $nets {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
    incr rerouted
  }
}
puts "[dict size $swapped] cells swapped, $rerouted nets to route again"
global_route -end_incremental -congestion_report_file $report_dir/congestion_skew.rpt
detailed_route -droute_end_iter $route_end_iteration \
  -output_drc $report_dir/skew_drc.rpt -save_guide_updates -verbose 1
if {[check_antennas]} {
  repair_antennas $antenna_cell -iterations 1 -ratio_margin $antenna_ratio_margin
  check_placement -verbose
  detailed_route -droute_end_iter $route_end_iteration \
    -output_drc $report_dir/skew_antenna_drc.rpt -save_guide_updates -verbose 1
}
filler_placement $fill_cells
check_placement -verbose
global_connect
write_db $round_output
