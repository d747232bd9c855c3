# =============================================================================
# snoop_top.sdc : top-level constraints, function mode
# =============================================================================

source /opt/signoff/sdc.tcl

# =============================================================================
# Clocks
# =============================================================================

create_clock -name clk  -period 1241.2 [get_ports clk]
create_clock -name hclk -period 2000.0 [get_ports hclk]
set_clock_uncertainty -setup 37 [all_clocks]
set_clock_uncertainty -hold  8  [all_clocks]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# =============================================================================
# Variation
# =============================================================================

set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# The register file macros have a typical view only, so they take twice the derate.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells {*/fakeregfile_64x64 */fakeregfile_128x64}]
set_timing_derate -late  1.10 -cell_delay [get_lib_cells {*/fakeregfile_64x64 */fakeregfile_128x64}]

# A slice view lumps the wire behind each of its pins onto the pin, so the
# top's driver reads it slower than flat timing does. Its arcs take twice
# the early derate, which keeps hold through the feedthroughs no better by
# the views than flat. Flat timing reads the slices as netlists.
set slice_cells [get_lib_cells -quiet */snoop_slice]
if {[llength $slice_cells]} {
  set_timing_derate -early 0.90 -cell_delay $slice_cells
}

# =============================================================================
# Test inputs
# =============================================================================

# Sign-off holds scan_en and test_mode at their function values. The flow
# leaves scan_en free, so that its tree is repaired. test_mode is static in
# both modes, so the flow times no path from it, or repair would chase its
# path through the AHB slave into the AHB outputs.
if {[info exists ::SIGNOFF_MODE]} {
  set_case_analysis 0 [get_ports {scan_en test_mode}]
} else {
  set_false_path -from [get_ports test_mode]
}

# =============================================================================
# Drivers and loads
# =============================================================================

# Timing views are written without port drivers, because the driver's delay
# would otherwise be counted into every arc of the view.
if {![info exists ::writing_timing_views] || !$::writing_timing_views} {
  set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
}
set_load 4 [get_ports {cmd_ready ack_valid ack_data*}]
set_load 8 [get_ports {upd_credit ahb_hrdata* ahb_hreadyout ahb_hresp scan_out*}]

# =============================================================================
# Link clock ports
# =============================================================================

set link [at_mean_arrival clk]

# Command and acknowledgment, west edge
set_input_delay  {*}$link -max 560 [get_ports {cmd_valid cmd_data* ack_ready}]
set_input_delay  {*}$link -min 0   [get_ports {cmd_valid cmd_data* ack_ready}]
set_output_delay {*}$link -max 560 [get_ports {cmd_ready ack_valid ack_data*}]
set_output_delay {*}$link -min 0   [get_ports {cmd_ready ack_valid ack_data*}]

# Update port, north edge
set_input_delay  {*}$link -max 620 [get_ports {upd_valid upd_data*}]
set_input_delay  {*}$link -min 0   [get_ports {upd_valid upd_data*}]
set_output_delay {*}$link -max 620 [get_ports upd_credit]
set_output_delay {*}$link -min 0   [get_ports upd_credit]

# Test ports of chains 0 to 3, a quarter of the period outside
set link_test_in  [get_ports {scan_en test_mode scan_in[0] scan_in[1] scan_in[2] scan_in[3]}]
set link_test_out [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3]}]
set_input_delay  {*}$link -max 310 $link_test_in
set_input_delay  {*}$link -min 0   $link_test_in
set_output_delay {*}$link -max 310 $link_test_out
set_output_delay {*}$link -min 0   $link_test_out

# In function mode the chain outputs carry only what slice 3's lockup
# latches pass on the falling edge, and nothing samples them. Setup to them
# is false here and timed by the shift constraints, and hold is kept.
set_false_path -setup -to $link_test_out

# =============================================================================
# AHB clock ports
# =============================================================================

set bus [at_mean_arrival hclk]

set_input_delay  {*}$bus -max 1000 [get_ports {ahb_hsel ahb_haddr* ahb_htrans* ahb_hwrite ahb_hwdata* ahb_hready}]
set_input_delay  {*}$bus -min 0    [get_ports {ahb_hsel ahb_haddr* ahb_htrans* ahb_hwrite ahb_hwdata* ahb_hready}]
set_output_delay {*}$bus -max 1000 [get_ports {ahb_hrdata* ahb_hreadyout ahb_hresp}]
set_output_delay {*}$bus -min 0    [get_ports {ahb_hrdata* ahb_hreadyout ahb_hresp}]

# Chain 4 holds the AHB flops, a quarter of the period outside
set_input_delay  {*}$bus -max 500 [get_ports {scan_in[4]}]
set_input_delay  {*}$bus -min 0   [get_ports {scan_in[4]}]
# scan_out[4] carries only what the AHB lockup latch passes on the falling
# edge of hclk, through the four slices' chain 4 feedthroughs, so its path is
# half a period long. Its budget is what the slices' views leave, less 100 ps.
set_output_delay {*}$bus -max 430 [get_ports {scan_out[4]}]
set_output_delay {*}$bus -min 0   [get_ports {scan_out[4]}]

# =============================================================================
# Resets
# =============================================================================

# rst_n asserts asynchronously and is released through its synchronizer, so
# it is bounded to one link period and has no hold check.
set_max_delay -ignore_clock_latency 1241.2 -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]

# hresetn is released through its own synchronizer and is bounded to one
# AHB period in the same way.
set_max_delay -ignore_clock_latency 2000.0 -from [get_ports hresetn]
set_false_path -hold -from [get_ports hresetn]

# =============================================================================
# Clock crossings
# =============================================================================

# clk and hclk are asynchronous. Every crossing passes a two-flop synchronizer
# or is held stable by the four-phase handshake, so it is bounded to one link
# period to keep the skew between held bits within a cycle of either side.
set_max_delay -ignore_clock_latency 1241.2 -from [get_clocks clk]  -to [get_clocks hclk]
set_max_delay -ignore_clock_latency 1241.2 -from [get_clocks hclk] -to [get_clocks clk]

# Hold between asynchronous clocks has no meaning.
set_false_path -hold -from [get_clocks clk]  -to [get_clocks hclk]
set_false_path -hold -from [get_clocks hclk] -to [get_clocks clk]
