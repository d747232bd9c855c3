# =============================================================================
# snoop_slice.sdc : slice constraints, function mode
# =============================================================================

source /opt/signoff/sdc.tcl

# =============================================================================
# Clock
# =============================================================================

create_clock -name clk -period 1241.2 [get_ports clk]
set_clock_uncertainty -setup 37 [get_clocks clk]
set_clock_uncertainty -hold  8  [get_clocks clk]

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

# The way macros have a typical view only, so they take twice the derate.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram7_128x64]
set_timing_derate -late  1.10 -cell_delay [get_lib_cells */fakeram7_128x64]

# =============================================================================
# Test inputs
# =============================================================================

# Sign-off holds scan_en and test_mode at their function values. The flow
# leaves them free so that the shift paths get hold repair as well.
if {[info exists ::SIGNOFF_MODE]} {
  set_case_analysis 0 [get_ports {scan_en test_mode}]
}

# =============================================================================
# Drivers and loads
# =============================================================================

# Timing views are written without port drivers, because the driver's delay
# would otherwise be counted into every arc of the view.
if {![info exists ::writing_timing_views] || !$::writing_timing_views} {
  set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
}
set_load 4 [all_outputs]

# =============================================================================
# Port budgets
# =============================================================================

set outside [at_mean_arrival clk]

proc lane_ports {bus width lane} {
  set names {}
  for {set bit [expr {$lane * $width}]} {$bit < ($lane + 1) * $width} {incr bit} {
    lappend names "$bus\[$bit\]"
  }
  return [get_ports $names]
}

# Lane budgets in ps, lane 0 first, each from the place where the lane
# carries live data. A slice and its channel take 155 ps of the far path.
set command_in   {650 495 340 185}
set command_out  {153 308 463}
set response_in  {195 350 505}
set response_out {608 453 298 143}
set feedthrough  150

# Command lanes
foreach lane {0 1 2 3} delay $command_in {
  set_input_delay {*}$outside -max $delay [lane_ports west_cmd_in 72 $lane]
}
foreach lane {0 1 2} delay $command_out {
  set_output_delay {*}$outside -max $delay [lane_ports east_cmd_out 72 $lane]
}
set_input_delay  {*}$outside -min  20 [get_ports west_cmd_in*]
set_output_delay {*}$outside -min -20 [get_ports east_cmd_out*]

# Response lanes
foreach lane {0 1 2} delay $response_in {
  set_input_delay {*}$outside -max $delay [lane_ports east_rsp_in 40 $lane]
}
foreach lane {0 1 2 3} delay $response_out {
  set_output_delay {*}$outside -max $delay [lane_ports west_rsp_out 40 $lane]
}

# Each response lane's valid bit ends at the response station's clock gate,
# whose check is 13 ps longer than a flop's and whose clock runs up to 47 ps
# ahead of the top's mean arrival. Its budget outside is larger by that much,
# taken from the far path's skew allowance.
set gate_extra 60
foreach lane {0 1 2 3} delay $response_out {
  set_output_delay {*}$outside -max [expr {$delay + $gate_extra}] \
    [get_ports "west_rsp_out\[[expr {$lane * 40}]\]"]
}
set_input_delay  {*}$outside -min  20 [get_ports east_rsp_in*]
set_output_delay {*}$outside -min -20 [get_ports west_rsp_out*]

# Reset from the channel station
set_input_delay {*}$outside -max 185 [get_ports rst_n]
set_input_delay {*}$outside -min 20  [get_ports rst_n]

# Test inputs along the band from the north pins
set_input_delay {*}$outside -max 750 [get_ports {scan_en test_mode}]
set_input_delay {*}$outside -min 20  [get_ports {scan_en test_mode}]

# Scan ports carry no function data. They are timed at the link clock only
# so that the flow repairs hold on the shift paths, and take the figures of a
# command lane.
set_input_delay  {*}$outside -max 440 [get_ports scan_in*]
set_input_delay  {*}$outside -min 20  [get_ports scan_in*]
set_output_delay {*}$outside -max 570 [get_ports scan_out*]
set_output_delay {*}$outside -min -20 [get_ports scan_out*]

# =============================================================================
# Scan outputs in function mode
# =============================================================================

# Setup to scan_out[3:0] is false in function mode. The lockup latch opens at
# the falling edge, and scan_out feeds only the next segment's first SI pin,
# which its scan mux deselects while scan_en is 0. The equivalence check of
# the placed slice with scan_en at 0 proves that no register depends on
# scan_in. Hold stays checked.
set_false_path -setup -to [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3]}]

# =============================================================================
# Feedthroughs
# =============================================================================

# Each feedthrough pair gets its share of the far path from pin to pin. The
# bound ignores clock latency and with it the setup uncertainty, which the
# flat path pays only once. It counts both port delays, and these include
# the tree's mean arrival once the tree is built, so that is added back.
set mean_arrival [mean_clock_arrival clk slow]
foreach lane {1 2 3} {
  set east [expr {$lane - 1}]
  set bound [expr {[lindex $command_in $lane] + $feedthrough + [lindex $command_out $east] + $mean_arrival}]
  set_max_delay -ignore_clock_latency $bound \
    -from [lane_ports west_cmd_in 72 $lane] -to [lane_ports east_cmd_out 72 $east]
}

# Response pairs are bounded in the same way, east lane j to west lane j+1.
foreach lane {0 1 2} {
  set west [expr {$lane + 1}]
  set bound [expr {[lindex $response_in $lane] + $feedthrough + [lindex $response_out $west] + $mean_arrival}]
  set data_out {}
  for {set bit [expr {$west * 40 + 1}]} {$bit < ($west + 1) * 40} {incr bit} {
    lappend data_out "west_rsp_out\[$bit\]"
  }
  set data_out [get_ports $data_out]
  set_max_delay -ignore_clock_latency $bound \
    -from [lane_ports east_rsp_in 40 $lane] -to $data_out
  set_max_delay -ignore_clock_latency [expr {$bound + $gate_extra}] \
    -from [get_ports "east_rsp_in\[[expr {$lane * 40}]\]"] -to [get_ports "west_rsp_out\[[expr {$west * 40}]\]"]
}

# Chain 4 crosses the slice without flops and is bounded like a command lane.
set_max_delay -ignore_clock_latency [expr {440 + $feedthrough + 570 + $mean_arrival}] \
  -from [get_ports {scan_in[4]}] -to [get_ports {scan_out[4]}]
