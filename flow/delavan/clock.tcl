# the macros' clock pins leave the tree while it is built. left on it, the
# builder balanced them with chains of up to fifteen delay buffers against its
# estimate of the register tree, and they ended 0.5 ns later than the registers.
set block [ord::get_db_block]
set macro_clock_pins [dict create]
dict for {name macro} [find_macros] {
  foreach pin {A_CLK B_CLK} {
    set iterm [$macro findITerm $pin]
    dict lappend macro_clock_pins $name [list $iterm [$iterm getNet]]
    $iterm disconnect
  }
}

# one tree a clock, held to the Liberty fanout of 8
clock_tree_synthesis -buf_list $cts_buffers -root_buf [lindex $cts_buffers 0] \
  -sink_clustering_enable -sink_clustering_size $cts_cluster_size \
  -sink_clustering_max_diameter $cts_cluster_diameter \
  -distance_between_buffers $cts_buffer_distance -apply_ndr none

# each macro takes its clock from a buffer at the leaf level, fed by the net
# that feeds the nearest leaf buffer with a spare load
set leaves {}
foreach inst [$block getInsts] {
  if {![string match clkbuf_leaf_* [$inst getName]]} continue
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal]} { lappend leaves [list $inst [$iterm getNet]] }
  }
}
set macro_clock_master [[ord::get_db] findMaster $macro_clock_buffer]
set dbu [$block getDbUnitsPerMicron]
dict for {name pins} $macro_clock_pins {
  set clock_net [lindex $pins 0 1]
  set xs {}
  set ys {}
  foreach pin $pins {
    set box [[lindex $pin 0] getBBox]
    lappend xs [expr {([$box xMin] + [$box xMax]) / 2}]
    lappend ys [expr {([$box yMin] + [$box yMax]) / 2}]
  }
  set x [expr {([tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$xs]) / 2}]
  set y [expr {([tcl::mathfunc::min {*}$ys] + [tcl::mathfunc::max {*}$ys]) / 2}]

  set feed ""
  set feed_distance ""
  foreach leaf $leaves {
    lassign $leaf leaf_inst leaf_net
    if {![string match "*_[$clock_net getName]_*" "[$leaf_inst getName]_"]} continue
    set loads 0
    foreach iterm [$leaf_net getITerms] {
      if {[$iterm isInputSignal]} { incr loads }
    }
    if {$loads >= $cts_cluster_size} continue
    lassign [$leaf_inst getLocation] leaf_x leaf_y
    set distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
    if {$feed eq "" || $distance < $feed_distance} {
      set feed $leaf_net
      set feed_distance $distance
    }
  }
  if {$feed eq ""} { error "$name: no leaf buffer of [$clock_net getName] with a spare load" }

  set buffer [odb::dbInst_create $block $macro_clock_master clkbuf_macro_$name]
  set net [odb::dbNet_create $block clknet_macro_$name]
  $net setSigType CLOCK
  foreach iterm [$buffer getITerms] {
    if {[$iterm isInputSignal]} {
      $iterm connect $feed
    } elseif {[$iterm isOutputSignal]} {
      $iterm connect $net
    }
  }
  foreach pin $pins { [lindex $pin 0] connect $net }
  # the buffer goes in the register strip in front of the clock pins
  set outline [[dict get [find_macros] $name] getBBox]
  if {$y > ([$outline yMin] + [$outline yMax]) / 2} {
    set buffer_y [expr {[$outline yMax] + round(($macro_halo + 2) * $dbu)}]
  } else {
    set buffer_y [expr {[$outline yMin] - round(($macro_halo + 6) * $dbu)}]
  }
  $buffer setLocation $x $buffer_y
  $buffer setPlacementStatus PLACED
  puts [format "%s clock from %s, %.1f um away" $name [$feed getName] [expr {double($feed_distance) / $dbu}]]
}

# where obstacles bent the tree, a branch reaches leaves in groups far apart,
# and some sinks hang on branches. both were the tails of the skew.
set clock_group_link 200
puts "[split_far_groups $clock_group_link $cts_cluster_size] branch buffers copied to far groups"
puts "[buffer_branch_sinks $macro_clock_buffer] leaf buffers added for sinks on branches"
global_connect
set_propagated_clock [all_clocks]
