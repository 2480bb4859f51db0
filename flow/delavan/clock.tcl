# below the top tree every register has one level in front of its leaf buffer: its clock
# gate, or a pad buffer that stands in for one. a gate whose loads lie far apart is copied
# for each group of nearby loads, so that no gate drives long wires.
# a pad buffer is a delay cell, which matches a gate's delay closer than a buffer
set cts_pad_buffer sg13g2_dlygate4sd1_1
# the macro pins take a delay cell after their gates, which keeps a macro
# from leading its registers, whose leaf buffers each drive eight clock pins
set macro_clock_buffer sg13g2_dlygate4sd1_1
# a gate or pad buffer serves at most 32 registers, four leaf buffers, within 160 um
# (width plus height), so that its delay varies little with its load
set cts_group_size 32
set cts_group_span 160.0
# the top tree's leaf buffers drive at most 6 gates or pad buffers
set cts_top_cluster_size 6
set cts_top_leaf_buffer sg13g2_buf_2
set block [ord::get_db_block]
set db [ord::get_db]
set leaf_master [$db findMaster $cts_leaf_buffer]
set pad_master [$db findMaster $cts_pad_buffer]
set branch_master [$db findMaster sg13g2_buf_4]
set dbu [$block getDbUnitsPerMicron]
set group_span [expr {round($cts_group_span * $dbu)}]
set gates {}
foreach inst [$block getInsts] {
  if {![string match *lgcp* [[$inst getMaster] getName]]} continue
  set net [[$inst findITerm GCLK] getNet]
  if {$net eq "NULL"} continue
  set to_macro 0
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && [[[$iterm getInst] getMaster] isBlock]} { set to_macro 1 }
  }
  if {!$to_macro} { lappend gates $inst }
}
set copies 0
set leaves 0
foreach inst $gates {
  foreach entry [clone_clock_gate $inst $cts_group_size $cts_group_span] {
    lassign $entry gate net
    if {$gate ne $inst} { incr copies }
    regsub -all {[^A-Za-z0-9]+} [$gate getName] {_} tag
    set pins [lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
    incr leaves [build_leaves $net $pins clkbuf_gate$tag $leaf_master $branch_master $cts_cluster_size 0]
  }
}
puts "[llength $gates] clock gates of registers, $copies copies, $leaves leaf buffers"
set pads 0
foreach clock {clk_core clk_out} {
  set net [[$block findBTerm $clock] getNet]
  set pins {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set master [[$iterm getInst] getMaster]
    if {[string match *lgcp* [$master getName]] || [$master isBlock]} continue
    lappend pins $iterm
  }
  set index 0
  foreach group [spatial_groups [load_items $pins] $cts_group_size $group_span] {
    lassign [centre $group] x y
    set pad_net [add_clock_buffer $pad_master clkbuf_pad_${clock}_$index $net $x $y]
    build_leaves $pad_net [lmap item $group {lindex $item 0}] clkbuf_free_${clock}_$index $leaf_master $branch_master $cts_cluster_size 0
    incr index
  }
  puts "$clock: [llength $pins] registers without a gate under $index pad buffers"
}

# the top tree of each clock reaches the gates and pad buffers, held to the Liberty fanout of 8,
# with no dummy loads. its trunk rises from the pin through the opening between fs5 and fs6.
clock_tree_synthesis -clk_nets {clk_core clk_out} -buf_list $cts_buffers -root_buf [lindex $cts_buffers 0] \
  -sink_clustering_enable -sink_clustering_size $cts_top_cluster_size \
  -sink_clustering_max_diameter $cts_cluster_diameter -sink_clustering_buffer $cts_top_leaf_buffer \
  -distance_between_buffers $cts_buffer_distance -balance_levels -dont_use_dummy_load -apply_ndr none

# each macro clock pin is driven by its bank wrapper's gate through one
# buffer, as deep as the capture register behind its own gate and leaf buffer
set macro_buffers 0
dict for {name macro} [find_macros] {
  foreach pin {A_CLK B_CLK} {
    set iterm [$macro findITerm $pin]
    set net [$iterm getNet]
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || ![string match *lgcp* [[[$driver getInst] getMaster] getName]]} continue
    lassign [in_front_of_pins $macro $iterm] x y
    insert_buffer -buffer_cell $macro_clock_buffer -net [get_nets [$net getName]] \
      -load_pins [get_pins [$macro getName]/$pin] -location [list $x $y] \
      -buffer_name clkbuf_macro_${name}_$pin -net_name clknet_macro_${name}_$pin
    incr macro_buffers
  }
}
puts "$macro_buffers macro clock pins buffered after their gates"

# where obstacles bent the tree, a branch reaches leaves in groups far apart,
# and some sinks hang on branches. both were the tails of the skew.
set clock_group_link 200
puts "[split_far_groups $clock_group_link $cts_cluster_size] branch buffers copied to far groups"
puts "[buffer_branch_sinks $cts_leaf_buffer] leaf buffers added for sinks on branches"
global_connect
set_propagated_clock [all_clocks]
