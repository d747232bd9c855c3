# ============================================================================
# flat_timing.tcl : flat timing of both levels and per-slice bus slack
# ============================================================================

# Arguments through the environment:
#   FLAT_STEP       time (default), report to join a mode's two corners, or
#                   estimate to write a placed level's SPEF
#   FLAT_MODE       func or shift
#   FLAT_CORNER     slow or fast, one a session
#   FLAT_TOP_V, FLAT_TOP_SPEF, FLAT_SLICE_V, FLAT_SLICE_SPEF   inputs
#   FLAT_SOURCE     words for the report's first line (routed, or placed)
#   FLAT_EXTRA_SDC  constraints read after the mode's own
#   FLAT_OUT        folder of the reports
source flow/snoop_top/setup.tcl

proc setting {name {default ""}} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  if {$default eq ""} {
    error "$name is not set"
  }
  return $default
}

set step    [setting FLAT_STEP time]
set out_dir [setting FLAT_OUT build/flat_timing]
file mkdir $out_dir

# ============================================================================
# Estimated parasitics of a placed level
# ============================================================================

# Stands in for extraction until a level is routed. The level's own setup
# names its libraries and database.
if {$step eq "estimate"} {
  set level [setting FLAT_LEVEL]
  set stage [setting FLAT_STAGE]
  source flow/$level/setup.tcl
  read_block_libraries slow
  read_db $layout_dir/$stage.odb
  set_platform_rc
  estimate_parasitics -placement -spef_file $out_dir/${level}_$stage.spef
  write_verilog $out_dir/${level}_$stage.v
  exit 0
}

# ============================================================================
# Report of a mode
# ============================================================================

# Joins the figures of the two corner sessions of a mode. A figure that is
# missing, unparsed or negative fails.
set mode [setting FLAT_MODE func]

if {$step eq "report"} {
  proc show {value} {
    if {$value eq ""} {
      return "no path"
    }
    return [format "%.1f ps" $value]
  }

  set figures {}
  set references {}
  set failed 0
  foreach corner {slow fast} {
    set name $out_dir/${mode}_$corner.txt
    if {![file exists $name]} {
      puts "flat: $name is missing"
      incr failed
      continue
    }
    set file [open $name]
    foreach line [split [string trim [read $file]] \n] {
      if {[lindex $line 0] eq "reference"} {
        lappend references [lrange $line 1 end]
      } else {
        lassign $line item check value
        dict set figures $item "$check $corner" $value
      }
    }
    close $file
  }

  proc figure {item column} {
    upvar failed failed figures figures
    set value ""
    if {[dict exists $figures $item $column]} {
      set value [dict get $figures $item $column]
    }
    if {![string is double -strict $value] || $value < 0} {
      incr failed
    }
    return [show $value]
  }

  set buses {}
  foreach index {0 1 2 3} {
    lappend buses "command to slice $index"
  }
  foreach index {0 1 2 3} {
    lappend buses "response from slice $index"
  }
  set paths {"between registers" "from input ports" "to output ports"}
  set gates {"top's clock gates" "slices' clock gates"}

  # Every clock gate's enable keeps one setup margin at SS, on top of the
  # gate's own check and its earlier clock, whatever drives the enable
  set gate_margin [setting FLAT_GATE_MARGIN 30]
  set columns {{setup slow} {hold slow} {hold fast}}

  set source [setting FLAT_SOURCE "routed netlists with extracted parasitics"]
  set report [open $out_dir/$mode.rst w]
  puts $report "Flat timing of snoop_top in mode $mode, from $source."
  puts $report ""
  set rule "====================== ==================== ==================== ===================="
  foreach {title rows} [list Bus $buses Paths $paths "Gate enables" $gates] {
    puts $report $rule
    puts $report [format "%-22s %-20s %-20s %-20s" $title "Setup at SS" "Hold at SS" "Hold at FF"]
    puts $report $rule
    foreach row $rows {
      set cells [list $row]
      foreach column $columns {
        lappend cells [figure $row $column]
      }
      puts $report [format "%-22s %-20s %-20s %-20s" {*}$cells]
    }
    puts $report $rule
    puts $report ""
  }

  foreach row $gates {
    set value ""
    if {[dict exists $figures $row {setup slow}]} {
      set value [dict get $figures $row {setup slow}]
    }
    if {[string is double -strict $value] && $value < $gate_margin} {
      puts "flat: $row keep [show $value] of setup at SS, under the margin of $gate_margin ps"
      incr failed
    }
  }
  puts $report "Clock gate enables keep a setup margin of $gate_margin ps at SS beyond the gate's own check."
  puts $report ""

  if {![llength $references]} {
    puts "flat: no port budget reference"
    incr failed
  }
  puts $report "Port budgets count from the register nearest the mean clock arrival at the top's own registers."
  puts $report ""
  set rule "======== ====== ============ =================================================================="
  puts $report $rule
  puts $report [format "%-8s %-6s %-12s %s" Clock Corner "Mean arrival" "Reference clock pin"]
  puts $report $rule
  foreach clock [lsort -unique [lmap reference $references {lindex $reference 0}]] {
    foreach corner {slow fast} {
      set found [lsearch -inline -all -index 1 [lsearch -inline -all -index 0 $references $clock] $corner]
      if {[llength $found] != 1} {
        puts "flat: clock $clock has no port budget reference at $corner"
        incr failed
        continue
      }
      lassign [lindex $found 0] clock corner mean pin
      puts $report [format "%-8s %-6s %-12s %s" $clock $corner [show $mean] $pin]
    }
  }
  puts $report $rule
  close $report

  set summary [open $out_dir/$mode.rst]
  puts [read $summary]
  close $summary
  if {$failed} {
    puts "FLAT TIMING FAIL: $failed figures missed or had no path in mode $mode"
    exit 1
  }
  puts "FLAT TIMING PASS in mode $mode"
  exit 0
}

