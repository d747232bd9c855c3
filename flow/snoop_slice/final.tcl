# ============================================================================
# final.tcl : snoop_slice fill, final database, netlist and parasitics
# ============================================================================

source [file dirname [info script]]/setup.tcl

set ::clock_tree_built 1
load_stage_corners 6_eco

# Fill cells carry rails only, one kind for each threshold so that the
# implant stays continuous. Decap cells are left out, because their metal
# can break spacing to the routed wires.
filler_placement $fill_cells
global_connect
check_placement

# The database and DEF are written before extraction, which drops the
# router's patches
save_stage final

# Parasitics and timing on extracted wires
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $layout_dir/final.spef
read_sdc $block_sdc
read_spef $layout_dir/final.spef
report_checks -path_delay max -group_path_count 5 -fields {slew cap fanout} \
  > $layout_dir/final_setup.rpt
report_checks -path_delay min -group_path_count 5 > $layout_dir/final_hold.rpt
report_worst_slack -max > $layout_dir/final_summary.rpt
report_tns >> $layout_dir/final_summary.rpt
report_worst_slack -min >> $layout_dir/final_summary.rpt
report_tns -min >> $layout_dir/final_summary.rpt
report_design_area >> $layout_dir/final_summary.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $layout_dir/final_summary.rpt
