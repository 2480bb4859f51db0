foreach lib $::env(LIBS) {
  read_liberty $lib
}
read_db $::env(ODB)
read_spef $::env(SPEF)

# the port budgets of the mode SDC read the clock arrival of the built tree
set ::clock_tree_built 1
source $::env(SDC)
foreach clock [all_clocks] {
  set_propagated_clock $clock
}

# without these the reset arcs of the flip-flops are written with zero delay
set sta_preset_clear_arcs_enabled 1
sta::set_recovery_removal_checks_enabled 1

report_parasitic_annotation
write_sdf -divider / -digits 4 $::env(SDF)

# the bench's clock leads, from the same delays and without the mode's derate, as the views give them
if {[info exists ::env(LATENCY)]} {
  unset_timing_derate
  report_clock_latency -include_internal_latency -digits 3 > $::env(LATENCY)
}
