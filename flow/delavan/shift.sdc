set shift_period 40.0
create_clock -name clk_core -period $shift_period [get_ports clk_core]
create_clock -name clk_out -period $shift_period [get_ports clk_out]
set_clock_uncertainty -setup 0.2 [all_clocks]
set_clock_uncertainty -hold 0.04 [all_clocks]

set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# scan_mode is held high for the whole scan test
set_case_analysis 1 [get_ports scan_mode]
# scan_en is held high while the chains shift
set_case_analysis 1 [get_ports scan_en]
# the resets are held released while the chains shift
set_case_analysis 1 [get_ports {rst_core_n rst_out_n}]

set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.010 [all_outputs]
set_max_transition 1.2 [current_design]
set_max_fanout 8 [current_design]

source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk_core]
set out [at_mean_arrival clk_out]
set port_delay [expr {0.4 * $shift_period}]

set core_inputs [get_ports {rst_core_n in_valid in_data[*] in_first in_lost bist_en bist_sel[*] bist_addr[*] bist_wdata[*] bist_we bist_re scan_en scan_mode scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set core_outputs [get_ports {in_ready bist_ready bist_rdata[*] scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]
set out_inputs [get_ports {rst_out_n out_ready scan_in[7]}]
set out_outputs [get_ports {out_valid out_data[*] out_first out_last scan_out[7]}]
set_input_delay {*}$core -max $port_delay $core_inputs
set_input_delay {*}$core -min 0.0 $core_inputs
set_output_delay {*}$core -max $port_delay $core_outputs
set_output_delay {*}$core -min 0.0 $core_outputs
set_input_delay {*}$out -max $port_delay $out_inputs
set_input_delay {*}$out -min 0.0 $out_inputs
set_output_delay {*}$out -max $port_delay $out_outputs
set_output_delay {*}$out -min 0.0 $out_outputs

# the clocks stay asynchronous in shift, and no chain crosses between them
set_max_delay 7.0 -ignore_clock_latency -from [get_clocks clk_core] -to [get_clocks clk_out]
# as above, output domain to core domain
set_max_delay 7.0 -ignore_clock_latency -from [get_clocks clk_out] -to [get_clocks clk_core]
# no hold relation between asynchronous clocks
set_false_path -hold -from [get_clocks clk_core] -to [get_clocks clk_out]
# as above, output domain to core domain
set_false_path -hold -from [get_clocks clk_out] -to [get_clocks clk_core]
