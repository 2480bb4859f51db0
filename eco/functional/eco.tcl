source eco/functional/setup.tcl

open_stage $::env(FECO_INPUT)
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]

proc fail {message} {
  puts "FECO-ERROR $message"
  exit 1
}

proc output_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} { return [$iterm getNet] }
  }
  return NULL
}

proc driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { return $iterm }
  }
  return NULL
}

proc is_buffer {inst} {
  return [string match sg13g2_buf_* [[$inst getMaster] getName]]
}

# link down: the nand of the two synchronized link levels
set alive [$block findNet output_unit.core_alive]
set request [$block findNet output_unit.core_request_out]
if {$alive eq "NULL" || $request eq "NULL"} { fail "link level nets not found" }
set link_gates {}
foreach iterm [$alive getITerms] {
  set inst [$iterm getInst]
  if {![string match sg13g2_nand2_* [[$inst getMaster] getName]]} continue
  set inputs [lmap pin {A B} { [[$inst findITerm $pin] getNet] getName }]
  if {[lsort $inputs] eq [lsort [list [$alive getName] [$request getName]]]} { lappend link_gates $inst }
}
if {[llength $link_gates] != 1} { fail "[llength $link_gates] nand gates of core_alive and core_request_out" }
set link_down [output_net [lindex $link_gates 0]]
puts "link down: [$link_down getName] from [[lindex $link_gates 0] getName]"

# beat load enable
# each beat register holds through a21oi(A1 = load, A2 = !data, B1 = nor(Q, load)); the load pins of all 32 bits
# must reach one buffer whose input is the enable's root, so the gate goes in ahead of that buffer
set load_pins {}
for {set bit 0} {$bit < 32} {incr bit} {
  set register [$block findInst "output_unit.out_data\\\[$bit\\\]\$_DFFE_PP_"]
  if {$register eq "NULL"} { fail "beat register $bit not found" }
  set hold [[driver [[$register findITerm D] getNet]] getInst]
  if {![string match sg13g2_a21oi_* [[$hold getMaster] getName]]} { fail "beat register $bit is fed by [[$hold getMaster] getName]" }
  set feedback [[driver [[$hold findITerm B1] getNet]] getInst]
  if {![string match sg13g2_nor2_* [[$feedback getMaster] getName]]} { fail "beat register $bit holds through [[$feedback getMaster] getName]" }
  set q_net [[$register findITerm Q] getNet]
  set q_pins [lmap pin {A B} { expr {[[$feedback findITerm $pin] getNet] eq $q_net ? $pin : ""} }]
  set enable_pin [expr {[lindex $q_pins 0] eq "A" ? "B" : "A"}]
  lappend load_pins [$hold findITerm A1] [$feedback findITerm $enable_pin]
}
set roots [dict create]
foreach pin $load_pins {
  set net [$pin getNet]
  set path {}
  while {1} {
    set source [[driver $net] getInst]
    if {![is_buffer $source]} break
    lappend path $source
    set net [[$source findITerm A] getNet]
  }
  if {![llength $path]} { fail "a beat load pin [[$pin getInst] getName] is fed by the root directly" }
  dict set roots [$net getName] [lindex $path end] 1
}
if {[dict size $roots] != 1 || [dict size [lindex [dict values $roots] 0]] != 1} { fail "beat load pins reach [dict size $roots] roots: [dict keys $roots]" }
set root [$block findNet [lindex [dict keys $roots] 0]]
set trunk [lindex [dict keys [lindex [dict values $roots] 0]] 0]
puts "beat load enable: [$root getName] from [[[driver $root] getInst] getName], trunk buffer [$trunk getName]"

# other loads under the trunk, for the record
set pending [list [output_net $trunk]]
set others {}
while {[llength $pending]} {
  set net [lindex $pending end]
  set pending [lrange $pending 0 end-1]
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    if {[is_buffer [$iterm getInst]]} {
      lappend pending [output_net [$iterm getInst]]
    } elseif {$iterm ni $load_pins} {
      lappend others "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    }
  }
}
puts "other loads under the trunk: $others"

# marker registers
set markers {}
foreach name {out_first out_last} {
  set register [$block findInst "output_unit.$name\$_DFFE_PN0P_"]
  if {$register eq "NULL"} { fail "marker register $name not found" }
  lappend markers $name $register
}

# a new cell goes into the nearest run of fill cells that is wide enough, with the placement padding free
# on both sides, and the rest of the run is filled again
set fill_masters [lmap name $fill_cells { $db findMaster $name }]
set fill_sites [dict create]
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isFiller]} continue
  lassign [$inst getLocation] x y
  dict set fill_sites $x,$y $inst
}
set refills 0
set removed_fill {}

set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
# a neighbour's padding and the cell's own both lie between them
set padding [expr {2 * $place_padding * $site_width}]

proc refill {x y orient width} {
  global fill_masters refills block
  foreach master $fill_masters {
    while {$width >= [$master getWidth]} {
      set fill [odb::dbInst_create $block $master feco_fill_[incr refills]]
      $fill setOrient $orient
      $fill setLocation $x $y
      $fill setPlacementStatus PLACED
      incr x [$master getWidth]
      incr width -[$master getWidth]
    }
  }
}

