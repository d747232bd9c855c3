# ============================================================================
# clock.tcl : snoop_slice clock tree and timing repair
# ============================================================================

source [file dirname [info script]]/setup.tcl

load_stage_corners 2_place

# The tree builder would put the ways on a macro tree of their own, clocked
# well ahead of the registers, so their clock pins are taken off here and
# hung on the register tree once it stands.
set ways [instances_of_master $way_macro]
foreach way $ways {
  [$way findITerm $way_clock_pin] disconnect
}

# Tree
clock_tree_synthesis -root_buf $clock_root_buffer -buf_list $clock_buffers \
  -sink_clustering_buffer $clock_sink_buffer -sink_clustering_size $clock_cluster_size \
  -sink_clustering_max_diameter $clock_cluster_diameter -max_sink_slew $clock_sink_slew \
  {*}[flow_setting CTS_OPTIONS {}]

# A clock net is free of gates when buffers and inverters alone lead back
# from it to the clock port
proc ungated_clock_net {net} {
  while {[$net getBTerms] eq ""} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "" || ![regexp {^(BUF|INV)} [[$driver getMaster] getName]]} {
      return 0
    }
    set net [[$driver findITerm A] getNet]
  }
  return 1
}

# Ways onto the leaf net of the ungated register nearest their clock pin,
# each through a buffer of its own beside the pin, because a way's clock
# pin loads 25 fF and would slow the edges of the whole leaf. The ways'
# clock is ungated in the netlist, so gated leaves are passed by.
set registers {}
foreach inst [[ord::get_db_block] getInsts] {
  set master [[$inst getMaster] getName]
  if {([string match SDFH* $master] || [string match DFFHQN* $master])
      && [ungated_clock_net [[$inst findITerm CLK] getNet]]} {
    lappend registers $inst
  }
}
puts "[llength $registers] registers on ungated leaves"
set block [ord::get_db_block]
set index 0
foreach way $ways {
  set clock_pin [$way findITerm $way_clock_pin]
  lassign [$clock_pin getAvgXY] found pin_x pin_y
  set nearest ""
  set nearest_distance 0
  foreach register $registers {
    lassign [$register getLocation] x y
    set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
    if {$nearest eq "" || $distance < $nearest_distance} {
      set nearest $register
      set nearest_distance $distance
    }
  }
  set buffer [odb::dbInst_create $block [find_master $way_clock_buffer] way_clock_buffer_$index]
  set way_clock_net [odb::dbNet_create $block way_clock_$index]
  incr index
  $way_clock_net setSigType CLOCK
  [$buffer findITerm A] connect [[$nearest findITerm CLK] getNet]
  [$buffer findITerm Y] connect $way_clock_net
  $clock_pin connect $way_clock_net
  $buffer setLocation $pin_x $pin_y
  $buffer setPlacementStatus PLACED
  puts "[$way getName] clocked beside [$nearest getName]"
}
global_connect
detailed_placement

# Constraints again, now with propagated clocks and the port budgets
# counted from the tree's mean arrival
estimate_parasitics -placement
set ::clock_tree_built 1
read_sdc $block_sdc
estimate_parasitics -placement
report_clock_skew > $layout_dir/3_cts_skew.rpt

# Repair
repair_timing -setup
repair_timing -hold -hold_margin $hold_margin
detailed_placement
check_placement

# Reports
estimate_parasitics -placement
report_checks -path_delay max -group_path_count 5 -fields {slew cap fanout} \
  > $layout_dir/3_cts_setup.rpt
report_checks -path_delay min -group_path_count 5 -corner fast > $layout_dir/3_cts_hold.rpt
report_worst_slack -max > $layout_dir/3_cts_summary.rpt
report_tns >> $layout_dir/3_cts_summary.rpt
report_worst_slack -min >> $layout_dir/3_cts_summary.rpt
report_tns -min >> $layout_dir/3_cts_summary.rpt
report_clock_skew >> $layout_dir/3_cts_summary.rpt
report_design_area >> $layout_dir/3_cts_summary.rpt

save_stage 3_cts
