# ============================================================================
# abstract.tcl : snoop_slice LEF and timing views for the top
# ============================================================================

source [file dirname [info script]]/setup.tcl

# One corner a session, since a view written with several corners loaded
# takes the slow clock-to-output at every corner
set corner [flow_setting VIEW_CORNER slow]
set stage  [flow_setting ABSTRACT_STAGE 2_place]

read_block_libraries $corner
read_db $layout_dir/$stage.odb
set_platform_rc

# Views of a routed slice take the final stage's extracted wires and its
# own tree. Extraction on the saved final database annotates no wire, and
# views written that way read the tree 28 ps early at FF, so hold into the
# slice read too well at the top (run 046).
if {$stage eq "final"} {
  set ::clock_tree_built 1
  read_spef $layout_dir/final.spef
} else {
  estimate_parasitics -placement
}

# The views leave out the port drivers, whose delay would else be counted
# into every arc
set ::writing_timing_views 1
read_sdc $block_sdc

write_timing_model -library_name ${block}_$corner $layout_dir/${block}_$corner.lib

# The band obstructions steer the slice's own router. The LEF leaves both
# bands open, because the top routes its clock and test nets in its band.
# Shapes are written as drawn, since grown shapes merge into strips along
# the pin columns that leave the top no way in.
if {$corner eq "slow"} {
  set db_block [ord::get_db_block]
  foreach obstruction [$db_block getObstructions] {
    if {[[[$obstruction getBBox] getTechLayer] getName] eq "M6"} {
      odb::dbObstruction_destroy $obstruction
    }
  }
  write_abstract_lef -bloat_factor 0 $layout_dir/$block.lef
}
