# ============================================================================
# place.tcl : snoop_slice placement, scan chains and repair
# ============================================================================

source [file dirname [info script]]/setup.tcl

load_stage 1_floorplan

# Global placement
global_placement -timing_driven -routability_driven -density $place_density

# Scan chains by location. Chain 4 has no slice flops and keeps the
# buffer that carries it across.
set chains [order_chains [scan_flops] $scan_chain_count $scan_column_width]
set maps {}
for {set chain 0} {$chain < $scan_chain_count} {incr chain} {
  set flops [lindex $chains $chain]
  set clock_net [[[lindex $flops end] findITerm CLK] getNet]
  lappend maps [stitch_chain $chain $flops [port_net scan_in\[$chain\]] \
    [port_net scan_out\[$chain\]] $clock_net $lockup_cell $polarity_cell]
}
write_chain_map $layout_dir/scan_chains.txt $maps

# Port buffers go in after stitching, which rewires the scan ports' nets
buffer_ports -buffer_cell $port_buffer
global_connect

# Spare clusters
insert_spare_clusters $spare_share $spare_reach [list [core_box]]
global_connect

# Repair and legalize
estimate_parasitics -placement
set_max_fanout $max_fanout [current_design]
repair_design
repair_timing -setup
detailed_placement
check_placement

# Reports
estimate_parasitics -placement
report_checks -path_delay max -group_path_count 5 -fields {slew cap fanout} \
  > $layout_dir/2_place_setup.rpt
report_worst_slack -max > $layout_dir/2_place_summary.rpt
report_tns >> $layout_dir/2_place_summary.rpt
report_design_area >> $layout_dir/2_place_summary.rpt
report_worst_slack -max
report_tns
report_design_area

save_stage 2_place
