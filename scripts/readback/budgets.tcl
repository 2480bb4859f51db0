# group, clock, chip register, budget outside the block in ns, block ports or buses
set core_period 7.1428
set out_period 8.0
set budgets [list \
  [list "input stream" clk_core launch 2.9 {in_valid in_data in_first in_lost}] \
  [list "input stream" clk_core capture 2.9 {in_ready}] \
  [list "output stream" clk_out launch 4.0 {out_ready}] \
  [list "output stream" clk_out capture 4.0 {out_valid out_data out_first out_last}] \
  [list "test access" clk_core launch [expr {0.5 * $core_period}] {bist_en bist_sel bist_addr bist_wdata bist_we bist_re}] \
  [list "test access" clk_core capture [expr {0.5 * $core_period}] {bist_ready bist_rdata}] \
  [list "scan" clk_core launch [expr {0.5 * $core_period}] {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}] \
  [list "scan" clk_core capture [expr {0.5 * $core_period}] {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}] \
  [list "scan" clk_out launch [expr {0.5 * $out_period}] {scan_in[7]}] \
  [list "scan" clk_out capture [expr {0.5 * $out_period}] {scan_out[7]}] \
  [list "resets" clk_core launch 0.0 {rst_core_n}] \
  [list "resets" clk_out launch 0.0 {rst_out_n}] \
]
