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
# The slice's views carry each port register's own clock arrival, and the
# top's constraints give their arcs twice the early derate for the wire that
# a view lumps onto each pin. Hold into a slice then reads up to 6.3 ps
# better through the views than flat (run 046), so hold repair meets that
# much more than the 8 ps uncertainty at the slices' clock pins. It is never
# in force for the reports or the written constraints.
proc guard_slice_hold {} {
  set_clock_uncertainty -hold $::slice_hold_uncertainty [get_pins u_slice*/clk]
}

proc release_slice_hold {} {
  unset_clock_uncertainty -hold [get_pins u_slice*/clk]
}

# Setup guard at the credit counters
#
# The credit counters keep at least release 1.0's setup slack of 148.7 ps
# at SS (architecture plan, section 11), which a plain repair to zero does
# not hold once synthesis moves the steering logic. Setup repair meets a
# larger uncertainty at their clock pins. It is never in force for the
# reports or the written constraints.
proc guard_credit_setup {} {
  set pins [get_pins -quiet u_steer.credit_count_q*/CLK]
  if {[llength $pins] == 0} {
    error "credit setup guard: no credit counter clock pin found"
  }
  set_clock_uncertainty -setup $::credit_setup_uncertainty $pins
}

proc release_credit_setup {} {
  unset_clock_uncertainty -setup [get_pins u_steer.credit_count_q*/CLK]
}
