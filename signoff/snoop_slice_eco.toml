# =============================================================================
# snoop_slice_eco.toml : sign-off of the slice partition after engineering change 1
# =============================================================================

include = "signoff/snoop_slice.limits.toml"
design  = "eco/designs/snoop_slice.json"

# =============================================================================
# Files
# =============================================================================

[files]
synth = "build/eco/snoop_slice/synth/snoop_slice.v"
def   = "build/eco/snoop_slice/layout/final.def"
gds   = "build/eco/snoop_slice/layout/snoop_slice.gds"

# =============================================================================
# Macros
# =============================================================================

[[macro]]
name  = "fakeram7_128x64"
model = ["tb/macros/fakeram7_128x64.sv"]

# The top's macros, for the bench that the slice shares with the top
[[macro]]
name  = "fakeregfile_64x64"
model = ["tb/macros/fakeregfile_64x64.sv"]

[[macro]]
name  = "fakeregfile_128x64"
model = ["tb/macros/fakeregfile_128x64.sv"]

# =============================================================================
# Modes
# =============================================================================

[[mode]]
name = "func"
sdc  = ["constraints/snoop_slice.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/snoop_slice_shift.sdc"]

# =============================================================================
# Port budgets
# =============================================================================

# The slice's own budgets, derived in the budget document. The constraints
# give each lane its own figure, and these entries hold the least of them.
[[timing.port]]
name      = "*"
input_ns  = [0.02, 0.185]
output_ns = [-0.02, 0.143]
driver    = "BUFx2_ASAP7_75t_R"
load_ff   = 4.0

[[timing.port]]
name      = "east_rsp_in*"
input_ns  = [0.02, 0.195]

[[timing.port]]
name      = "east_cmd_out*"
output_ns = [-0.02, 0.153]

[[timing.port]]
name      = "scan_in*"
input_ns  = [0.02, 0.44]

[[timing.port]]
name      = "scan_out*"
output_ns = [-0.02, 0.57]

[[timing.port]]
name      = "scan_en"
input_ns  = [0.02, 0.75]

[[timing.port]]
name      = "test_mode"
input_ns  = [0.02, 0.75]

# =============================================================================
# Scan
# =============================================================================

