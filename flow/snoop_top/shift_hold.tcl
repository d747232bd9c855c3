# ============================================================================
# shift_hold.tcl : snoop_top hold repair in scan shift mode
# ============================================================================

source [file dirname [info script]]/setup.tcl

# In shift mode one test clock drives both clock ports, so paths from the
# AHB registers into the link registers are timed for hold, against a link
# tree that runs later than the AHB tree. Routing later takes up to 15 ps of
# the margin on these paths, and the func-mode repair after global routing
# does not see them, so their margin is the larger one.
load_stage_corners 3_cts $shift_sdc
estimate_parasitics -placement
guard_slice_hold
repair_timing -hold -hold_margin $shift_hold_margin
detailed_placement
check_placement

# Reports
release_slice_hold
estimate_parasitics -placement
report_checks -path_delay min -group_path_count 5 > $layout_dir/3_shift_hold.rpt
report_worst_slack -min
report_worst_slack -max
report_design_area

save_stage 3_shift
