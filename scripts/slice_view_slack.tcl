# ============================================================================
# slice_view_slack.tcl : slack at every slice input, by view or flat
# ============================================================================

# Arguments through the environment:
#   VIEW_SIDE     view (slices by their Liberty views) or flat (slice netlists)
#   VIEW_MODE     func or shift
#   VIEW_CORNER   slow or fast
#   VIEW_OUT      file of the slacks, one line a slice input pin
#   FLOW_SLICE_DIR  folder of the slice's netlist, parasitics and views
source flow/snoop_top/setup.tcl

proc setting {name} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    error "$name is not set"
  }
  return $::env($name)
}

set side   [setting VIEW_SIDE]
set mode   [setting VIEW_MODE]
set corner [setting VIEW_CORNER]
set out    [setting VIEW_OUT]
set sdc_file [dict get {func constraints/snoop_top.sdc shift constraints/snoop_top_shift.sdc} $mode]
set way_macro fakeram7_128x64

# ============================================================================
# Design
# ============================================================================

# One corner a session, as sign-off times them
foreach lib [platform_libraries $corner] {
  read_liberty $lib
}
foreach macro [list $xlate_macro $rob_macro $way_macro] {
  read_liberty $platform_dir/lib/NLDM/$macro.lib
}
if {$side eq "view"} {
  read_liberty $slice_dir/snoop_slice_$corner.lib
} elseif {$side eq "flat"} {
  read_verilog $slice_dir/final.v
} else {
  error "VIEW_SIDE is view or flat, not $side"
}
read_verilog $layout_dir/final.v
link_design snoop_top

read_spef $layout_dir/final.spef
if {$side eq "flat"} {
  foreach slice {u_slice0 u_slice1 u_slice2 u_slice3} {
    read_spef -path $slice $slice_dir/final.spef
  }
}

set ::SIGNOFF_MODE $mode
set ::clock_tree_built 1
read_sdc $sdc_file
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */$way_macro]
set_timing_derate -late  1.10 -cell_delay [get_lib_cells */$way_macro]

# Port budgets count from the mean clock arrival, which the slices' registers
# move in flat timing, so paths from and to the top's ports are left out on
# both sides
set data_inputs {}
foreach port [all_inputs] {
  if {[get_full_name $port] ni {clk hclk}} {
    lappend data_inputs $port
  }
}
set_false_path -from $data_inputs
set_false_path -to [all_outputs]

# ============================================================================
# Slack at the slice inputs
# ============================================================================

# A slice input drives the port buffer inside the slice, so in flat timing
# the slack of its leaf loads stands for the pin's
proc worse {first second} {
  if {$first eq "INF"} {
    return $second
  }
  if {$second eq "INF"} {
    return $first
  }
  return [expr {min($first, $second)}]
}

proc pin_slacks {pin} {
  if {$::side eq "view"} {
    set loads [list $pin]
  } else {
    set loads {}
    foreach load [get_pins -of_objects [get_nets [get_full_name $pin]] -filter "direction == input"] {
      if {![get_property [get_property $load instance] is_hierarchical]} {
        lappend loads $load
      }
    }
  }
  set hold INF
  set setup INF
  foreach load $loads {
    set hold [worse $hold [get_property $load slack_min]]
    set setup [worse $setup [get_property $load slack_max]]
  }
  return [list $hold $setup [llength $loads]]
}

set file [open $out w]
set count 0
foreach slice {u_slice0 u_slice1 u_slice2 u_slice3} {
  foreach pin [get_pins $slice/*] {
    if {[get_property $pin direction] ne "input"} continue
    set name [get_full_name $pin]
    if {[string match */clk $name]} continue
    lassign [pin_slacks $pin] hold setup loads
    if {$loads == 0} {
      error "$name reaches no leaf pin inside the slice"
    }
    puts $file "$name $hold $setup"
    incr count
  }
}
close $file
puts "slice_view_slack: $count slice inputs, $side, $mode, $corner"
if {$count == 0} {
  error "no slice input found"
}
