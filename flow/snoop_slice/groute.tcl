# ============================================================================
# groute.tcl : snoop_slice global routing and repair
# ============================================================================

source [file dirname [info script]]/setup.tcl

set ::clock_tree_built 1
load_stage_corners 3_cts

# Routing
set_routing_layers -signal $signal_layers -clock $clock_routing_layers
set_global_routing_layer_adjustment $signal_layers $route_adjustment
global_route -congestion_iterations 50 -allow_congestion \
  -congestion_report_file $layout_dir/4_groute_congestion.rpt
estimate_parasitics -global_routing

# Constraints again on routed wires, since the port budgets and the
# feedthrough bounds follow the tree's arrival
read_sdc $block_sdc
estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min

# Repair on routed wires
global_route -start_incremental
repair_design
repair_timing -setup
repair_timing -hold -hold_margin $hold_margin
detailed_placement

# Decap
insert_decap_near_clocks $decap_cells $decap_clock_reach $decap_register_reach $decap_share $decap_keep $decap_keep_share
global_connect
check_placement
global_route -end_incremental -congestion_report_file $layout_dir/4_groute_congestion_final.rpt

repair_antennas -iterations 5 -ratio_margin 30
check_placement

# Reports
estimate_parasitics -global_routing
report_checks -path_delay max -group_path_count 5 -fields {slew cap fanout} \
  > $layout_dir/4_groute_setup.rpt
report_checks -path_delay min -group_path_count 5 > $layout_dir/4_groute_hold.rpt
report_worst_slack -max > $layout_dir/4_groute_summary.rpt
report_tns >> $layout_dir/4_groute_summary.rpt
report_worst_slack -min >> $layout_dir/4_groute_summary.rpt
report_tns -min >> $layout_dir/4_groute_summary.rpt
report_design_area >> $layout_dir/4_groute_summary.rpt

save_stage 4_groute
