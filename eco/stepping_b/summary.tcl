if {[info exists ::env(REPORT_SETUP)]} {source $::env(REPORT_SETUP)} else {source eco/stepping_b/setup.tcl}

# before and after, from the figure files of both databases in both modes
set figures [dict create]
foreach label {before after} {
  foreach mode {func shift} {
    set in [open $report_dir/figures_${label}_$mode.txt]
    foreach line [split [string trim [read $in]] \n] {
      if {[llength $line] != 5 || [lindex $line 0] ne $label || [lindex $line 1] ne $mode} { error "cannot read figure line: $line" }
      lassign $line label mode corner figure value
      dict set figures $mode $corner $figure $label $value
    }
    close $in
  }
}
set in [open $report_dir/eco_changes.txt]
set changes [split [string trim [read $in]] \n]
close $in

set out [open $report_dir/eco_summary.txt w]
puts $out $summary_title
puts $out [format "%-6s %-5s %-17s %10s %10s" mode corner figure before after]
dict for {mode by_corner} $figures {
  dict for {corner by_figure} $by_corner {
    dict for {figure values} $by_figure {
      if {![dict exists $values before] || ![dict exists $values after]} { error "$mode $corner $figure lacks a figure before or after" }
      puts $out [format "%-6s %-5s %-17s %10s %10s" $mode $corner $figure [dict get $values before] [dict get $values after]]
    }
  }
}
if {[llength $changes]} {
  puts $out [lindex $changes end]
} else {
  puts $out "no cell touched: every round was clean"
}
close $out
puts [exec cat $report_dir/eco_summary.txt]
