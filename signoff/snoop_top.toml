# =============================================================================
# snoop_top.toml : sign-off of the top level
# =============================================================================

include = "signoff/snoop_top.limits.toml"
design  = "designs/snoop_top.json"

# Timing views of the slice for each corner role
[vars]
slice_slow    = "build/snoop_slice/layout/snoop_slice_slow.lib"
slice_typical = "build/snoop_slice/layout/snoop_slice_typical.lib"
slice_fast    = "build/snoop_slice/layout/snoop_slice_fast.lib"

# =============================================================================
# Files
# =============================================================================

[files]
synth = "build/snoop_top/synth/snoop_top.v"
def   = "build/snoop_top/layout/final.def"
gds   = "build/snoop_top/layout/snoop_top.gds"

# =============================================================================
# Macros
# =============================================================================

[[macro]]
name  = "fakeregfile_64x64"
model = ["tb/macros/fakeregfile_64x64.sv"]

[[macro]]
name  = "fakeregfile_128x64"
model = ["tb/macros/fakeregfile_128x64.sv"]

[[macro]]
name  = "fakeram7_128x64"
model = ["tb/macros/fakeram7_128x64.sv"]

[[macro]]
name = "snoop_slice"
lef  = "build/snoop_slice/layout/snoop_slice.lef"
gds  = "build/snoop_slice/layout/snoop_slice.gds"
lib  = { slow = "$slice_slow", typical = "$slice_typical", fast = "$slice_fast" }

# =============================================================================
# Modes
# =============================================================================

[[mode]]
name = "func"
sdc  = ["constraints/snoop_top.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/snoop_top_shift.sdc"]

# =============================================================================
# Port budgets
# =============================================================================

# Test ports and clocks, which the specification leaves to the project
[[timing.port]]
name      = "scan_in*"
modes     = ["func"]
input_ns  = [0.0, 0.31]
driver    = "BUFx2_ASAP7_75t_R"

[[timing.port]]
name      = "scan_out*"
modes     = ["func"]
output_ns = [0.0, 0.31]
load_ff   = 8.0

[[timing.port]]
name      = "scan_en"
modes     = ["func"]
input_ns  = [0.0, 0.31]
driver    = "BUFx2_ASAP7_75t_R"

[[timing.port]]
name      = "test_mode"
modes     = ["func"]
input_ns  = [0.0, 0.31]
driver    = "BUFx2_ASAP7_75t_R"

[[timing.port]]
name      = "*clk"
driver    = "BUFx2_ASAP7_75t_R"

[[timing.port]]
name      = "rst_n"
modes     = ["func"]
driver    = "BUFx2_ASAP7_75t_R"

[[timing.port]]
name      = "hresetn"
modes     = ["func"]
driver    = "BUFx2_ASAP7_75t_R"

# Every port gets a fifth of the test clock's period in shift mode
[[timing.port]]
name      = "*"
modes     = ["shift"]
input_ns  = [0.0, 2.0]
output_ns = [0.0, 2.0]
driver    = "BUFx2_ASAP7_75t_R"
load_ff   = 4.0

# =============================================================================
# Structure
# =============================================================================

[[allow]]
what   = "latch"
names  = ["scan_lockup_*"]
reason = "each chain segment of the top ends in a lockup latch ahead of the first slice"

[[allow]]
what   = "unread_input"
names  = ["upd_data[70]", "upd_data[71]", "upd_data[72]", "upd_data[73]", "upd_data[74]",
          "upd_data[75]", "upd_data[76]", "upd_data[77]", "upd_data[78]", "upd_data[79]"]
reason = "bits 79:70 of the update word are reserved and ignored by the update format"

[[allow]]
what   = "unread_input"
names  = ["ahb_haddr[0]", "ahb_haddr[1]"]
reason = "every AHB transfer is taken as a word access to haddr[11:2]"

[[allow]]
what   = "unread_input"
names  = ["ahb_htrans[0]"]
reason = "htrans[1] alone tells NONSEQ and SEQ from IDLE and BUSY, and the slave takes single transfers"

# =============================================================================
# Crossings
# =============================================================================

