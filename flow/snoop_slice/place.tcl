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

# A feedthrough's buffer goes beside its input pin. The timing views lump
# the wire behind a pin onto the pin, so with the buffer far from the pin
# hold into the slice read 8.9 ps better by the view than flat (run 049).
set db_block [ord::get_db_block]
set core [$db_block getCoreArea]
set moved 0
foreach bterm [$db_block getBTerms] {
  set net [$bterm getNet]
  if {[$bterm getIoType] ne "INPUT" || $net eq "NULL" || [llength [$net getITerms]] != 1} {
    continue
  }
  set buffer [[lindex [$net getITerms] 0] getInst]
  set output [$buffer findITerm Y]
  if {![string match BUF* [[$buffer getMaster] getName]] || $output eq "NULL"
      || [$output getNet] eq "NULL" || [llength [[$output getNet] getBTerms]] == 0} {
    continue
  }
  set pin [$bterm getBBox]
  set width [[$buffer getMaster] getWidth]
  set x [expr {min(max([$pin xMin], [$core xMin]), [$core xMax] - $width)}]
  $buffer setLocation $x [$pin yMin]
  incr moved
}
puts "feedthrough buffers beside their input pins: $moved"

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
