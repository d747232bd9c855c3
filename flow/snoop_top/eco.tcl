# ============================================================================
# eco.tcl : snoop_top timing repair on the routed database
# ============================================================================

source [file dirname [info script]]/setup.tcl

set routed_stage 4_route
set eco_stage    5_eco

# ----------------------------------------------------------------------------
# Modes and corners
# ----------------------------------------------------------------------------

set ::clock_tree_built 1
read_corner_libraries
read_db $layout_dir/$routed_stage.odb
set_platform_rc

# Function mode keeps the two scenes of read_corner_libraries. The shift
# scenes are made before any parasitics are read, because a scene made
# later times bare pins.
set mode_sdc(func)    $block_sdc
set mode_sdc(shift)   $shift_sdc
set scene(func,slow)  slow
set scene(func,fast)  fast
set scene(shift,slow) shift_slow
set scene(shift,fast) shift_fast

set_mode func
set_mode shift
foreach corner {slow fast} {
  define_scene $scene(shift,$corner) -mode shift \
    -liberty [concat [platform_libraries $corner] $block_liberty($corner)]
}
set_mode func

# ----------------------------------------------------------------------------
# Timing on extracted wires
# ----------------------------------------------------------------------------

# The rules hold a single model, so one SPEF serves both corners
proc extract_routed {spef} {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::platform_dir/rcx_patterns.rules
  write_spef $spef
  read_spef $spef
}

proc timing_figures {} {
  set figures {}
  foreach mode {func shift} {
    foreach check {setup hold} {
      foreach corner {slow fast} {
        set side [expr {$check eq "setup" ? "-max" : "-min"}]
        dict set figures "$mode $check $::corner_tag($corner)" \
          [worst_slack $side -scene $::scene($mode,$corner)]
      }
    }
  }
  dict set figures "max slew violations"        [sta::max_slew_violation_count]
  dict set figures "max capacitance violations" [sta::max_capacitance_violation_count]
  return $figures
}

# Setup fails below 0 at SS, hold below the target at either corner
proc failing_checks {figures hold_target} {
  set failing {}
  dict for {check value} $figures {
    switch -glob -- $check {
      "* setup SS" { set fails [expr {$value < 0}] }
      "* setup *"  { set fails 0 }
      "* hold *"   { set fails [expr {$value < $hold_target}] }
      default      { set fails [expr {$value > 0}] }
    }
    if {$fails} {
      lappend failing $check
    }
  }
  return $failing
}

# ----------------------------------------------------------------------------
# Cells, nets and report
# ----------------------------------------------------------------------------

proc cell_state {inst} {
  return [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
}

proc cell_snapshot {} {
  set cells {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![name_matches [[$inst getMaster] getName] $::filler_cells]} {
      dict set cells [$inst getName] [cell_state $inst]
    }
  }
  return $cells
}

# A net counts as changed when a pin joins or leaves it, or when a cell on
# it moves or is resized
proc net_snapshot {} {
  set nets {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net isSpecial]} {
      continue
    }
    set pins {}
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      lappend pins [list [$inst getName] [[$iterm getMTerm] getName] {*}[cell_state $inst]]
    }
    dict set nets [$net getName] [lsort $pins]
  }
  return $nets
}

proc figure_text {check value} {
  if {[string match "max *" $check]} {
    return [format %10d [expr {int($value)}]]
  }
  return [format %10.1f $value]
}

proc write_report {file_name lines} {
  set out [open $file_name w]
  puts $out [join $lines \n]
  close $out
}

# ----------------------------------------------------------------------------
# Routed top
# ----------------------------------------------------------------------------

# The SDC follows the parasitics, because its port budgets name the register
# nearest the tree's mean arrival
set spef $layout_dir/${eco_stage}_routed.spef
extract_routed $spef
foreach mode {func shift} {
  read_sdc -mode $mode $mode_sdc($mode)
}
set routed [timing_figures]

# For a trial of the repair on a design that passes, FLOW_ECO_TEST_HOLD_MARGIN
# makes hold fail below that slack (ps) and raises the repair's hold margin
# to it. The flow never sets it.
set hold_target [flow_setting ECO_TEST_HOLD_MARGIN $eco_hold_target]
set repair_hold_margin [expr {max($hold_margin, $hold_target)}]
set failing [failing_checks $routed $hold_target]

set report [list "ECO of $block on $routed_stage"]
if {[info exists ::env(FLOW_ECO_TEST_HOLD_MARGIN)]} {
  lappend report "TEST ONLY: hold fails below $hold_target ps (FLOW_ECO_TEST_HOLD_MARGIN)"
}
lappend report ""

# ----------------------------------------------------------------------------
# Nothing fails
# ----------------------------------------------------------------------------

if {![llength $failing]} {
  # The copy takes the time of writing, so that make does not run the
  # stage again until its inputs change
  file copy -force $layout_dir/$routed_stage.odb $layout_dir/$eco_stage.odb
  file mtime $layout_dir/$eco_stage.odb [clock seconds]
  lappend report [format "%-28s %10s" Check Routed]
  dict for {check value} $routed {
    lappend report [format "%-28s %s" $check [figure_text $check $value]]
  }
  lappend report "" "no change"
  write_report $layout_dir/$eco_stage.rpt $report
  puts [join $report \n]
  exit
}