# ============================================================================
# Design
# ============================================================================

set corner     [setting FLAT_CORNER slow]
set sdc_file   [dict get {func constraints/snoop_top.sdc shift constraints/snoop_top_shift.sdc} $mode]
set way_macro  fakeram7_128x64
set figures_file $out_dir/${mode}_$corner.txt
file delete $figures_file

# One corner a session, as sign-off times them. The register that port
# budgets count from is chosen at each corner alone.
define_corners $corner
foreach lib [platform_libraries $corner] {
  read_liberty -corner $corner $lib
}
foreach macro [list $xlate_macro $rob_macro $way_macro] {
  read_liberty -corner $corner $platform_dir/lib/NLDM/$macro.lib
}

read_verilog [setting FLAT_SLICE_V]
read_verilog [setting FLAT_TOP_V]
link_design snoop_top

read_spef [setting FLAT_TOP_SPEF]
foreach slice {u_slice0 u_slice1 u_slice2 u_slice3} {
  read_spef -path $slice [setting FLAT_SLICE_SPEF]
}

# Sign-off's view of the mode: test inputs held, clocks propagated
set ::SIGNOFF_MODE $mode
set ::clock_tree_built 1

# Port budgets count from the register nearest the mean clock arrival. The
# top's sign-off sees the slices as timing views, so the mean there is over
# the top's own registers. The slices' registers are hidden from register
# queries while the constraints are read, which gives the same reference.
# Sign-off leaves the macros out by their layout, which is not read here,
# so the top's macros are hidden by name.
rename all_registers all_registers_of_both_levels
proc all_registers {args} {
  set found {}
  foreach pin [all_registers_of_both_levels {*}$args] {
    if {[string match u_slice*/* [get_full_name $pin]]
        || [get_property [$pin instance] ref_name] in [list $::xlate_macro $::rob_macro]} {
      continue
    }
    lappend found $pin
  }
  return $found
}

read_sdc $sdc_file

set references {}
foreach clock [all_clocks] {
  set name [get_full_name $clock]
  set pin [dict get [at_mean_arrival $name] -reference_pin]
  lappend references [list reference $name $corner [mean_clock_arrival $name] [get_full_name $pin]]
}

rename all_registers {}
rename all_registers_of_both_levels all_registers

# The way macros have a typical view only, like the register files
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */$way_macro]
set_timing_derate -late  1.10 -cell_delay [get_lib_cells */$way_macro]

if {[info exists ::env(FLAT_EXTRA_SDC)] && $::env(FLAT_EXTRA_SDC) ne ""} {
  puts "flat: extra constraints from $::env(FLAT_EXTRA_SDC)"
  source $::env(FLAT_EXTRA_SDC)
}

# ============================================================================
# Slack
# ============================================================================

proc worst_slack {delay args} {
  set worst ""
  foreach path [find_timing_paths -path_delay $delay -corner $::corner -sort_by_slack \
      -group_path_count 1 {*}$args] {
    set slack [get_property $path slack]
    if {$worst eq "" || $slack < $worst} {
      set worst $slack
    }
  }
  return $worst
}

proc worst_internal_slack {delay} {
  foreach path [find_timing_paths -path_delay $delay -corner $::corner -sort_by_slack \
      -group_path_count 2000 -endpoint_path_count 1] {
    if {![get_property [get_property $path startpoint] is_port]
        && ![get_property [get_property $path endpoint] is_port]} {
      return [get_property $path slack]
    }
  }
  return ""
}

proc lane_pins {slice port width} {
  set pins {}
  for {set bit 0} {$bit < $width} {incr bit} {
    lappend pins [get_pins $slice/$port\[$bit\]]
  }
  return $pins
}

# Enable pins of the clock gates, the top's own and those inside the slices
proc gate_enable_pins {inside_slices} {
  set pins {}
  foreach cell [get_cells -hierarchical -filter "ref_name =~ ICG*"] {
    set name [get_full_name $cell]
    if {[string match u_slice* $name] == $inside_slices} {
      lappend pins [get_pins $name/ENA]
    }
  }
  if {![llength $pins]} {
    puts "FLAT TIMING FAIL: no clock gate found ([expr {$inside_slices ? "slices" : "top"}])"
    exit 1
  }
  return $pins
}

set inputs  [all_inputs -no_clocks]
set outputs [all_outputs]
set checks  [dict get {slow {{setup max} {hold min}} fast {{hold min}}} $corner]

set figures [open $figures_file.part w]
foreach check $checks {
  lassign $check type delay
  foreach index {0 1 2 3} {
    puts $figures [list "command to slice $index" $type \
      [worst_slack $delay -through [lane_pins u_slice$index west_cmd_in 72]]]
    puts $figures [list "response from slice $index" $type \
      [worst_slack $delay -through [lane_pins u_slice$index west_rsp_out 40]]]
  }
  puts $figures [list "between registers" $type [worst_internal_slack $delay]]
  puts $figures [list "from input ports" $type [worst_slack $delay -from $inputs]]
  puts $figures [list "to output ports" $type [worst_slack $delay -to $outputs]]
  puts $figures [list "top's clock gates" $type [worst_slack $delay -to [gate_enable_pins 0]]]
  puts $figures [list "slices' clock gates" $type [worst_slack $delay -to [gate_enable_pins 1]]]

  set paths_file $out_dir/${mode}_${type}_$corner.rpt
  report_checks -path_delay $delay -corner $corner -group_path_count 5 > $paths_file
  report_checks -path_delay $delay -corner $corner -from $inputs >> $paths_file
  report_checks -path_delay $delay -corner $corner -to $outputs >> $paths_file
}
foreach reference $references {
  puts $figures $reference
}
close $figures
file rename -force $figures_file.part $figures_file
puts "flat: figures of mode $mode at $corner in $figures_file"
exit 0
