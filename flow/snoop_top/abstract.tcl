# ============================================================================
# abstract.tcl : snoop_top LEF and timing views for the chip
# ============================================================================

source [file dirname [info script]]/setup.tcl

# One corner a session, since a view written with several corners loaded
# takes the slow clock-to-output at every corner
set corner [flow_setting VIEW_CORNER slow]

read_block_libraries $corner
read_db $layout_dir/final.odb
set_platform_rc
read_spef $layout_dir/final.spef

# The views leave out the port drivers, whose delay would else be counted
# into every arc
set ::clock_tree_built 1
set ::writing_timing_views 1
read_sdc $block_sdc

write_timing_model -library_name ${block}_$corner $layout_dir/${block}_$corner.lib

# The band's routing obstruction steers the top's own router only. The LEF
# leaves the band open, because the chip's fabric routes across it.
if {$corner eq "slow"} {
  set db_block [ord::get_db_block]
  set die [$db_block getDieArea]
  foreach obstruction [$db_block getObstructions] {
    set box [$obstruction getBBox]
    if {[[$box getTechLayer] getName] eq "M6"
        && [$box xMin] <= [$die xMin] && [$box xMax] >= [$die xMax]} {
      odb::dbObstruction_destroy $obstruction
    }
  }
  write_abstract_lef $layout_dir/$block.lef
}