proc place_in_fill {inst x y} {
  global fill_sites removed_fill block padding
  set width [expr {[[$inst getMaster] getWidth] + 2 * $padding}]
  set starts {}
  dict for {key fill} $fill_sites {
    lassign [split $key ,] fx fy
    lappend starts [list [expr {abs($fx - $x) + abs($fy - $y)}] $fx $fy]
  }
  foreach start [lsort -integer -index 0 $starts] {
    lassign $start distance fx fy
    set run {}
    set span 0
    while {$span < $width && [dict exists $fill_sites [expr {$fx + $span}],$fy]} {
      set fill [dict get $fill_sites [expr {$fx + $span}],$fy]
      lappend run $fill
      incr span [[$fill getMaster] getWidth]
    }
    if {$span >= $width} break
  }
  if {$span < $width} { fail "no fill run wide enough for [$inst getName]" }
  set orient [[lindex $run 0] getOrient]
  foreach fill $run {
    lassign [$fill getLocation] rx ry
    dict unset fill_sites $rx,$ry
    lappend removed_fill [$fill getName]
    odb::dbInst_destroy $fill
  }
  $inst setOrient $orient
  $inst setLocation [expr {$fx + $padding}] $fy
  $inst setPlacementStatus PLACED
  refill $fx $fy $orient $padding
  refill [expr {$fx + $width - $padding}] $fy $orient [expr {$span - $width + $padding}]
  puts [format "%s placed at %.2f %.2f um, %.2f um from its target, in place of %d fill cells" [$inst getName] \
    [expr {double($fx + $padding) / [$block getDbUnitsPerMicron]}] [expr {double($fy) / [$block getDbUnitsPerMicron]}] \
    [expr {double($distance) / [$block getDbUnitsPerMicron]}] [llength $run]]
}

proc pin_location {iterm} {
  lassign [$iterm getAvgXY] found x y
  return [list $x $y]
}

set_routing_layers -signal $signal_layers -clock $clock_layers
global_route -start_incremental
set changed_nets [list $root $link_down]
set gate_master [$db findMaster $gate_cell]

# beat load: the enable's root and link up, ahead of the trunk buffer
set gate [odb::dbInst_create $block $gate_master ${cell_prefix}beat_load]
set net [odb::dbNet_create $block ${cell_prefix}beat_enable]
[$gate findITerm A] connect $link_down
[$gate findITerm B_N] connect $root
[$gate findITerm Y] connect $net
set trunk_input [$trunk findITerm A]
$trunk_input disconnect
$trunk_input connect $net
place_in_fill $gate {*}[pin_location $trunk_input]

# markers: the register's next state and link up
foreach {name register} $markers {
  set data_pin [$register findITerm D]
  set data_net [$data_pin getNet]
  lappend changed_nets $data_net
  set gate [odb::dbInst_create $block $gate_master ${cell_prefix}${name}_clear]
  set net [odb::dbNet_create $block ${cell_prefix}${name}_d]
  [$gate findITerm A] connect $link_down
  [$gate findITerm B_N] connect $data_net
  [$gate findITerm Y] connect $net
  $data_pin disconnect
  $data_pin connect $net
  place_in_fill $gate {*}[pin_location $data_pin]
}
global_connect
set_placement_padding -global -left $place_padding -right $place_padding
check_placement -verbose

# only the changed nets lose their wires
foreach net $changed_nets {
  set wire [$net getWire]
  if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
}
puts "[llength $changed_nets] nets to route again: [lmap net $changed_nets { $net getName }], and 3 new ones"
puts "fill cells removed: $removed_fill, $refills added"
global_route -end_incremental -congestion_report_file $report_dir/congestion_feco.rpt
detailed_route -droute_end_iter $route_end_iteration -output_drc $report_dir/feco_drc.rpt -save_guide_updates -verbose 1

set antenna_round 0
while {[check_antennas]} {
  if {[incr antenna_round] > $antenna_iterations} { fail "antenna violations left after $antenna_iterations repairs" }
  repair_antennas $antenna_cell -iterations 1 -ratio_margin $antenna_ratio_margin
  check_placement -verbose
  detailed_route -droute_end_iter $route_end_iteration -output_drc $report_dir/feco_antenna_drc.rpt -save_guide_updates -verbose 1
}
check_antennas -report_file $report_dir/feco_antenna.rpt

set new_cells [lmap inst [$block getInsts] { expr {[string match ${cell_prefix}* [$inst getName]] && ![[$inst getMaster] isFiller] ? [$inst getName] : [continue]} }]
set out [open $report_dir/eco_changes.txt w]
puts $out "fill cells replaced: [join $removed_fill {, }] by $refills (${cell_prefix}fill_*)"
puts $out "nets routed again: [join [lmap net $changed_nets { $net getName }] {, }], and the new nets [join [lmap net [$block getNets] { expr {[string match ${cell_prefix}* [$net getName]] ? [$net getName] : [continue]} }] {, }]"
puts $out "functional eco: [llength $new_cells] cells added ([join $new_cells {, }]), none resized, moved or removed"
close $out
puts [exec cat $report_dir/eco_changes.txt]
write_db $::env(FECO_OUTPUT)
