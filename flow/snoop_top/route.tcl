# ============================================================================
# route.tcl : snoop_top global and detailed routing, antennas and fill
# ============================================================================

source [file dirname [info script]]/setup.tcl

load_stage_corners 3_shift
set_thread_count $route_threads
set_routing_layers -signal $signal_layers -clock $clock_layers

# ----------------------------------------------------------------------------
# Global route
# ----------------------------------------------------------------------------

set_global_routing_layer_adjustment $signal_layers $route_adjustment
global_route -congestion_report_file $layout_dir/4_congestion.rpt -allow_congestion

estimate_parasitics -global_routing
repair_design
guard_credit_setup
repair_timing -setup
release_credit_setup
guard_slice_hold
repair_timing -hold -hold_margin $hold_margin
release_slice_hold
detailed_placement
check_placement

# Decap
insert_decap_near_clocks $decap_cells $decap_clock_reach $decap_register_reach $decap_share $decap_keep $decap_keep_share
global_connect
check_placement
global_route -congestion_report_file $layout_dir/4_congestion.rpt

# Timing is judged here, ahead of the long detailed route
estimate_parasitics -global_routing
report_checks -path_delay max -group_path_count 5 -fields {slew cap fanout} \
  > $layout_dir/4_global_setup.rpt
report_checks -path_delay min -group_path_count 5 > $layout_dir/4_global_hold.rpt
report_worst_slack -max
report_worst_slack -min
report_tns
report_design_area

# ----------------------------------------------------------------------------
# Detailed route
# ----------------------------------------------------------------------------

# The kit's LEF has no antenna rules, so the check stands in for repair
detailed_route -output_drc $layout_dir/4_route_drc.rpt \
  -bottom_routing_layer [lindex [split $signal_layers -] 0] \
  -top_routing_layer [lindex [split $signal_layers -] 1]
check_antennas -report_file $layout_dir/4_antenna.rpt

# Fill after routing, so that no filler stands in a wire's way
filler_placement $filler_cells
check_placement
global_connect

save_stage 4_route
