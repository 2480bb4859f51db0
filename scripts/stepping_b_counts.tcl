source flow/delavan/setup.tcl
source flow/lib/kit.tcl

set odb $::env(ODB)
set sdc [expr {[info exists ::env(SDC)] ? $::env(SDC) : "flow/delavan/func.sdc"}]
set spef [expr {[info exists ::env(SPEF)] ? $::env(SPEF) : ""}]
set limit [expr {[info exists ::env(LIMIT)] ? $::env(LIMIT) : 544}]
set slew_threshold 0.8
set hold_uncertainty 0.06
set hold_threshold 0.06
foreach input [concat $odb $sdc $spef] {
  if {![file isfile $input]} { error "missing input $input" }
}

open_stage $odb
read_constraints $sdc
source $platform_dir/setRC.tcl

# a built tree has repeaters between each clock port and its sinks
set block [ord::get_db_block]
set tree 1
foreach port {clk_core clk_out} {
  set repeaters 0
  set pending [list [[$block findBTerm $port] getNet]]
  set seen {}
  while {[llength $pending]} {
    set net [lindex $pending end]
    set pending [lrange $pending 0 end-1]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      set cell [lindex [get_lib_cells -quiet */[[$inst getMaster] getName]] 0]
      if {$cell eq ""} continue
      set repeater [expr {[$cell is_buffer] || [$cell is_inverter]}]
      if {!$repeater && ![string match *lgcp* [get_name $cell]]} continue
      incr repeaters $repeater
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL" && [$output getNet] ni $seen} {
          lappend seen [$output getNet]
          lappend pending [$output getNet]
        }
      }
    }
  }
  puts "$port: $repeaters clock repeaters"
  if {!$repeaters} { set tree 0 }
}

proc load_parasitics {} {
  global spef corners
  if {[llength $spef] == 1} {
    read_spef $spef
    return "SPEF $spef"
  }
  if {[llength $spef] == [llength $corners]} {
    foreach corner $corners file $spef { read_spef -corner $corner $file }
    return "SPEF [join $spef {, }]"
  }
  if {[llength $spef] == 0} {
    estimate_parasitics -placement
    return "estimated from placement"
  }
  error "SPEF names [llength $spef] files for [llength $corners] corners"
}

# the estimate leaves clock nets without wire unless their clocks are propagated
if {$tree} { set_propagated_clock [all_clocks] }
set parasitics [load_parasitics]

# port budgets move to the mean register arrival once the tree exists, and the
# parasitics are loaded again because a load set after them is timed wrongly
if {$tree} {
  set clock_tree_built 1
  read_constraints $sdc
  set_propagated_clock [all_clocks]
  load_parasitics
}
set_clock_uncertainty -hold $hold_uncertainty [all_clocks]
puts "stepping B counts of $odb, $sdc, parasitics $parasitics, clocks [expr {$tree ? "propagated" : "ideal"}]"
puts [format "hold uncertainty %.3f ns, counted: nets over %.2f ns of transition, hold endpoints under %.3f ns of slack" \
  $hold_uncertainty $slew_threshold $hold_threshold]

set pins [get_pins -hierarchical *]
foreach port [get_ports *] {
  set pin [sta::get_port_pin $port]
  if {$pin ne "NULL"} { lappend pins $pin }
}
set worst 0
puts [format "%-6s %10s %14s %20s %12s" corner "slow nets" "hold endpoints" "of them macro pins" "worst hold"]
foreach corner $corners {
  set scene [sta::find_scene $corner]

  set slow_nets [dict create]
  foreach pin $pins {
    foreach vertex [$pin vertices] {
      foreach edge {rise fall} {
        set slew [$vertex slew_scenes_string $edge $scene max 0 4]
        if {![string is double -strict $slew]} { error "no slew at [get_full_name $pin] in $corner: $slew" }
        if {$slew <= $slew_threshold} continue
        set net [get_nets -quiet -of_objects $pin]
        set name [expr {$net in {"" NULL} ? [get_full_name $pin] : [get_full_name $net]}]
        if {![dict exists $slow_nets $name] || $slew > [dict get $slow_nets $name]} { dict set slow_nets $name $slew }
      }
    }
  }

  set ends [find_timing_paths -path_delay min -scenes $corner -group_path_count 1000000 \
    -endpoint_path_count 1 -slack_max $hold_threshold]
  set endpoints {}
  set macro_pins 0
  set worst_hold ""
  foreach end $ends {
    set slack [get_property $end slack]
    if {$slack >= $hold_threshold} continue
    set pin [get_property $end endpoint]
    set name [get_full_name $pin]
    if {[dict exists $endpoints $name]} continue
    dict set endpoints $name $slack
    set cell [get_cells -quiet -of_objects $pin]
    if {$cell ne "" && [[[sta::sta_to_db_inst $cell] getMaster] isBlock]} { incr macro_pins }
    if {$worst_hold eq "" || $slack < $worst_hold} { set worst_hold $slack }
  }
  set count [expr {[dict size $slow_nets] + [dict size $endpoints]}]
  set worst [expr {max($worst, $count)}]
  set shown ..
  if {$worst_hold ne ""} { set shown [format %.3f $worst_hold] }
  puts [format "%-6s %10d %14d %20d %12s" $corner [dict size $slow_nets] [dict size $endpoints] $macro_pins $shown]
  foreach {name slew} [lrange [lsort -stride 2 -index 1 -real -decreasing $slow_nets] 0 5] {
    puts [format "  %s %.3f ns" $name $slew]
  }
}

set failures {}
if {!$tree} { lappend failures "the clocks have no tree, so the counts are of ideal clocks" }
if {$worst > $limit} { lappend failures "$worst nets and hold endpoints at the worse corner, over $limit" }
if {[llength $failures]} {
  foreach failure $failures { puts "FAIL stepping_b_counts: $failure" }
  exit 1
}
puts "PASS stepping_b_counts: at most $worst nets and hold endpoints, limit $limit"
