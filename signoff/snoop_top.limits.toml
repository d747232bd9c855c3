# snoop_top: the specification's limits for the top level
kind = "block"
kit = "asap7"
cells = 36000

[limits]
ir_drop_pct = 1.75

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[power.macro_mw]
fakeregfile_64x64 = 2.5
fakeregfile_128x64 = 2.5

# Link clock, 25.78125 Gb/s / 32
[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 1.2412
uncertainty_ns = [0.008, 0.037]

# AHB fabric clock, asynchronous to clk
[[timing.clock]]
name = "hclk"
modes = ["func"]
period_ns = 2.0
uncertainty_ns = [0.008, 0.037]

# Scan shift
[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.037]

# Command in, from the adjacent transaction layer
[[timing.port]]
name = "cmd_*"
modes = ["func"]
input_ns = [0.0, 0.56]
output_ns = [0.0, 0.56]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

# Acknowledgment out, to the adjacent transaction layer
[[timing.port]]
name = "ack_*"
modes = ["func"]
input_ns = [0.0, 0.56]
output_ns = [0.0, 0.56]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

# Update port from the cache controller
[[timing.port]]
name = "upd_*"
modes = ["func"]
input_ns = [0.0, 0.62]
output_ns = [0.0, 0.62]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 8.0

# AHB-Lite, timed against hclk
[[timing.port]]
name = "ahb_*"
modes = ["func"]
input_ns = [0.0, 1.0]
output_ns = [0.0, 1.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 8.0

# Throughput and latency, from the testbench's FIGURE lines
[[goal]]
figure = "bench_spread_cycles_per_kcmd"
max = 1000

[[goal]]
figure = "bench_shared_cycles_per_kcmd"
max = 2000

[[goal]]
figure = "bench_ack_latency_cycles"
max = 18

# Strip outline, frozen with the RTL: top region, four slices at 52 %
# utilization and five channels (414.720 x 96.120 um)
[[goal]]
figure = "die_area_um2"
max = 39900
