set core_period 7.1428
set out_period 8.0
create_clock -name clk_core -period $core_period [get_ports clk_core]
create_clock -name clk_out -period $out_period [get_ports clk_out]
set_clock_uncertainty -setup 0.2 [all_clocks]
set_clock_uncertainty -hold 0.04 [all_clocks]

set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# scan_mode is held low in functional operation
set_case_analysis 0 [get_ports scan_mode]
# scan_en is held low in functional operation
set_case_analysis 0 [get_ports scan_en]

set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.010 [all_outputs]
set_max_transition 1.2 [current_design]
set_max_fanout 8 [current_design]

source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk_core]
set out [at_mean_arrival clk_out]

# input stream
set stream_inputs [get_ports {in_valid in_data[*] in_first in_lost}]
set_input_delay {*}$core -max 2.9 $stream_inputs
set_input_delay {*}$core -min 0.0 $stream_inputs
set_output_delay {*}$core -max 2.9 [get_ports in_ready]
set_output_delay {*}$core -min 0.0 [get_ports in_ready]

# output stream
set_input_delay {*}$out -max 4.0 [get_ports out_ready]
set_input_delay {*}$out -min 0.0 [get_ports out_ready]
set stream_outputs [get_ports {out_valid out_data[*] out_first out_last}]
set_output_delay {*}$out -max 4.0 $stream_outputs
set_output_delay {*}$out -min 0.0 $stream_outputs

# memory test access and scan
set test_inputs [get_ports {bist_en bist_sel[*] bist_addr[*] bist_wdata[*] bist_we bist_re scan_en scan_mode scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set test_outputs [get_ports {bist_ready bist_rdata[*] scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]
set_input_delay {*}$core -max [expr {0.5 * $core_period}] $test_inputs
set_input_delay {*}$core -min 0.0 $test_inputs
set_output_delay {*}$core -max [expr {0.5 * $core_period}] $test_outputs
set_output_delay {*}$core -min 0.0 $test_outputs
set_input_delay {*}$out -max [expr {0.5 * $out_period}] [get_ports scan_in[7]]
set_input_delay {*}$out -min 0.0 [get_ports scan_in[7]]
set_output_delay {*}$out -max [expr {0.5 * $out_period}] [get_ports scan_out[7]]
set_output_delay {*}$out -min 0.0 [get_ports scan_out[7]]

# the clocks are asynchronous and every crossing is synchronized, so only its delay is bounded
set_max_delay 7.0 -ignore_clock_latency -from [get_clocks clk_core] -to [get_clocks clk_out]
# as above, output domain to core domain
set_max_delay 7.0 -ignore_clock_latency -from [get_clocks clk_out] -to [get_clocks clk_core]
# no hold relation between asynchronous clocks
set_false_path -hold -from [get_clocks clk_core] -to [get_clocks clk_out]
# as above, output domain to core domain
set_false_path -hold -from [get_clocks clk_out] -to [get_clocks clk_core]

# resets
set_input_delay {*}$core 0.0 [get_ports rst_core_n]
set_input_delay {*}$out 0.0 [get_ports rst_out_n]
# reset pins are asserted asynchronously and released through reset_sync in each domain
set_max_delay 7.0 -ignore_clock_latency -from [get_ports {rst_core_n rst_out_n}]
# no hold relation for the asynchronous reset pins
set_false_path -hold -from [get_ports {rst_core_n rst_out_n}]
