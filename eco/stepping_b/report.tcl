# the functional eco of stepping a reports in the same form, with its own setup
if {[info exists ::env(REPORT_SETUP)]} {source $::env(REPORT_SETUP)} else {source eco/stepping_b/setup.tcl}
set_thread_count $::env(THREADS)

# figures of one database in one mode, with stepping b's constraints and the database's extraction
set label $::env(REPORT_LABEL)
set mode $::env(REPORT_MODE)
open_stage $::env(REPORT_ODB)

# the scaled copies are written here, beside none of stepping a's files
set spef $report_dir/${label}_$mode.spef
file copy -force $::env(REPORT_SPEF) $spef
set spefs [write_corner_spefs $spef]

# the extraction goes in ahead of the constraints and again after their loads, as sign-off reads them
read_corner_spefs $spefs
set ::clock_tree_built 1
read_constraints $mode_sdc($mode)
source $platform_dir/setRC.tcl
read_corner_spefs $spefs
puts "$label, mode $mode: $::env(REPORT_ODB) with $::env(REPORT_SPEF) scaled to each corner"

# worst slack and failing endpoints of a check at a corner
# a search frees the paths of the one before, so each slack is read at once
proc path_figures {delay corner} {
  set worst [find_timing_paths -path_delay $delay -scenes $corner -sort_by_slack -group_path_count 1]
  if {![llength $worst]} { error "no $delay path at $corner" }
  set slack [get_property [lindex $worst 0] slack]
  set ends [find_timing_paths -path_delay $delay -scenes $corner -group_path_count 1000000 -endpoint_path_count 1 -slack_max -1e-6]
  return [list $slack [llength $ends]]
}

# pins over their slew or capacitance limit at a corner, read from the violator report
proc limit_violators {kind corner} {
  tee -quiet -variable text [list report_check_types -$kind -violators -scenes $corner -max_count 10000000 -no_line_splits -digits 4]
  set pins 0
  foreach line [split $text \n] {
    if {[regexp {^\S+\s+-?[0-9.]+\s+-?[0-9.]+\s+-?[0-9.]+\s*\(VIOLATED\)\s*$} $line]} {
      incr pins
    } elseif {[regexp {[0-9]|MET|VIOLATED} $line] && ![regexp {^max (slew|capacitance)|^Pin\s} $line]} {
      error "cannot read report_check_types -$kind: $line"
    }
  }
  return $pins
}

set out [open $report_dir/figures_${label}_$mode.txt w]
foreach corner $corners {
  lassign [path_figures max $corner] setup setup_failing
  lassign [path_figures min $corner] hold hold_failing
  foreach {figure value} [list setup_slack_ns [format %.3f $setup] setup_failing $setup_failing \
      hold_slack_ns [format %.3f $hold] hold_failing $hold_failing \
      slew_pins [limit_violators max_slew $corner] capacitance_pins [limit_violators max_capacitance $corner]] {
    puts $out [list $label $mode $corner $figure $value]
  }
}
close $out
puts [exec cat $report_dir/figures_${label}_$mode.txt]

set paths $report_dir/paths_${label}_$mode.txt
tee -quiet -file $paths {report_checks -path_delay max -scenes slow -group_path_count 3 -fields {slew cap fanout} -digits 3}
tee -quiet -append -file $paths {report_checks -path_delay min -scenes fast -group_path_count 3 -fields {slew cap fanout} -digits 3}
tee -quiet -append -file $paths {report_check_types -max_slew -max_capacitance -scenes slow -max_count 20 -violators -digits 3}
