proc read_libraries {} {
  global corners corner_libs
  define_corners {*}$corners
  foreach corner $corners {
    foreach lib $corner_libs($corner) {
      read_liberty -corner $corner $lib
    }
  }
}

proc read_physical {} {
  global tech_lef cell_lef macro_lefs
  read_lef $tech_lef
  read_lef $cell_lef
  foreach lef $macro_lefs {
    read_lef $lef
  }
}

proc open_stage {odb} {
  global dont_use_cells
  read_libraries
  read_db $odb
  set_dont_use $dont_use_cells
}

# a constraint that matches nothing only warns in sta, so stop on any warning
proc read_constraints {sdc} {
  tee -variable log [list read_sdc $sdc]
  set warnings [regexp -all -inline -line {^.*(?:Warning|Error|\[WARNING|\[ERROR).*$} $log]
  if {[llength $warnings]} {
    puts [join $warnings \n]
    error "$sdc: [llength $warnings] warnings"
  }
}

# fs0 to fs7 and ef0, ef1 by master and the bank part of the instance name
proc find_macros {} {
  global bank_master flag_master
  set macros {}
  foreach inst [[ord::get_db_block] getInsts] {
    set master [[$inst getMaster] getName]
    if {$master eq $bank_master && [regexp {(?:^|[./])(fs\d+)(?:[./]|$)} [$inst getName] -> name]} {
      dict set macros $name $inst
    } elseif {$master eq $flag_master && [regexp {(?:^|[./])(ef\d+)(?:[./]|$)} [$inst getName] -> name]} {
      dict set macros $name $inst
    } elseif {[[$inst getMaster] isBlock]} {
      error "macro [$inst getName] of $master has no bank name"
    }
  }
  if {[lsort [dict keys $macros]] ne {ef0 ef1 fs0 fs1 fs2 fs3 fs4 fs5 fs6 fs7}} {
    error "expected fs0 to fs7 and ef0, ef1, found [lsort [dict keys $macros]]"
  }
  return $macros
}

proc write_stage {name} {
  global build_dir
  write_db $build_dir/$name.odb
}


# one copy of an extracted SPEF a corner, its capacitance unit scaled to the corner
proc write_corner_spefs {spef} {
  global corners corner_cap_scale
  set files {}
  foreach corner $corners {
    set file [file rootname $spef]_$corner.spef
    set in [open $spef r]
    set out [open $file w]
    while {[gets $in line] >= 0} {
      if {[regexp {^\*C_UNIT\s+(\S+)\s+(\S+)} $line -> value unit]} {
        set line "*C_UNIT [expr {$value * $corner_cap_scale($corner)}] $unit"
      }
      puts $out $line
    }
    close $in
    close $out
    dict set files $corner $file
  }
  return $files
}

proc read_corner_spefs {files} {
  dict for {corner file} $files {
    read_spef -corner $corner $file
  }
}
