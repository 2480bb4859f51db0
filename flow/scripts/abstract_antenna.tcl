proc write_port_antenna {lef_in lef_out} {
  global cell_lef macro_lefs

  # odb's tcl binding cannot return an mterm's antenna areas, so they are read from the lefs that the
  # database was built from, the largest over layers of each pin as the antenna checker takes it
  set cell_area [dict create]
  foreach lef [list $cell_lef {*}$macro_lefs] {
    set in [open $lef r]
    while {[gets $in line] >= 0} {
      regexp {^MACRO\s+(\S+)} $line -> master
      if {[regexp {^\s+PIN\s+(\S+)} $line -> cell_pin]} {
        dict set cell_area $master $cell_pin {gate 0.0 diff 0.0}
      } elseif {[regexp {^\s+ANTENNA(GATE|DIFF)AREA\s+(\S+)} $line -> kind value]} {
        set kind [string tolower $kind]
        dict set cell_area $master $cell_pin $kind [expr {max($value, [dict get $cell_area $master $cell_pin $kind])}]
      }
    }
    close $in
  }

  # port pins
  set block [ord::get_db_block]
  set in [open $lef_in r]
  set text ""
  set pin ""
  while {[gets $in line] >= 0} {
    append text $line \n
    if {[regexp {^\s+PIN\s+(\S+)\s*$} $line -> name]} {
      if {$pin ne ""} {
        error "$lef_in: PIN $pin has no END"
      }
      set pin $name
      set use ""
    } elseif {$pin ne "" && [regexp {^\s+END\s+(\S+)\s*$} $line -> name]} {
      if {$name ne $pin || $use eq ""} {
        error "$lef_in: cannot parse PIN $pin"
      }
      set pin ""
    } elseif {$pin ne "" && $use eq "" && [regexp {^\s+USE\s+(\w+)\s*;} $line -> use] && $use ni {POWER GROUND}} {
      set bterm [$block findBTerm $pin]
      if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
        error "$lef_in: PIN $pin has no net in the database"
      }
      set gate 0.0
      set diff 0.0
      foreach iterm [[$bterm getNet] getITerms] {
        set key [list [[[$iterm getInst] getMaster] getName] [[$iterm getMTerm] getName]]
        if {![dict exists $cell_area {*}$key]} {
          error "$lef_in: PIN $pin reaches [join $key /], which has no antenna figures"
        }
        set gate [expr {$gate + [dict get $cell_area {*}$key gate]}]
        set diff [expr {$diff + [dict get $cell_area {*}$key diff]}]
      }
      if {$gate == 0 && $diff == 0} {
        error "$lef_in: net [[$bterm getNet] getName] of PIN $pin has neither gate nor diffusion area"
      }
      if {$diff > 0} {
        append text [format "    ANTENNADIFFAREA %.4f ;\n" $diff]
      }
      if {$gate > 0} {
        append text "    ANTENNAMODEL OXIDE1 ;\n" [format "      ANTENNAGATEAREA %.4f ;\n" $gate]
      }
    }
  }
  close $in
  if {$pin ne ""} {
    error "$lef_in: PIN $pin has no END"
  }

  set out [open $lef_out w]
  puts -nonewline $out $text
  close $out
}