# ----------------------------------------------------------------------------
# Repair rounds
# ----------------------------------------------------------------------------

# Hold repair keeps 5 ps of setup in hand, because its buffers are timed on
# estimated wires until the router has drawn them. A second round repairs
# what the new wires still break. Both modes take the function mode's hold
# margin, because the larger shift margin of the clock tree stage covers
# routing that has since been done.
set eco_rounds    2
set setup_in_hand 5

set cells_routed [cell_snapshot]
set block_db [ord::get_db_block]
set_routing_layers -signal $signal_layers -clock $clock_layers
set_global_routing_layer_adjustment $signal_layers $route_adjustment

set figures $routed
set rerouted 0
for {set round 1} {$round <= $eco_rounds && [llength $failing]} {incr round} {
  puts "eco: round $round repairs [join $failing {, }]"
  lappend report "Round $round repairs [join $failing {, }]"
  set cells_before [cell_snapshot]
  set nets_before  [net_snapshot]

  # Changed nets are estimated on their global routes, the others keep
  # their extracted parasitics
  estimate_parasitics -global_routing
  read_spef $spef

  # Repair
  remove_fillers
  global_route -start_incremental
  if {[lsearch -glob $failing "max *"] >= 0} {
    repair_design
  }
  if {[lsearch -glob $failing "* setup *"] >= 0} {
    repair_timing -setup
  }
  if {[lsearch -glob $failing "* hold *"] >= 0} {
    foreach mode {func shift} {
      set_mode $mode
      guard_slice_hold
    }
    repair_timing -hold -hold_margin $repair_hold_margin -setup_margin $setup_in_hand
    foreach mode {func shift} {
      set_mode $mode
      release_slice_hold
    }
    set_mode func
  }

  # New and resized cells are legalized around the others
  set locked {}
  foreach inst [$block_db getInsts] {
    set name [$inst getName]
    if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $cells_before $name]
        && [dict get $cells_before $name] eq [cell_state $inst]} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  check_placement

  # Changed nets lose their wires
  set round_nets 0
  dict for {net_name pins} [net_snapshot] {
    if {[dict exists $nets_before $net_name] && [dict get $nets_before $net_name] eq $pins} {
      continue
    }
    incr round_nets
    set wire [[$block_db findNet $net_name] getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
  incr rerouted $round_nets
  puts "eco: round $round routes $round_nets nets again"
  global_route -end_incremental

  # Detailed route
  detailed_route -output_drc $layout_dir/${eco_stage}_drc.rpt \
    -bottom_routing_layer [lindex [split $signal_layers -] 0] \
    -top_routing_layer [lindex [split $signal_layers -] 1]
  check_antennas -report_file $layout_dir/${eco_stage}_antenna.rpt

  # Fill
  filler_placement $filler_cells
  check_placement
  global_connect

  set spef $layout_dir/${eco_stage}_round$round.spef
  extract_routed $spef
  set figures [timing_figures]
  set failing [failing_checks $figures $hold_target]
}


# ----------------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------------

lappend report "" [format "%-28s %10s %10s" Check Routed ECO]
dict for {check value} $routed {
  lappend report [format "%-28s %s %s" $check [figure_text $check $value] \
    [figure_text $check [dict get $figures $check]]]
}
if {[llength $failing]} {
  lappend report "" "still failing after $eco_rounds rounds: [join $failing {, }]"
}

set drc_file [open $layout_dir/${eco_stage}_drc.rpt]
set drc_text [read $drc_file]
close $drc_file
set router_violations [regexp -all -line {^\s*violation type} $drc_text]
if {$router_violations == 0 && [string trim $drc_text] ne ""} {
  error "eco: no violation found in the router's non-empty ${eco_stage}_drc.rpt"
}
lappend report "" "router violations $router_violations"

set cells_eco [cell_snapshot]
set changes {}
dict for {name cell} $cells_eco {
  set master [lindex $cell 0]
  if {![dict exists $cells_routed $name]} {
    lappend changes [format "added    %-44s %s" $name $master]
  } elseif {[lindex [dict get $cells_routed $name] 0] ne $master} {
    lappend changes [format "resized  %-44s %s -> %s" $name \
      [lindex [dict get $cells_routed $name] 0] $master]
  }
}
dict for {name cell} $cells_routed {
  if {![dict exists $cells_eco $name]} {
    lappend changes [format "removed  %-44s %s" $name [lindex $cell 0]]
  }
}
lappend report "" "[llength $changes] cells changed, $rerouted nets routed again"
puts [join $report \n]
write_report $layout_dir/$eco_stage.rpt [concat $report $changes]

# A stage that still fails leaves no database for the next one, only a
# copy to look at
if {[llength $failing] || $router_violations} {
  file delete $layout_dir/$eco_stage.odb
  write_db $layout_dir/${eco_stage}_failed.odb
  set reasons $failing
  if {$router_violations} {
    lappend reasons "$router_violations router violations"
  }
  error "eco: still failing after $eco_rounds rounds: [join $reasons {, }]"
}

write_db $layout_dir/$eco_stage.odb

