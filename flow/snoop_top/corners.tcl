# ============================================================================
# corners.tcl : snoop_top stages loaded at the slow and fast corners
# ============================================================================

# Setup is repaired at SS and hold at SS and FF, so the stages after
# placement load both corners.
proc load_stage_corners {stage {sdc_file ""}} {
  if {$sdc_file eq ""} {
    set sdc_file $::block_sdc
  }
  define_corners slow fast
  foreach corner {slow fast} {
    foreach lib [concat [platform_libraries $corner] $::block_liberty($corner)] {
      read_liberty -corner $corner $lib
    }
  }
  read_db $::layout_dir/$stage.odb
  set ::clock_tree_built 1
  read_sdc $sdc_file
  set_platform_rc
}

# Hold guard at the slices
#
# The slice's views now carry each port register's own clock arrival, and
# every input check reads hold as flat timing does. Paths that cross slice
# feedthroughs still read up to 10.7 ps better through the views than flat,
# because a view lumps the wire inside the slice onto its pin (run 046).
# Hold repair therefore meets that much more uncertainty at the slices'
# clock pins. It is never in force for the reports or the written
# constraints.
proc guard_slice_hold {} {
  set_clock_uncertainty -hold $::slice_hold_uncertainty [get_pins u_slice*/clk]
}

proc release_slice_hold {} {
  unset_clock_uncertainty -hold [get_pins u_slice*/clk]
}