[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "the layout flow swaps the flops for scan flops and stitches the chains"

[[allow]]
what   = "latch"
names  = ["scan_lockup_*"]
reason = "each chain segment of the slice ends in a lockup latch"

[[allow]]
what   = "constant_output"
names  = ["west_rsp_out[35]", "west_rsp_out[36]", "west_rsp_out[37]", "west_rsp_out[38]", "west_rsp_out[39]"]
reason = "bits 39:35 of the slice's own response lane are zero by the response format"

# =============================================================================
# Frozen layout
# =============================================================================

# The start is the DEF of the rebuilt release 1.1 level, because the sign-off
# command reads no database of the layout tool. Engineering change 1 is
# built from spare gates and ties, so
# every cell of release 1.1 keeps its master and its place, fill, taps and
# decap included, and only wires, vias and spare connections change.
[frozen]
start  = "build/snoop_slice/layout/final.def"
keep   = ["ports", "clock_tree", "placement", "base_layers", "pins", "pin_order", "outline"]
reason = "metal-only ECO of release 1.1 (engineering change 1)"

[[goal]]
figure = "cells_added"
max    = 0

[[goal]]
figure = "cells_removed"
max    = 0

[[goal]]
figure = "cells_resized"
max    = 0

[[goal]]
figure = "cells_moved"
max    = 0

# =============================================================================
# Power
# =============================================================================

[power]
workload = "test=spread"

# The top feeds the slice's M6 straps from its M7 straps, which cross them
# every 10.8 um
sources.VDD = [
  ["M6", 5.4, 8.304], ["M6", 16.2, 8.304], ["M6", 27.0, 8.304], ["M6", 37.8, 8.304], ["M6", 48.6, 8.304], ["M6", 59.4, 8.304], ["M6", 70.2, 8.304],
  ["M6", 5.4, 13.904], ["M6", 16.2, 13.904], ["M6", 27.0, 13.904], ["M6", 37.8, 13.904], ["M6", 48.6, 13.904], ["M6", 59.4, 13.904], ["M6", 70.2, 13.904],
  ["M6", 5.4, 19.504], ["M6", 16.2, 19.504], ["M6", 27.0, 19.504], ["M6", 37.8, 19.504], ["M6", 48.6, 19.504], ["M6", 59.4, 19.504], ["M6", 70.2, 19.504],
  ["M6", 5.4, 25.104], ["M6", 16.2, 25.104], ["M6", 27.0, 25.104], ["M6", 37.8, 25.104], ["M6", 48.6, 25.104], ["M6", 59.4, 25.104], ["M6", 70.2, 25.104],
  ["M6", 5.4, 30.704], ["M6", 16.2, 30.704], ["M6", 27.0, 30.704], ["M6", 37.8, 30.704], ["M6", 48.6, 30.704], ["M6", 59.4, 30.704], ["M6", 70.2, 30.704],
  ["M6", 5.4, 64.304], ["M6", 16.2, 64.304], ["M6", 27.0, 64.304], ["M6", 37.8, 64.304], ["M6", 48.6, 64.304], ["M6", 59.4, 64.304], ["M6", 70.2, 64.304],
  ["M6", 5.4, 69.904], ["M6", 16.2, 69.904], ["M6", 27.0, 69.904], ["M6", 37.8, 69.904], ["M6", 48.6, 69.904], ["M6", 59.4, 69.904], ["M6", 70.2, 69.904],
  ["M6", 5.4, 75.504], ["M6", 16.2, 75.504], ["M6", 27.0, 75.504], ["M6", 37.8, 75.504], ["M6", 48.6, 75.504], ["M6", 59.4, 75.504], ["M6", 70.2, 75.504],
  ["M6", 5.4, 81.104], ["M6", 16.2, 81.104], ["M6", 27.0, 81.104], ["M6", 37.8, 81.104], ["M6", 48.6, 81.104], ["M6", 59.4, 81.104], ["M6", 70.2, 81.104],
  ["M6", 5.4, 86.704], ["M6", 16.2, 86.704], ["M6", 27.0, 86.704], ["M6", 37.8, 86.704], ["M6", 48.6, 86.704], ["M6", 59.4, 86.704], ["M6", 70.2, 86.704],
  ["M6", 5.4, 92.304], ["M6", 16.2, 92.304], ["M6", 27.0, 92.304], ["M6", 37.8, 92.304], ["M6", 48.6, 92.304], ["M6", 59.4, 92.304], ["M6", 70.2, 92.304]
]
sources.VSS = [
  ["M6", 5.4, 8.880], ["M6", 16.2, 8.880], ["M6", 27.0, 8.880], ["M6", 37.8, 8.880], ["M6", 48.6, 8.880], ["M6", 59.4, 8.880], ["M6", 70.2, 8.880],
  ["M6", 5.4, 14.480], ["M6", 16.2, 14.480], ["M6", 27.0, 14.480], ["M6", 37.8, 14.480], ["M6", 48.6, 14.480], ["M6", 59.4, 14.480], ["M6", 70.2, 14.480],
  ["M6", 5.4, 20.080], ["M6", 16.2, 20.080], ["M6", 27.0, 20.080], ["M6", 37.8, 20.080], ["M6", 48.6, 20.080], ["M6", 59.4, 20.080], ["M6", 70.2, 20.080],
  ["M6", 5.4, 25.680], ["M6", 16.2, 25.680], ["M6", 27.0, 25.680], ["M6", 37.8, 25.680], ["M6", 48.6, 25.680], ["M6", 59.4, 25.680], ["M6", 70.2, 25.680],
  ["M6", 5.4, 31.280], ["M6", 16.2, 31.280], ["M6", 27.0, 31.280], ["M6", 37.8, 31.280], ["M6", 48.6, 31.280], ["M6", 59.4, 31.280], ["M6", 70.2, 31.280],
  ["M6", 5.4, 64.880], ["M6", 16.2, 64.880], ["M6", 27.0, 64.880], ["M6", 37.8, 64.880], ["M6", 48.6, 64.880], ["M6", 59.4, 64.880], ["M6", 70.2, 64.880],
  ["M6", 5.4, 70.480], ["M6", 16.2, 70.480], ["M6", 27.0, 70.480], ["M6", 37.8, 70.480], ["M6", 48.6, 70.480], ["M6", 59.4, 70.480], ["M6", 70.2, 70.480],
  ["M6", 5.4, 76.080], ["M6", 16.2, 76.080], ["M6", 27.0, 76.080], ["M6", 37.8, 76.080], ["M6", 48.6, 76.080], ["M6", 59.4, 76.080], ["M6", 70.2, 76.080],
  ["M6", 5.4, 81.680], ["M6", 16.2, 81.680], ["M6", 27.0, 81.680], ["M6", 37.8, 81.680], ["M6", 48.6, 81.680], ["M6", 59.4, 81.680], ["M6", 70.2, 81.680],
  ["M6", 5.4, 87.280], ["M6", 16.2, 87.280], ["M6", 27.0, 87.280], ["M6", 37.8, 87.280], ["M6", 48.6, 87.280], ["M6", 59.4, 87.280], ["M6", 70.2, 87.280],
  ["M6", 5.4, 92.880], ["M6", 16.2, 92.880], ["M6", 27.0, 92.880], ["M6", 37.8, 92.880], ["M6", 48.6, 92.880], ["M6", 59.4, 92.880], ["M6", 70.2, 92.880]
]
