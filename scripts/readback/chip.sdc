# chip clocks, uncertainty and derate as in the specification
create_clock -name clk_core -period $core_period [get_ports clk_core]
create_clock -name clk_out -period $out_period [get_ports clk_out]
set_propagated_clock [all_clocks]
set_clock_groups -asynchronous -group clk_core -group clk_out
set_clock_uncertainty -setup 0.2 [all_clocks]
set_clock_uncertainty -hold $hold_uncertainty [all_clocks]
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# function mode
set_case_analysis 0 [get_ports {scan_en scan_mode}]
set_case_analysis 1 [get_ports chip_rst_n]

# chip registers at the port budgets, counted from the block's mean clock arrival. A launch
# register leaves at the budget and a capture register closes it, for setup, and both sit at
# the mean arrival for hold.
foreach budget $budgets {
  lassign $budget group clock kind delay ports
  set mean [dict get $mean_arrival $clock]
  foreach bit [group_bits $ports] {
    set pin [get_pins [chip_register $kind $bit]/CLK]
    if {$kind eq "launch"} {
      set_clock_latency -max [expr {$mean + $delay}] $pin
      set_clock_latency -min $mean $pin
    } else {
      set_clock_latency -min [expr {$mean - $delay}] $pin
      set_clock_latency -max $mean $pin
    }
  }
}

# the resets are asserted asynchronously, and only their release is timed
set_false_path -hold -from [get_pins {launch_rst_core_n/CLK launch_rst_out_n/CLK}]