[[crossing]]
scheme = "reset"
from   = ["rst_n", "hresetn"]
modes  = ["func"]
reason = "each reset asserts asynchronously and is released through its own two-flop synchronizer"

[[crossing]]
scheme = "synchroniser"
from   = ["u_ahb_slave.request_q*", "u_regs.acknowledge_q*", "u_regs.busy_q*"]
reason = "the four-phase request and acknowledge and the link-busy flag each pass a two-flop synchronizer"

[[crossing]]
scheme = "qualified"
from   = ["u_ahb_slave.address_q*", "u_ahb_slave.write_q*", "u_ahb_slave.write_data_q*", "u_regs.read_data_q*"]
reason = "the handshake holds these words stable, and they are taken only after the synchronized request or acknowledge"

[[crossing]]
scheme = "other"
from   = ["rst_n", "hresetn"]
modes  = ["shift"]
reason = "test mode bypasses the reset synchronizers, and the tester holds both resets off while shifting"

# =============================================================================
# Scan
# =============================================================================

[[inserted]]
hold   = { scan_en = 0, "u_slice0/scan_in[0]" = 0, "u_slice0/scan_in[1]" = 0, "u_slice0/scan_in[2]" = 0, "u_slice0/scan_in[3]" = 0, "u_slice0/scan_in[4]" = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "the layout flow swaps the flops for scan flops and stitches the chains; the top's own segment of each chain now drives slice 0's scan input, which the RTL wires to the scan_in port, and which the slice reads only while scan_en is high"

# =============================================================================
# Power
# =============================================================================

[power]
workload = "test=spread"

# Bumps on the 40 um pitch of the integration notes, 16 um pads, 3 rows by
# 10 columns with VDD and VSS alternating. Each bump feeds the two M9 straps
# of its net under its pad. Written by flow/snoop_top/final.tcl
# (power_sources.toml) for the 414.720 x 96.120 outline.
sources.VDD = [
  ["M9", 23.080, 8.060], ["M9", 31.080, 8.060], ["M9", 103.080, 8.060], ["M9", 111.080, 8.060], ["M9", 183.080, 8.060],
  ["M9", 191.080, 8.060], ["M9", 263.080, 8.060], ["M9", 271.080, 8.060], ["M9", 343.080, 8.060], ["M9", 351.080, 8.060],
  ["M9", 63.080, 48.060], ["M9", 71.080, 48.060], ["M9", 143.080, 48.060], ["M9", 151.080, 48.060], ["M9", 223.080, 48.060],
  ["M9", 231.080, 48.060], ["M9", 303.080, 48.060], ["M9", 311.080, 48.060], ["M9", 383.080, 48.060], ["M9", 391.080, 48.060],
  ["M9", 23.080, 88.060], ["M9", 31.080, 88.060], ["M9", 103.080, 88.060], ["M9", 111.080, 88.060], ["M9", 183.080, 88.060],
  ["M9", 191.080, 88.060], ["M9", 263.080, 88.060], ["M9", 271.080, 88.060], ["M9", 343.080, 88.060], ["M9", 351.080, 88.060]
]
sources.VSS = [
  ["M9", 67.080, 8.060], ["M9", 75.080, 8.060], ["M9", 147.080, 8.060], ["M9", 155.080, 8.060], ["M9", 227.080, 8.060],
  ["M9", 235.080, 8.060], ["M9", 307.080, 8.060], ["M9", 315.080, 8.060], ["M9", 387.080, 8.060], ["M9", 395.080, 8.060],
  ["M9", 27.080, 48.060], ["M9", 35.080, 48.060], ["M9", 107.080, 48.060], ["M9", 115.080, 48.060], ["M9", 187.080, 48.060],
  ["M9", 195.080, 48.060], ["M9", 267.080, 48.060], ["M9", 275.080, 48.060], ["M9", 347.080, 48.060], ["M9", 355.080, 48.060],
  ["M9", 67.080, 88.060], ["M9", 75.080, 88.060], ["M9", 147.080, 88.060], ["M9", 155.080, 88.060], ["M9", 227.080, 88.060],
  ["M9", 235.080, 88.060], ["M9", 307.080, 88.060], ["M9", 315.080, 88.060], ["M9", 387.080, 88.060], ["M9", 395.080, 88.060]
]
