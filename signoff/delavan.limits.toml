kind = "block"
kit = "ihp-sg13g2"
# planned size; the size check allows 1.5 times it, 66,000 cells, twice the estimate of about 33,000
cells = 44000

[limits]
ir_drop_pct = 3

[routing]
top_layer = "Metal5"
top_supply_layer = "TopMetal1"

[timing]
max_slew_ns = 1.2
max_delay_ns = 7.0

# clocks by mode
[[timing.clock]]
name = ["clk_core"]
modes = ["func"]
period_ns = 7.1428
uncertainty_ns = [0.04, 0.2]

[[timing.clock]]
name = ["clk_out"]
modes = ["func"]
period_ns = 8.0
uncertainty_ns = [0.04, 0.2]

[[timing.clock]]
name = ["*"]
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.04, 0.2]

# input stream, adjacent demodulator
[[timing.port]]
name = ["in_*"]
modes = ["func"]
input_ns = [0.0, 2.9]
output_ns = [0.0, 2.9]

# output stream, packet processor across the die
[[timing.port]]
name = ["out_*"]
modes = ["func"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]

# memory test access and scan in functional mode
[[timing.port]]
name = ["bist_*", "scan_*"]
modes = ["func"]
input_pct = [0, 50]
output_pct = [0, 50]

# every port in scan shift
[[timing.port]]
name = ["*"]
modes = ["shift"]
input_pct = [0, 40]
output_pct = [0, 40]

# drive and load of every port
[[timing.port]]
name = ["*"]
driver = "sg13g2_buf_4"
load_ff = 10

[[goal]]
figure = "bench_frame_cycles"
max = 640

# outline at RTL freeze: the 3:2 die that 52% utilization gives, 1,967.04 um by 1,311.66 um
[[goal]]
figure = "die_area_um2"
max = 2581000
