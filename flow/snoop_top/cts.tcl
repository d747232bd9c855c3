# ============================================================================
# cts.tcl : snoop_top register clock tree and timing repair
# ============================================================================

source [file dirname [info script]]/setup.tcl

load_stage_corners 2_place
set_wire_rc -clock -layer M5
set db_block [ord::get_db_block]

# ----------------------------------------------------------------------------
# Register tree
# ----------------------------------------------------------------------------

# The register files come off the clock before the tree is built, because
# the builder would give them a macro tree of their own that runs well
# ahead of the registers. They are hung on the register tree below.
set macro_clock_pins {}
foreach inst [concat [instances_of_master $xlate_macro] [instances_of_master $rob_macro]] {
  foreach pin {rclk wclk} {
    set iterm [$inst findITerm $pin]
    $iterm disconnect
    lappend macro_clock_pins $iterm
  }
}

# The trunk comes off the clock too, or the tree would be balanced against
# the slices' insertion delay behind it. It is joined again at the port.
set trunk_root [$db_block findInst clock_trunk_buffer_0]
set trunk_input [$trunk_root findITerm A]
set clock_port_net [$trunk_input getNet]
$trunk_root setDoNotTouch 0
$trunk_input disconnect

# With the trunk and the register files off, the builder sees only the
# top's own registers and clock gates, and balances the gated branches
# against the rest.
# The leaf slew is aimed well under sign-off's 60 ps at TT, because the
# builder's estimate read half the routed slew at the leaves.
clock_tree_synthesis -root_buf $clock_root_cell -buf_list $clock_buffer_cells \
  -sink_clustering_buffer $clock_sink_buffer -sink_clustering_size $clock_cluster_size \
  -max_sink_slew $clock_sink_slew -max_slew $clock_leaf_slew -max_skew $clock_max_skew

$trunk_input connect $clock_port_net
$trunk_root setDoNotTouch 1

# Each register-file clock pin joins the nearest leaf buffer of the link
# clock tree. Leaves behind a clock gate are passed over, because the
# register files must see every edge.
set leaf_buffers {}
set nets [list [port_net clk]]
while {[llength $nets]} {
  set net [lindex $nets 0]
  set nets [lrange $nets 1 end]
  set drives_register 0
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    set master_name [[$inst getMaster] getName]
    if {[string match SDFH* $master_name] && [[$iterm getMTerm] getName] eq "CLK"} {
      set drives_register 1
    }
    if {[string match BUF* $master_name] && [$iterm isInputSignal] && ![$inst isDoNotTouch]} {
      lappend nets [[$inst findITerm Y] getNet]
    }
  }
  set driver [$net getFirstOutput]
  if {$drives_register && $driver ne "NULL"} {
    lappend leaf_buffers [$driver getInst]
  }
}

# Each pin gets a buffer of its own beside it, because a register-file clock
# pin loads 25 fF and slowed the edges of the whole leaf it shared (87 ps at
# TT on the registers beside the second translation way)
set index 0
foreach iterm $macro_clock_pins {
  lassign [$iterm getAvgXY] found pin_x pin_y
  set nearest ""
  set nearest_distance 1e12
  foreach buffer $leaf_buffers {
    lassign [$buffer getLocation] x y
    set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
    if {$distance < $nearest_distance} {
      set nearest $buffer
      set nearest_distance $distance
    }
  }
  set pin_buffer [odb::dbInst_create $db_block [find_master $macro_clock_buffer] macro_clock_buffer_$index]
  set pin_net [odb::dbNet_create $db_block macro_clock_$index]
  incr index
  $pin_net setSigType CLOCK
  [$pin_buffer findITerm A] connect [[$nearest findITerm Y] getNet]
  [$pin_buffer findITerm Y] connect $pin_net
  $iterm connect $pin_net
  $pin_buffer setLocation $pin_x $pin_y
  $pin_buffer setPlacementStatus PLACED
  puts [format "clock: %s/%s through %s from %s, %.1f um away" [[$iterm getInst] getName] \
    [[$iterm getMTerm] getName] [$pin_buffer getName] [$nearest getName] [dbu_to_um $nearest_distance]]
}
global_connect
detailed_placement

# ----------------------------------------------------------------------------
# Repair with the tree
# ----------------------------------------------------------------------------

# Port budgets follow the tree, so the constraints are read again
read_sdc $block_sdc
estimate_parasitics -placement
guard_credit_setup
repair_timing -setup
release_credit_setup
guard_slice_hold
repair_timing -hold -hold_margin $hold_margin
detailed_placement
check_placement

# Reports
release_slice_hold
estimate_parasitics -placement
report_clock_skew > $layout_dir/3_cts_skew.rpt
report_checks -path_delay max -group_path_count 5 -fields {slew cap fanout} \
  > $layout_dir/3_cts_setup.rpt
report_checks -path_delay min -group_path_count 5 -corner fast > $layout_dir/3_cts_hold.rpt
report_worst_slack -max
report_worst_slack -min
report_tns
report_design_area

save_stage 3_cts
