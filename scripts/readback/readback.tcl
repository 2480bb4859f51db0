source flow/delavan/setup.tcl
source scripts/readback/budgets.tcl
set mode $::env(READBACK_MODE)
set corner $::env(CORNER)
set views $::env(VIEWS)
set block_liberty $views/delavan_$corner.lib
if {[info exists ::env(BLOCK_LIBERTY)]} {
  set block_liberty $::env(BLOCK_LIBERTY)
}
set hold_uncertainty [dict get {a 0.04 b 0.06} $::env(STEPPING)]

proc chip_register {kind bit} {
  regsub -all {\W} $bit _ net
  return ${kind}_[string trimright $net _]
}

proc group_bits {ports} {
  global block_bits
  set found {}
  foreach bit $block_bits {
    if {$bit in $ports || [regsub {\[\d+\]$} $bit {}] in $ports} {
      lappend found $bit
    }
  }
  if {![llength $found]} {
    error "no block port matches $ports"
  }
  return $found
}

# the budgets count from the block's mean clock arrival, which the chip knows only as the
# insertion range of the Liberty view, so both runs take the middle of that range
proc insertion_middle {liberty clock} {
  set file [open $liberty]
  set text [read $file]
  close $file
  set start [string first "pin(\"$clock\")" $text]
  set range {}
  foreach side {min max} {
    set pattern "timing_type : ${side}_clock_tree_path;"
    set at [string first $pattern $text $start]
    if {$start < 0 || $at < 0 || ![regexp -start $at {cell_rise\(scalar\) \{\s*values\("([-0-9.]+)"\)} $text -> value]} {
      error "$liberty: no ${side}_clock_tree_path on $clock"
    }
    lappend range $value
  }
  return [expr {([lindex $range 0] + [lindex $range 1]) / 2.0}]
}

set mean_arrival {}
foreach clock {clk_core clk_out} {
  dict set mean_arrival $clock [insertion_middle $views/delavan_$corner.lib $clock]
}

foreach lib $corner_libs($corner) {
  read_liberty $lib
}
if {$mode eq "blackbox"} {
  read_liberty $block_liberty
} else {
  read_verilog $views/delavan.v
}
read_verilog $::env(TOP)
link_design delavan_chip
if {$mode eq "flat"} {
  read_spef $::env(CHIP_SPEF)
}

set block_bits {}
foreach pin [get_pins block/*] {
  set name [get_property $pin lib_pin_name]
  if {$name ni {clk_core clk_out scan_en scan_mode VDD VSS}} {
    lappend block_bits $name
  }
}
source scripts/readback/chip.sdc

set out [open $::env(RESULT) w]
puts $out "session $mode corner $corner stepping $::env(STEPPING)"
if {$mode eq "blackbox"} {
  puts $out "block $block_liberty"
} else {
  puts $out "block $views/delavan.v $::env(CHIP_SPEF)"
  report_parasitic_annotation -report_unannotated > $::env(RESULT).annotation
}
puts $out "insertion middle clk_core [dict get $mean_arrival clk_core] clk_out [dict get $mean_arrival clk_out]"
foreach budget $budgets {
  lassign $budget group clock kind delay ports
  foreach bit [group_bits $ports] {
    set register [chip_register $kind $bit]
    set line [list port $bit group $group clock $clock budget $delay]
    foreach {check side} {setup max hold min} {
      if {$kind eq "launch"} {
        set ends [find_timing_paths -from [get_pins $register/CLK] -path_delay $side]
      } else {
        set ends [find_timing_paths -to [get_pins $register/D] -path_delay $side]
      }
      if {[llength $ends]} {
        set end [lindex $ends 0]
        set block_pin [get_full_name [expr {$kind eq "launch" ? [get_property $end endpoint] : [get_property $end startpoint]}]]
        lappend line $check [format %.4f [get_property $end slack]] $block_pin
      } else {
        lappend line $check none -
      }
    }
    puts $out [join $line \t]
  }
}
puts $out "end"
close $out
