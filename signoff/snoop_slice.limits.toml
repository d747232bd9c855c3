# snoop_slice: the specification's limits for one slice partition
kind = "block"
kit = "asap7"
cells = 42000

[limits]
ir_drop_pct = 0.75

[routing]
top_layer = "M6"
top_supply_layer = "M6"

[power.macro_mw]
fakeram7_128x64 = 2.0

# Link clock, 25.78125 Gb/s / 32
[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 1.2412
uncertainty_ns = [0.008, 0.037]

# Scan shift
[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.037]

# Outline taller than wide, 1.3:1
[[goal]]
figure = "slice_aspect_ratio"
value = "die_height_um / die_width_um"
min = 1.27
max = 1.33

# Outline at 52 % utilization, frozen with the RTL (74.304 x 96.120 um)
[[goal]]
figure = "die_area_um2"
min = 6990
max = 7150
