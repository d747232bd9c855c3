# ============================================================================
# macros.tcl : snoop_top slices and register files
# ============================================================================

# Slices abut eastward, each behind its own channel
set slices [instances_of_master snoop_slice]
if {[llength $slices] != $slice_count} {
  error "snoop_top needs $slice_count snoop_slice instances, found [llength $slices]"
}
set slice_origins {}
foreach inst $slices index {0 1 2 3} {
  set x [expr {$top_region_width + $channel_width + $index * ($slice_width + $channel_width)}]
  lappend slice_origins $x
  place_macro -macro_name [$inst getName] -location [list $x 0] -orientation R0 -exact
  $inst setPlacementStatus FIRM
}

# Register files, mirrored (MY) to face the kit's west-edge pins east. None
# stands in the reserved band, where its pins could reach the M6 straps over
# M5 alone: the reorder buffer is at the foot of the west column, by the
# acknowledgment pins, translation way 1 at its head, and translation way 0
# beside way 1 further east, both ways in the north third by the
# translation logic.
set xlate_ways [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} \
  [instances_of_master $xlate_macro]]
set rob        [instances_of_master $rob_macro]
if {[llength $xlate_ways] != 2 || [llength $rob] != 1} {
  error "snoop_top needs two $xlate_macro and one $rob_macro"
}
set m4_pitch [dbu_to_um [[[ord::get_db_tech] findLayer M4] getPitch]]
proc on_m4 {value} {
  return [expr {round($value / $::m4_pitch) * $::m4_pitch}]
}
set rob_y   [on_m4 [expr {$macro_keepout + $macro_gap}]]
set way_height [lindex [master_size $xlate_macro] 1]
set ways_y  [on_m4 [expr {$die_height - $macro_keepout - $macro_gap - $way_height}]]
if {$ways_y < $band_high} {
  error [format "translation ways at %.3f reach into the band, which ends at %.3f" $ways_y $band_high]
}
set places [list [list [lindex $rob 0] $macro_x $rob_y] \
  [list [lindex $xlate_ways 1] $macro_x $ways_y] \
  [list [lindex $xlate_ways 0] $second_macro_x $ways_y]]
set dbu [[ord::get_db_block] getDbUnitsPerMicron]
foreach place $places {
  lassign $place inst x y
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation MY -exact
  $inst setPlacementStatus FIRM
  set box [$inst getBBox]
  block_placement [expr {[$box xMin] / double($dbu) - $macro_keepout}] \
    [expr {[$box yMin] / double($dbu) - $macro_keepout}] \
    [expr {[$box xMax] / double($dbu) + $macro_keepout}] \
    [expr {[$box yMax] / double($dbu) + $macro_keepout}]
}
