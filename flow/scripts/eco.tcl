source flow/delavan/setup.tcl
source flow/lib/kit.tcl
source flow/delavan/route.tcl
set_thread_count $::env(THREADS)

# one round on the routed database, against its extraction scaled to each corner
set round_input $::env(ECO_INPUT)
set round_output $::env(ECO_OUTPUT)
open_stage $round_input
set ::clock_tree_built 1
read_constraints flow/delavan/func.sdc
source $platform_dir/setRC.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers
read_corner_spefs [write_corner_spefs $::env(ECO_SPEF)]

set setup_slack [worst_slack -max]
set hold_slack [worst_slack -min]
set slew_violations [sta::max_slew_violation_count]
set cap_violations [sta::max_capacitance_violation_count]
# the fanout count crashes in this version, so the violators are counted in the report
tee -variable fanout_report {report_check_types -max_fanout -violators}
set fanout_violations [regexp -all {\(VIOLATED\)} $fanout_report]
puts [format "round on %s: setup %.3f ns, hold %.3f ns, %d slew, %d capacitance and %d fanout violations" \
  [file tail $round_input] $setup_slack $hold_slack $slew_violations $cap_violations $fanout_violations]
if {$setup_slack >= 0 && $hold_slack >= 0 && $slew_violations == 0 && $cap_violations == 0 && $fanout_violations == 0} {
  puts "round clean"
  exit 0
}

# cells and their nets before the repair
set block [ord::get_db_block]
set before [dict create]
foreach inst [$block getInsts] {
  set nets {}
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] ne "NULL"} { lappend nets [[$iterm getNet] getName] }
  }
  dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient] $nets]
}

# margins for the wires that the repair itself adds
set eco_slew_margin 20
set eco_cap_margin 20
set eco_setup_margin 0.05
set eco_hold_margin 0.05
set eco_slew_buffer sg13g2_buf_4
remove_fillers
global_route -start_incremental
# the scan controls are constant under case analysis, which would leave their trees unrepaired
unset_case_analysis [get_ports {scan_en scan_mode}]
repair_design -slew_margin $eco_slew_margin -cap_margin $eco_cap_margin -match_cell_footprint
# repair_design judges wires by its own estimate (EST-0027), which can pass a long routed wire that the
# extraction puts over the slew limit; in the last round the load pins still over it get a buffer beside
# their driver (in every round, these buffers took a rebuild's setup slack from +0.084 to -0.097 ns, since
# the later rounds' repairs are judged with wire-load estimates on the nets they change)
set slew_loads [dict create]
if {$::env(ECO_SLEW_BUFFERS)} {
  tee -variable slew_report {report_check_types -max_slew -violators}
} else {
  set slew_report ""
}
foreach line [split $slew_report "\n"] {
  if {![regexp {^\s*(\S+)\s+[-0-9.]+\s+[-0-9.]+\s+[-0-9.]+\s+\(VIOLATED\)} $line -> name]} continue
  set pin [sta::find_pin $name]
  if {$pin eq "NULL" || $pin eq ""} {
    puts "ERROR: slew violator $name is not a pin"
    exit 1
  }
  if {[get_property $pin direction] ne "input"} continue
  dict lappend slew_loads [get_full_name [get_nets -of_objects $pin]] $pin
}
dict for {net_name pins} $slew_loads {
  set driver [lindex [get_pins -of_objects [get_nets -of_objects [lindex $pins 0]] -filter "direction == output"] 0]
  if {$driver eq ""} {
    puts "ERROR: net $net_name over the slew limit has no cell driver"
    exit 1
  }
  lassign [[sta::sta_to_db_pin $driver] getAvgXY] found x y
  set dbu [$block getDbUnitsPerMicron]
  insert_buffer -buffer_cell $eco_slew_buffer -load_pins $pins -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
    -buffer_name eco_slew_buffer -net_name eco_slew_net
  puts "net $net_name: buffer $eco_slew_buffer beside [get_full_name $driver] for [llength $pins] load pins over the slew limit"
}
set_case_analysis 0 [get_ports {scan_en scan_mode}]
repair_timing -setup -setup_margin $eco_setup_margin -repair_tns $repair_tns_percent -match_cell_footprint
repair_timing -hold -hold_margin $eco_hold_margin -match_cell_footprint
set_placement_padding -global -left $place_padding -right $place_padding
detailed_placement
check_placement -verbose

# new, resized, moved, removed or pin-swapped cells have their nets routed again
set touched [dict create]
foreach inst [$block getInsts] {
  set name [$inst getName]
  set nets {}
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] ne "NULL"} { lappend nets [[$iterm getNet] getName] }
  }
  # a pin swap changes only which pin a net reaches, so the nets on each pin are compared too
  set state [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient] $nets]
  if {[dict exists $before $name] && [dict get $before $name] eq $state} continue
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] ne "NULL"} { dict set touched [[$iterm getNet] getName] 1 }
  }
  if {[dict exists $before $name]} {
    foreach net [lindex [dict get $before $name] 3] { dict set touched $net 1 }
  }
}
dict for {name state} $before {
  if {[$block findInst $name] ne "NULL"} continue
  foreach net [lindex $state 3] { dict set touched $net 1 }
}

set rerouted 0
foreach name [dict keys $touched] {
  set net [$block findNet $name]
  if {$net eq "NULL" || [$net isSpecial]} continue
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
    incr rerouted
  }
}
puts "$rerouted nets to route again"
global_route -end_incremental -congestion_report_file $report_dir/congestion_eco.rpt

detailed_route -droute_end_iter $route_end_iteration \
  -output_drc $report_dir/eco_drc.rpt -save_guide_updates -verbose 1
if {[check_antennas]} {
  repair_antennas $antenna_cell -iterations 1 -ratio_margin $antenna_ratio_margin
  check_placement -verbose
  detailed_route -droute_end_iter $route_end_iteration \
    -output_drc $report_dir/eco_antenna_drc.rpt -save_guide_updates -verbose 1
}
filler_placement $fill_cells
check_placement -verbose
global_connect
check_antennas -report_file $report_dir/antenna.rpt
write_db $round_output
