set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set site_object [[lindex [$block getRows] 0] getSite]
set site_width [expr {[$site_object getWidth] / double($dbu)}]
set row_height [expr {[$site_object getHeight] / double($dbu)}]
set core_left [expr {[[$block getCoreArea] xMin] / double($dbu)}]
set core_bottom [expr {[[$block getCoreArea] yMin] / double($dbu)}]
set macros [find_macros]

# scan flops go in before the grid, since scan_replace fails once it is built
set_dft_config -max_chains $scan_chains -clock_mixing no_mix
scan_replace

# macro pins a register reaches directly or through the mux in front of its D pin
proc macro_pins {inst} {
  set nets {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [[$iterm getMTerm] getName] eq "CLK"} continue
    lappend nets $net
    if {![$iterm isInputSignal]} continue
    foreach driver [$net getITerms] {
      set cell [$driver getInst]
      if {![$driver isOutputSignal] || [[$cell getMaster] isSequential] || [[$cell getMaster] isBlock]} continue
      foreach input [$cell getITerms] {
        if {[$input isInputSignal] && [$input getNet] ne "NULL"} { lappend nets [$input getNet] }
      }
    }
  }
  set pins {}
  foreach net [lsort -unique $nets] {
    # ties and broadcast nets say nothing about position
    if {[llength [$net getITerms]] > 16} continue
    foreach other [$net getITerms] {
      if {[[$other getInst] getMaster] ne "NULL" && [[[$other getInst] getMaster] isBlock]} { lappend pins $other }
    }
  }
  return $pins
}

# strips in front of the pin edges, kept for the wrappers' registers
set site_step [$site_object getWidth]
set padding [expr {$place_padding * $site_step}]
dict for {name macro} $macros {
  set low 0
  set high 0
  foreach iterm [$macro getITerms] {
    if {[[$iterm getMTerm] getSigType] ne "SIGNAL"} continue
    set pin [$iterm getBBox]
    if {[$pin yMin] + [$pin yMax] < [[$macro getBBox] yMin] + [[$macro getBBox] yMax]} { incr low } else { incr high }
  }
  set edge [expr {$low > $high ? "south" : "north"}]
  set prefix [string range [$macro getName] 0 [string last . [$macro getName]]]

  # registers of the wrapper that serve this macro alone, with the x they want
  set wanted {}
  set shared 0
  set area 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[string first $prefix [$inst getName]] != 0 || [$master isBlock] || ![$master isSequential]} continue
    set sum 0
    set count 0
    set foreign 0
    foreach pin [macro_pins $inst] {
      if {[$pin getInst] ne $macro} {
        set foreign 1
        continue
      }
      set pin_box [$pin getBBox]
      incr sum [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
      incr count
    }
    if {$foreign} {
      incr shared
      continue
    }
    set centre [expr {$count ? $sum / $count : ([[$macro getBBox] xMin] + [[$macro getBBox] xMax]) / 2}]
    lappend wanted [list [expr {$centre - [$master getWidth] / 2 - $padding}] $inst]
    set area [expr {$area + [$master getWidth] * [$master getHeight] / double($dbu) / $dbu}]
  }

  set box [$macro getBBox]
  set left [expr {$core_left + ceil(([$box xMin] / double($dbu) - $core_left) / $site_width) * $site_width}]
  set right [expr {$core_left + floor(([$box xMax] / double($dbu) - $core_left) / $site_width) * $site_width}]
  set depth [expr {max($strip_min_depth, ceil($area / $strip_density / ($right - $left) / $row_height) * $row_height)}]
  if {$edge eq "south"} {
    set outer [expr {$core_bottom + floor(([$box yMin] / double($dbu) - $macro_halo - $core_bottom) / $row_height) * $row_height}]
    set strip [list $left [expr {$outer - $depth}] $right $outer]
  } else {
    set outer [expr {$core_bottom + ceil(([$box yMax] / double($dbu) + $macro_halo - $core_bottom) / $row_height) * $row_height}]
    set strip [list $left $outer $right [expr {$outer + $depth}]]
  }
  create_blockage -soft -region $strip
  lassign [lmap value $strip {expr {round($value * $dbu)}}] strip_left strip_bottom strip_right strip_top

  # rows of the strip, nearest the macro first, each with its free gaps
  set rows {}
  foreach row [$block getRows] {
    set row_box [$row getBBox]
    if {[$row_box yMin] < $strip_bottom || [$row_box yMax] > $strip_top} continue
    if {[$row_box xMax] <= $strip_left || [$row_box xMin] >= $strip_right} continue
    set start [expr {max([$row_box xMin], $strip_left)}]
    set start [expr {[$row_box xMin] + (($start - [$row_box xMin] + $site_step - 1) / $site_step) * $site_step}]
    set distance [expr {$edge eq "south" ? $strip_top - [$row_box yMax] : [$row_box yMin] - $strip_bottom}]
    lappend rows [list $distance $row [list [list $start [expr {min([$row_box xMax], $strip_right)}]]]]
  }
  set rows [lsort -integer -index 0 $rows]

  # each register in the free gap nearest to the pins it serves
  foreach entry [lsort -integer -index 0 $wanted] {
    lassign $entry target inst
    set width [expr {[[$inst getMaster] getWidth] + 2 * $padding}]
    set best {}
    for {set index 0} {$index < [llength $rows]} {incr index} {
      lassign [lindex $rows $index] distance row gaps
      set origin [lindex [$row getOrigin] 0]
      for {set gap 0} {$gap < [llength $gaps]} {incr gap} {
        lassign [lindex $gaps $gap] start end
        if {$end - $start < $width} continue
        set x [expr {min(max($target, $start), $end - $width)}]
        set x [expr {$origin + (($x - $origin) / $site_step) * $site_step}]
        if {$x < $start} { incr x $site_step }
        if {$x + $width > $end} continue
        set cost [expr {abs($x - $target) + $distance}]
        if {$best eq "" || $cost < [lindex $best 0]} { set best [list $cost $index $gap $x] }
      }
    }
    if {$best eq ""} { error "strip of [$macro getName] is full" }
    lassign $best cost index gap x
    lassign [lindex $rows $index] distance row gaps
    lassign [lindex $gaps $gap] start end
    set gaps [lreplace $gaps $gap $gap [list $start $x] [list [expr {$x + $width}] $end]]
    lset rows $index 2 $gaps
    $inst setOrient [$row getOrient]
    $inst setLocation [expr {$x + $padding}] [[$row getBBox] yMin]
    $inst setPlacementStatus FIRM
  }
  puts [format "strip of %s: %d registers, %d shared ones left free, %.0f um2, %.2f %.2f %.2f %.2f" \
    [$macro getName] [llength $wanted] $shared $area {*}$strip]
}

# ties next to their loads
foreach {cell port} [concat $tie_high $tie_low] {
  set library [get_name [get_property [lindex [get_lib_cells $cell] 0] library]]
  repair_tie_fanout -separation 5 $library/$cell/$port
}
