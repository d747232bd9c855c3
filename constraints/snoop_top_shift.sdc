# =============================================================================
# snoop_top_shift.sdc : top-level constraints, scan shift mode
# =============================================================================

source /opt/signoff/sdc.tcl

# =============================================================================
# Clock
# =============================================================================

# Both clock ports carry the one test clock while shifting.
create_clock -name test_clk -period 10000 [get_ports {clk hclk}]
set_clock_uncertainty -setup 37 [get_clocks test_clk]
set_clock_uncertainty -hold  8  [get_clocks test_clk]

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

# Shift mode holds both test inputs high for the whole pattern load.
set_case_analysis 1 [get_ports {scan_en test_mode}]

# =============================================================================
# Drivers and loads
# =============================================================================

if {![info exists ::writing_timing_views] || !$::writing_timing_views} {
  set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
}
set_load 4 [get_ports {cmd_ready ack_valid ack_data*}]
set_load 8 [get_ports {upd_credit ahb_hrdata* ahb_hreadyout ahb_hresp scan_out*}]

# =============================================================================
# Port budgets
# =============================================================================

# The tester holds the resets off while shifting, and every port gets a fifth
# of the period outside.
set outside [at_mean_arrival test_clk]
set inputs  [get_ports {cmd_valid cmd_data* ack_ready upd_valid upd_data* ahb_hsel ahb_haddr* ahb_htrans* ahb_hwrite ahb_hwdata* ahb_hready scan_in*}]
set outputs [all_outputs]

set_input_delay  {*}$outside -max 2000 $inputs
set_input_delay  {*}$outside -min 0    $inputs
set_output_delay {*}$outside -max 2000 $outputs
set_output_delay {*}$outside -min 0    $outputs

# =============================================================================
# Resets
# =============================================================================

# The tester holds both resets high from before the first shift edge to after
# the last, so they are asynchronous to the test clock. Each is bounded to one
# shift period, and removal is not checked because they never change near a
# test clock edge.
set_max_delay -ignore_clock_latency 10000 -from [get_ports {rst_n hresetn}]
set_false_path -hold -from [get_ports {rst_n hresetn}]
