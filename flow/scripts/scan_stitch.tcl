set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set band [expr {round($scan_band_height * $dbu)}]
set core_bottom [[$block getCoreArea] yMin]

proc net_of {iterm} {
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set block [[$iterm getInst] getBlock]
    set name "scan_[[$iterm getInst] getId]_[[$iterm getMTerm] getName]"
    set net [odb::dbNet_create $block $name]
    $iterm connect $net
  }
  return $net
}

# a register whose output feeds only the D pin of one register may be a synchronizer's first stage
proc may_end_chain {inst} {
  set loads {}
  foreach iterm [[net_of [$inst findITerm Q]] getITerms] {
    if {[$iterm isInputSignal]} { lappend loads $iterm }
  }
  if {[llength $loads] != 1} { return 1 }
  set load [lindex $loads 0]
  return [expr {!([[[$load getInst] getMaster] isSequential] && [[$load getMTerm] getName] eq "D")}]
}

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { return $iterm }
  }
  return NULL
}

# registers by clock, in a serpentine over the core
set chained 0
set chain_index 0
foreach {clock count} [list clk_core [expr {$scan_chains - $scan_chains_out}] $scan_out_clock $scan_chains_out] {
  set registers {}
  foreach cell [all_registers -rise_clock $clock -cells] {
    set inst [sta::sta_to_db_inst $cell]
    if {[$inst findITerm SCD] eq "NULL"} continue
    set location [$inst getLocation]
    set stripe [expr {([lindex $location 1] - $core_bottom) / $band}]
    set x [expr {$stripe % 2 ? -[lindex $location 0] : [lindex $location 0]}]
    lappend registers [list $stripe $x $inst]
  }
  set registers [lmap entry [lsort -integer -index 0 [lsort -integer -index 1 $registers]] {lindex $entry 2}]
  set total [llength $registers]
  if {$total < $count} { error "$clock has $total scan registers for $count chains" }

  for {set part 0} {$part < $count} {incr part} {
    set first [expr {$part * $total / $count}]
    set last [expr {($part + 1) * $total / $count - 1}]
    set chain [lrange $registers $first $last]

    # move a register that may end the chain to its end
    for {set position [expr {[llength $chain] - 1}]} {$position >= 0} {incr position -1} {
      if {[may_end_chain [lindex $chain $position]]} break
    }
    if {$position < 0} { error "chain $chain_index has no register that may end it" }
    set chain [concat [lreplace $chain $position $position] [list [lindex $chain $position]]]

    set scan_in [[$block findBTerm "scan_in\[$chain_index\]"] getNet]
    set scan_out [[$block findBTerm "scan_out\[$chain_index\]"] getNet]
    if {[llength [$scan_in getITerms]]} { error "scan_in\[$chain_index\] already has loads" }

    set previous $scan_in
    foreach inst $chain {
      [$inst findITerm SCD] connect $previous
      set previous [net_of [$inst findITerm Q]]
    }

    # the port's own driver, a buffer or a tie, now takes the last register
    set driver [driver_of $scan_out]
    if {$driver eq "NULL"} { error "scan_out\[$chain_index\] has no driver" }
    set driver_inst [$driver getInst]
    set driver_master [[$driver_inst getMaster] getName]
    if {$driver_master in [list [lindex $tie_low 0] [lindex $tie_high 0]]} {
      odb::dbInst_destroy $driver_inst
      set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $port_buffer] "scan_out_buffer_$chain_index"]
      $buffer setLocation {*}[[lindex $chain end] getLocation]
      $buffer setPlacementStatus PLACED
      [$buffer findITerm A] connect $previous
      [$buffer findITerm X] connect $scan_out
    } elseif {[$driver_inst findITerm A] ne "NULL"} {
      set input [$driver_inst findITerm A]
      set tie_net [$input getNet]
      $input connect $previous
      if {$tie_net ne "NULL" && [llength [$tie_net getITerms]] == 1} {
        set tie [[lindex [$tie_net getITerms] 0] getInst]
        if {[[$tie getMaster] getName] ni [list [lindex $tie_low 0] [lindex $tie_high 0]]} {
          error "scan_out\[$chain_index\] was driven from [$tie getName], not a tie"
        }
        odb::dbInst_destroy $tie
        odb::dbNet_destroy $tie_net
      }
    } else {
      error "scan_out\[$chain_index\] is driven by [$driver_inst getName] of $driver_master"
    }
    puts [format "chain %d on %s: %d registers from %s to %s" $chain_index $clock [llength $chain] \
      [[lindex $chain 0] getName] [[lindex $chain end] getName]]
    incr chained [llength $chain]
    incr chain_index
  }
}

# every scan register shifts on scan_en, chained or not
set scan_enable [[$block findBTerm scan_en] getNet]
set unchained 0
foreach inst [$block getInsts] {
  set data [$inst findITerm SCD]
  if {$data eq "NULL"} continue
  [$inst findITerm SCE] connect $scan_enable
  if {[$data getNet] eq "NULL"} {
    puts "not in a chain: [$inst getName]"
    incr unchained
  }
}
if {$unchained} { error "$unchained scan registers are in no chain" }
puts "$chained registers in $chain_index chains"
