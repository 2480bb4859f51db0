source flow/delavan/setup.tcl
source flow/lib/kit.tcl
set_thread_count $::env(THREADS)

open_stage $::env(ODB)
read_constraints $::env(SDC)

tee -variable log {check_setup -verbose -unconstrained_endpoints -no_input_delay -no_output_delay \
  -multiple_clock -no_clock -loops -generated_clocks}
if {[string trim $log] ne ""} { error "$::env(SDC): check_setup is not clean" }
report_checks -unconstrained -path_delay max -group_path_count 5 -format end
puts "$::env(SDC) on $::env(ODB): constrained"
