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
reason = "the four-phase request and acknowledge and the link-busy flag each pass a two-flop synchronizer without reset, which samples through either reset, so no reset value stands for the other domain at release"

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
# 10 columns with VDD and VSS alternating. Each bump feeds the M9 straps of
# its net under its pad along the pad's height, one point for each 2 um of
# strap. Written by flow/snoop_top/final.tcl (power_sources.toml) for the
# 414.720 x 96.120 outline.
sources.VDD = [
  ["M9", 24.780, 1.060], ["M9", 24.780, 3.060], ["M9", 24.780, 5.060], ["M9", 24.780, 7.060], ["M9", 24.780, 9.060],
  ["M9", 24.780, 11.060], ["M9", 24.780, 13.060], ["M9", 24.780, 15.060], ["M9", 30.980, 1.060], ["M9", 30.980, 3.060],
  ["M9", 30.980, 5.060], ["M9", 30.980, 7.060], ["M9", 30.980, 9.060], ["M9", 30.980, 11.060], ["M9", 30.980, 13.060],
  ["M9", 30.980, 15.060], ["M9", 105.380, 1.060], ["M9", 105.380, 3.060], ["M9", 105.380, 5.060], ["M9", 105.380, 7.060],
  ["M9", 105.380, 9.060], ["M9", 105.380, 11.060], ["M9", 105.380, 13.060], ["M9", 105.380, 15.060], ["M9", 111.580, 1.060],
  ["M9", 111.580, 3.060], ["M9", 111.580, 5.060], ["M9", 111.580, 7.060], ["M9", 111.580, 9.060], ["M9", 111.580, 11.060],
  ["M9", 111.580, 13.060], ["M9", 111.580, 15.060], ["M9", 179.780, 1.060], ["M9", 179.780, 3.060], ["M9", 179.780, 5.060],
  ["M9", 179.780, 7.060], ["M9", 179.780, 9.060], ["M9", 179.780, 11.060], ["M9", 179.780, 13.060], ["M9", 179.780, 15.060],
  ["M9", 185.980, 1.060], ["M9", 185.980, 3.060], ["M9", 185.980, 5.060], ["M9", 185.980, 7.060], ["M9", 185.980, 9.060],
  ["M9", 185.980, 11.060], ["M9", 185.980, 13.060], ["M9", 185.980, 15.060], ["M9", 192.180, 1.060], ["M9", 192.180, 3.060],
  ["M9", 192.180, 5.060], ["M9", 192.180, 7.060], ["M9", 192.180, 9.060], ["M9", 192.180, 11.060], ["M9", 192.180, 13.060],
  ["M9", 192.180, 15.060], ["M9", 260.380, 1.060], ["M9", 260.380, 3.060], ["M9", 260.380, 5.060], ["M9", 260.380, 7.060],
  ["M9", 260.380, 9.060], ["M9", 260.380, 11.060], ["M9", 260.380, 13.060], ["M9", 260.380, 15.060], ["M9", 266.580, 1.060],
  ["M9", 266.580, 3.060], ["M9", 266.580, 5.060], ["M9", 266.580, 7.060], ["M9", 266.580, 9.060], ["M9", 266.580, 11.060],
  ["M9", 266.580, 13.060], ["M9", 266.580, 15.060], ["M9", 272.780, 1.060], ["M9", 272.780, 3.060], ["M9", 272.780, 5.060],
  ["M9", 272.780, 7.060], ["M9", 272.780, 9.060], ["M9", 272.780, 11.060], ["M9", 272.780, 13.060], ["M9", 272.780, 15.060],
  ["M9", 340.980, 1.060], ["M9", 340.980, 3.060], ["M9", 340.980, 5.060], ["M9", 340.980, 7.060], ["M9", 340.980, 9.060],
  ["M9", 340.980, 11.060], ["M9", 340.980, 13.060], ["M9", 340.980, 15.060], ["M9", 347.180, 1.060], ["M9", 347.180, 3.060],
  ["M9", 347.180, 5.060], ["M9", 347.180, 7.060], ["M9", 347.180, 9.060], ["M9", 347.180, 11.060], ["M9", 347.180, 13.060],
  ["M9", 347.180, 15.060], ["M9", 353.380, 1.060], ["M9", 353.380, 3.060], ["M9", 353.380, 5.060], ["M9", 353.380, 7.060],
  ["M9", 353.380, 9.060], ["M9", 353.380, 11.060], ["M9", 353.380, 13.060], ["M9", 353.380, 15.060], ["M9", 61.980, 41.060],
  ["M9", 61.980, 43.060], ["M9", 61.980, 45.060], ["M9", 61.980, 47.060], ["M9", 61.980, 49.060], ["M9", 61.980, 51.060],
  ["M9", 61.980, 53.060], ["M9", 61.980, 55.060], ["M9", 68.180, 41.060], ["M9", 68.180, 43.060], ["M9", 68.180, 45.060],
  ["M9", 68.180, 47.060], ["M9", 68.180, 49.060], ["M9", 68.180, 51.060], ["M9", 68.180, 53.060], ["M9", 68.180, 55.060],
  ["M9", 74.380, 41.060], ["M9", 74.380, 43.060], ["M9", 74.380, 45.060], ["M9", 74.380, 47.060], ["M9", 74.380, 49.060],
  ["M9", 74.380, 51.060], ["M9", 74.380, 53.060], ["M9", 74.380, 55.060], ["M9", 142.580, 41.060], ["M9", 142.580, 43.060],
  ["M9", 142.580, 45.060], ["M9", 142.580, 47.060], ["M9", 142.580, 49.060], ["M9", 142.580, 51.060], ["M9", 142.580, 53.060],
  ["M9", 142.580, 55.060], ["M9", 148.780, 41.060], ["M9", 148.780, 43.060], ["M9", 148.780, 45.060], ["M9", 148.780, 47.060],
  ["M9", 148.780, 49.060], ["M9", 148.780, 51.060], ["M9", 148.780, 53.060], ["M9", 148.780, 55.060], ["M9", 154.980, 41.060],
  ["M9", 154.980, 43.060], ["M9", 154.980, 45.060], ["M9", 154.980, 47.060], ["M9", 154.980, 49.060], ["M9", 154.980, 51.060],
  ["M9", 154.980, 53.060], ["M9", 154.980, 55.060], ["M9", 223.180, 41.060], ["M9", 223.180, 43.060], ["M9", 223.180, 45.060],
  ["M9", 223.180, 47.060], ["M9", 223.180, 49.060], ["M9", 223.180, 51.060], ["M9", 223.180, 53.060], ["M9", 223.180, 55.060],
  ["M9", 229.380, 41.060], ["M9", 229.380, 43.060], ["M9", 229.380, 45.060], ["M9", 229.380, 47.060], ["M9", 229.380, 49.060],
  ["M9", 229.380, 51.060], ["M9", 229.380, 53.060], ["M9", 229.380, 55.060], ["M9", 303.780, 41.060], ["M9", 303.780, 43.060],
  ["M9", 303.780, 45.060], ["M9", 303.780, 47.060], ["M9", 303.780, 49.060], ["M9", 303.780, 51.060], ["M9", 303.780, 53.060],
  ["M9", 303.780, 55.060], ["M9", 309.980, 41.060], ["M9", 309.980, 43.060], ["M9", 309.980, 45.060], ["M9", 309.980, 47.060],
  ["M9", 309.980, 49.060], ["M9", 309.980, 51.060], ["M9", 309.980, 53.060], ["M9", 309.980, 55.060], ["M9", 384.380, 41.060],
  ["M9", 384.380, 43.060], ["M9", 384.380, 45.060], ["M9", 384.380, 47.060], ["M9", 384.380, 49.060], ["M9", 384.380, 51.060],
  ["M9", 384.380, 53.060], ["M9", 384.380, 55.060], ["M9", 390.580, 41.060], ["M9", 390.580, 43.060], ["M9", 390.580, 45.060],
  ["M9", 390.580, 47.060], ["M9", 390.580, 49.060], ["M9", 390.580, 51.060], ["M9", 390.580, 53.060], ["M9", 390.580, 55.060],
  ["M9", 24.780, 81.060], ["M9", 24.780, 83.060], ["M9", 24.780, 85.060], ["M9", 24.780, 87.060], ["M9", 24.780, 89.060],
  ["M9", 24.780, 91.060], ["M9", 24.780, 93.060], ["M9", 24.780, 95.060], ["M9", 30.980, 81.060], ["M9", 30.980, 83.060],
  ["M9", 30.980, 85.060], ["M9", 30.980, 87.060], ["M9", 30.980, 89.060], ["M9", 30.980, 91.060], ["M9", 30.980, 93.060],
  ["M9", 30.980, 95.060], ["M9", 105.380, 81.060], ["M9", 105.380, 83.060], ["M9", 105.380, 85.060], ["M9", 105.380, 87.060],
  ["M9", 105.380, 89.060], ["M9", 105.380, 91.060], ["M9", 105.380, 93.060], ["M9", 105.380, 95.060], ["M9", 111.580, 81.060],
  ["M9", 111.580, 83.060], ["M9", 111.580, 85.060], ["M9", 111.580, 87.060], ["M9", 111.580, 89.060], ["M9", 111.580, 91.060],
  ["M9", 111.580, 93.060], ["M9", 111.580, 95.060], ["M9", 179.780, 81.060], ["M9", 179.780, 83.060], ["M9", 179.780, 85.060],
  ["M9", 179.780, 87.060], ["M9", 179.780, 89.060], ["M9", 179.780, 91.060], ["M9", 179.780, 93.060], ["M9", 179.780, 95.060],
  ["M9", 185.980, 81.060], ["M9", 185.980, 83.060], ["M9", 185.980, 85.060], ["M9", 185.980, 87.060], ["M9", 185.980, 89.060],
  ["M9", 185.980, 91.060], ["M9", 185.980, 93.060], ["M9", 185.980, 95.060], ["M9", 192.180, 81.060], ["M9", 192.180, 83.060],
  ["M9", 192.180, 85.060], ["M9", 192.180, 87.060], ["M9", 192.180, 89.060], ["M9", 192.180, 91.060], ["M9", 192.180, 93.060],
  ["M9", 192.180, 95.060], ["M9", 260.380, 81.060], ["M9", 260.380, 83.060], ["M9", 260.380, 85.060], ["M9", 260.380, 87.060],
  ["M9", 260.380, 89.060], ["M9", 260.380, 91.060], ["M9", 260.380, 93.060], ["M9", 260.380, 95.060], ["M9", 266.580, 81.060],
  ["M9", 266.580, 83.060], ["M9", 266.580, 85.060], ["M9", 266.580, 87.060], ["M9", 266.580, 89.060], ["M9", 266.580, 91.060],
  ["M9", 266.580, 93.060], ["M9", 266.580, 95.060], ["M9", 272.780, 81.060], ["M9", 272.780, 83.060], ["M9", 272.780, 85.060],
  ["M9", 272.780, 87.060], ["M9", 272.780, 89.060], ["M9", 272.780, 91.060], ["M9", 272.780, 93.060], ["M9", 272.780, 95.060],
  ["M9", 340.980, 81.060], ["M9", 340.980, 83.060], ["M9", 340.980, 85.060], ["M9", 340.980, 87.060], ["M9", 340.980, 89.060],
  ["M9", 340.980, 91.060], ["M9", 340.980, 93.060], ["M9", 340.980, 95.060], ["M9", 347.180, 81.060], ["M9", 347.180, 83.060],
  ["M9", 347.180, 85.060], ["M9", 347.180, 87.060], ["M9", 347.180, 89.060], ["M9", 347.180, 91.060], ["M9", 347.180, 93.060],
  ["M9", 347.180, 95.060], ["M9", 353.380, 81.060], ["M9", 353.380, 83.060], ["M9", 353.380, 85.060], ["M9", 353.380, 87.060],
  ["M9", 353.380, 89.060], ["M9", 353.380, 91.060], ["M9", 353.380, 93.060], ["M9", 353.380, 95.060]
]
sources.VSS = [
  ["M9", 65.080, 1.060], ["M9", 65.080, 3.060], ["M9", 65.080, 5.060], ["M9", 65.080, 7.060], ["M9", 65.080, 9.060],
  ["M9", 65.080, 11.060], ["M9", 65.080, 13.060], ["M9", 65.080, 15.060], ["M9", 71.280, 1.060], ["M9", 71.280, 3.060],
  ["M9", 71.280, 5.060], ["M9", 71.280, 7.060], ["M9", 71.280, 9.060], ["M9", 71.280, 11.060], ["M9", 71.280, 13.060],
  ["M9", 71.280, 15.060], ["M9", 139.480, 1.060], ["M9", 139.480, 3.060], ["M9", 139.480, 5.060], ["M9", 139.480, 7.060],
  ["M9", 139.480, 9.060], ["M9", 139.480, 11.060], ["M9", 139.480, 13.060], ["M9", 139.480, 15.060], ["M9", 145.680, 1.060],
  ["M9", 145.680, 3.060], ["M9", 145.680, 5.060], ["M9", 145.680, 7.060], ["M9", 145.680, 9.060], ["M9", 145.680, 11.060],
  ["M9", 145.680, 13.060], ["M9", 145.680, 15.060], ["M9", 151.880, 1.060], ["M9", 151.880, 3.060], ["M9", 151.880, 5.060],
  ["M9", 151.880, 7.060], ["M9", 151.880, 9.060], ["M9", 151.880, 11.060], ["M9", 151.880, 13.060], ["M9", 151.880, 15.060],
  ["M9", 220.080, 1.060], ["M9", 220.080, 3.060], ["M9", 220.080, 5.060], ["M9", 220.080, 7.060], ["M9", 220.080, 9.060],
  ["M9", 220.080, 11.060], ["M9", 220.080, 13.060], ["M9", 220.080, 15.060], ["M9", 226.280, 1.060], ["M9", 226.280, 3.060],
  ["M9", 226.280, 5.060], ["M9", 226.280, 7.060], ["M9", 226.280, 9.060], ["M9", 226.280, 11.060], ["M9", 226.280, 13.060],
  ["M9", 226.280, 15.060], ["M9", 232.480, 1.060], ["M9", 232.480, 3.060], ["M9", 232.480, 5.060], ["M9", 232.480, 7.060],
  ["M9", 232.480, 9.060], ["M9", 232.480, 11.060], ["M9", 232.480, 13.060], ["M9", 232.480, 15.060], ["M9", 300.680, 1.060],
  ["M9", 300.680, 3.060], ["M9", 300.680, 5.060], ["M9", 300.680, 7.060], ["M9", 300.680, 9.060], ["M9", 300.680, 11.060],
  ["M9", 300.680, 13.060], ["M9", 300.680, 15.060], ["M9", 306.880, 1.060], ["M9", 306.880, 3.060], ["M9", 306.880, 5.060],
  ["M9", 306.880, 7.060], ["M9", 306.880, 9.060], ["M9", 306.880, 11.060], ["M9", 306.880, 13.060], ["M9", 306.880, 15.060],
  ["M9", 313.080, 1.060], ["M9", 313.080, 3.060], ["M9", 313.080, 5.060], ["M9", 313.080, 7.060], ["M9", 313.080, 9.060],
  ["M9", 313.080, 11.060], ["M9", 313.080, 13.060], ["M9", 313.080, 15.060], ["M9", 381.280, 1.060], ["M9", 381.280, 3.060],
  ["M9", 381.280, 5.060], ["M9", 381.280, 7.060], ["M9", 381.280, 9.060], ["M9", 381.280, 11.060], ["M9", 381.280, 13.060],
  ["M9", 381.280, 15.060], ["M9", 387.480, 1.060], ["M9", 387.480, 3.060], ["M9", 387.480, 5.060], ["M9", 387.480, 7.060],
  ["M9", 387.480, 9.060], ["M9", 387.480, 11.060], ["M9", 387.480, 13.060], ["M9", 387.480, 15.060], ["M9", 393.680, 1.060],
  ["M9", 393.680, 3.060], ["M9", 393.680, 5.060], ["M9", 393.680, 7.060], ["M9", 393.680, 9.060], ["M9", 393.680, 11.060],
  ["M9", 393.680, 13.060], ["M9", 393.680, 15.060], ["M9", 21.680, 41.060], ["M9", 21.680, 43.060], ["M9", 21.680, 45.060],
  ["M9", 21.680, 47.060], ["M9", 21.680, 49.060], ["M9", 21.680, 51.060], ["M9", 21.680, 53.060], ["M9", 21.680, 55.060],
  ["M9", 27.880, 41.060], ["M9", 27.880, 43.060], ["M9", 27.880, 45.060], ["M9", 27.880, 47.060], ["M9", 27.880, 49.060],
  ["M9", 27.880, 51.060], ["M9", 27.880, 53.060], ["M9", 27.880, 55.060], ["M9", 34.080, 41.060], ["M9", 34.080, 43.060],
  ["M9", 34.080, 45.060], ["M9", 34.080, 47.060], ["M9", 34.080, 49.060], ["M9", 34.080, 51.060], ["M9", 34.080, 53.060],
  ["M9", 34.080, 55.060], ["M9", 102.280, 41.060], ["M9", 102.280, 43.060], ["M9", 102.280, 45.060], ["M9", 102.280, 47.060],
  ["M9", 102.280, 49.060], ["M9", 102.280, 51.060], ["M9", 102.280, 53.060], ["M9", 102.280, 55.060], ["M9", 108.480, 41.060],
  ["M9", 108.480, 43.060], ["M9", 108.480, 45.060], ["M9", 108.480, 47.060], ["M9", 108.480, 49.060], ["M9", 108.480, 51.060],
  ["M9", 108.480, 53.060], ["M9", 108.480, 55.060], ["M9", 114.680, 41.060], ["M9", 114.680, 43.060], ["M9", 114.680, 45.060],
  ["M9", 114.680, 47.060], ["M9", 114.680, 49.060], ["M9", 114.680, 51.060], ["M9", 114.680, 53.060], ["M9", 114.680, 55.060],
  ["M9", 182.880, 41.060], ["M9", 182.880, 43.060], ["M9", 182.880, 45.060], ["M9", 182.880, 47.060], ["M9", 182.880, 49.060],
  ["M9", 182.880, 51.060], ["M9", 182.880, 53.060], ["M9", 182.880, 55.060], ["M9", 189.080, 41.060], ["M9", 189.080, 43.060],
  ["M9", 189.080, 45.060], ["M9", 189.080, 47.060], ["M9", 189.080, 49.060], ["M9", 189.080, 51.060], ["M9", 189.080, 53.060],
  ["M9", 189.080, 55.060], ["M9", 195.280, 41.060], ["M9", 195.280, 43.060], ["M9", 195.280, 45.060], ["M9", 195.280, 47.060],
  ["M9", 195.280, 49.060], ["M9", 195.280, 51.060], ["M9", 195.280, 53.060], ["M9", 195.280, 55.060], ["M9", 263.480, 41.060],
  ["M9", 263.480, 43.060], ["M9", 263.480, 45.060], ["M9", 263.480, 47.060], ["M9", 263.480, 49.060], ["M9", 263.480, 51.060],
  ["M9", 263.480, 53.060], ["M9", 263.480, 55.060], ["M9", 269.680, 41.060], ["M9", 269.680, 43.060], ["M9", 269.680, 45.060],
  ["M9", 269.680, 47.060], ["M9", 269.680, 49.060], ["M9", 269.680, 51.060], ["M9", 269.680, 53.060], ["M9", 269.680, 55.060],
  ["M9", 344.080, 41.060], ["M9", 344.080, 43.060], ["M9", 344.080, 45.060], ["M9", 344.080, 47.060], ["M9", 344.080, 49.060],
  ["M9", 344.080, 51.060], ["M9", 344.080, 53.060], ["M9", 344.080, 55.060], ["M9", 350.280, 41.060], ["M9", 350.280, 43.060],
  ["M9", 350.280, 45.060], ["M9", 350.280, 47.060], ["M9", 350.280, 49.060], ["M9", 350.280, 51.060], ["M9", 350.280, 53.060],
  ["M9", 350.280, 55.060], ["M9", 65.080, 81.060], ["M9", 65.080, 83.060], ["M9", 65.080, 85.060], ["M9", 65.080, 87.060],
  ["M9", 65.080, 89.060], ["M9", 65.080, 91.060], ["M9", 65.080, 93.060], ["M9", 65.080, 95.060], ["M9", 71.280, 81.060],
  ["M9", 71.280, 83.060], ["M9", 71.280, 85.060], ["M9", 71.280, 87.060], ["M9", 71.280, 89.060], ["M9", 71.280, 91.060],
  ["M9", 71.280, 93.060], ["M9", 71.280, 95.060], ["M9", 139.480, 81.060], ["M9", 139.480, 83.060], ["M9", 139.480, 85.060],
  ["M9", 139.480, 87.060], ["M9", 139.480, 89.060], ["M9", 139.480, 91.060], ["M9", 139.480, 93.060], ["M9", 139.480, 95.060],
  ["M9", 145.680, 81.060], ["M9", 145.680, 83.060], ["M9", 145.680, 85.060], ["M9", 145.680, 87.060], ["M9", 145.680, 89.060],
  ["M9", 145.680, 91.060], ["M9", 145.680, 93.060], ["M9", 145.680, 95.060], ["M9", 151.880, 81.060], ["M9", 151.880, 83.060],
  ["M9", 151.880, 85.060], ["M9", 151.880, 87.060], ["M9", 151.880, 89.060], ["M9", 151.880, 91.060], ["M9", 151.880, 93.060],
  ["M9", 151.880, 95.060], ["M9", 220.080, 81.060], ["M9", 220.080, 83.060], ["M9", 220.080, 85.060], ["M9", 220.080, 87.060],
  ["M9", 220.080, 89.060], ["M9", 220.080, 91.060], ["M9", 220.080, 93.060], ["M9", 220.080, 95.060], ["M9", 226.280, 81.060],
  ["M9", 226.280, 83.060], ["M9", 226.280, 85.060], ["M9", 226.280, 87.060], ["M9", 226.280, 89.060], ["M9", 226.280, 91.060],
  ["M9", 226.280, 93.060], ["M9", 226.280, 95.060], ["M9", 232.480, 81.060], ["M9", 232.480, 83.060], ["M9", 232.480, 85.060],
  ["M9", 232.480, 87.060], ["M9", 232.480, 89.060], ["M9", 232.480, 91.060], ["M9", 232.480, 93.060], ["M9", 232.480, 95.060],
  ["M9", 300.680, 81.060], ["M9", 300.680, 83.060], ["M9", 300.680, 85.060], ["M9", 300.680, 87.060], ["M9", 300.680, 89.060],
  ["M9", 300.680, 91.060], ["M9", 300.680, 93.060], ["M9", 300.680, 95.060], ["M9", 306.880, 81.060], ["M9", 306.880, 83.060],
  ["M9", 306.880, 85.060], ["M9", 306.880, 87.060], ["M9", 306.880, 89.060], ["M9", 306.880, 91.060], ["M9", 306.880, 93.060],
  ["M9", 306.880, 95.060], ["M9", 313.080, 81.060], ["M9", 313.080, 83.060], ["M9", 313.080, 85.060], ["M9", 313.080, 87.060],
  ["M9", 313.080, 89.060], ["M9", 313.080, 91.060], ["M9", 313.080, 93.060], ["M9", 313.080, 95.060], ["M9", 381.280, 81.060],
  ["M9", 381.280, 83.060], ["M9", 381.280, 85.060], ["M9", 381.280, 87.060], ["M9", 381.280, 89.060], ["M9", 381.280, 91.060],
  ["M9", 381.280, 93.060], ["M9", 381.280, 95.060], ["M9", 387.480, 81.060], ["M9", 387.480, 83.060], ["M9", 387.480, 85.060],
  ["M9", 387.480, 87.060], ["M9", 387.480, 89.060], ["M9", 387.480, 91.060], ["M9", 387.480, 93.060], ["M9", 387.480, 95.060],
  ["M9", 393.680, 81.060], ["M9", 393.680, 83.060], ["M9", 393.680, 85.060], ["M9", 393.680, 87.060], ["M9", 393.680, 89.060],
  ["M9", 393.680, 91.060], ["M9", 393.680, 93.060], ["M9", 393.680, 95.060]
]
