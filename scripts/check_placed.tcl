# ============================================================================
# check_placed.tcl : constraints, macros and supplies of a placed block
# ============================================================================

# Arguments through the environment: CHECK_BLOCK, CHECK_STAGE, and
# CHECK_DEF or CHECK_SDC to check another DEF or SDC of the same block
set block_name $::env(CHECK_BLOCK)
source flow/$block_name/setup.tcl

set def_file $layout_dir/$::env(CHECK_STAGE).def
if {[info exists ::env(CHECK_DEF)]} {
  set def_file $::env(CHECK_DEF)
}
if {[info exists ::env(CHECK_SDC)]} {
  set block_sdc $::env(CHECK_SDC)
}

set failures 0

proc result {name passed detail} {
  global failures
  if {$passed} {
    puts [format "PASS  %-22s %s" $name $detail]
  } else {
    puts [format "FAIL  %-22s %s" $name $detail]
    incr failures
  }
}

# ============================================================================
# Design
# ============================================================================

read_platform_lef
read_block_libraries slow
read_def $def_file
set_platform_rc

set db_block [ord::get_db_block]

# ============================================================================
# Constraints
# ============================================================================

# Every object that the SDC names must exist. The timer only warns on a
# name that matches nothing, so each query is wrapped to count the misses.
set unmatched {}
foreach command {get_ports get_pins get_cells get_nets get_clocks} {
  rename $command original_$command
  proc $command {args} [format {
    set found [original_%s {*}$args]
    if {[llength $found] == 0} {
      lappend ::unmatched "%s $args"
    }
    return $found
  } $command $command]
}
read_sdc $block_sdc
foreach command {get_ports get_pins get_cells get_nets get_clocks} {
  rename $command {}
  rename original_$command $command
}
result sdc_names [expr {[llength $unmatched] == 0}] \
  "[llength $unmatched] queries match nothing [lrange $unmatched 0 4]"

estimate_parasitics -placement

# Unconstrained endpoints, loops, clock faults and missing port delays, as
# the timer sees them. check_setup returns 1 when it is clean.
set setup_clean [check_setup -verbose -no_input_delay -no_output_delay -multiple_clock \
  -unconstrained_endpoints -loops -generated_clocks]
result constrained [expr {$setup_clean == 1}] "check_setup [expr {$setup_clean == 1 ? "clean" : "lists faults above"}]"

# Unclocked registers apart, because a spare flop's clock pin is tied on
# purpose. Any other unclocked pin, or a line that names no pin, fails.
sta::redirect_string_begin
check_setup -no_clock -verbose
set unclocked_text [sta::redirect_string_end]
set unclocked {}
set tied 0
foreach line [split $unclocked_text \n] {
  set pin [string trim $line]
  if {$pin eq "" || [string match "Warning: There are * unclocked register/latch pins." $pin]} {
    continue
  }
  set slash [string last / $pin]
  set inst [$db_block findInst [string range $pin 0 [expr {$slash - 1}]]]
  set driver ""
  if {$inst ne "NULL" && [string match spare_* [$inst getName]]} {
    set net [[$inst findITerm [string range $pin [expr {$slash + 1}] end]] getNet]
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [[[$iterm getInst] getMaster] getName]
      }
    }
  }
  if {[string match TIE* $driver]} {
    incr tied
  } else {
    lappend unclocked $pin
  }
}
result clocked [expr {[llength $unclocked] == 0}] \
  "[llength $unclocked] unclocked register pins [lrange $unclocked 0 4], $tied tied spare flop clocks"

# ============================================================================
# Macros
# ============================================================================

set die [$db_block getDieArea]
set macro_faults {}
set macros {}
foreach inst [$db_block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  lappend macros $inst
  set box [$inst getBBox]
  if {[$inst getPlacementStatus] ne "FIRM" && [$inst getPlacementStatus] ne "LOCKED"} {
    lappend macro_faults "[$inst getName] is [$inst getPlacementStatus]"
  }
  if {[$box xMin] < [$die xMin] || [$box yMin] < [$die yMin] ||
      [$box xMax] > [$die xMax] || [$box yMax] > [$die yMax]} {
    lappend macro_faults "[$inst getName] leaves the die"
  }
}
for {set first 0} {$first < [llength $macros]} {incr first} {
  for {set second [expr {$first + 1}]} {$second < [llength $macros]} {incr second} {
    set a [[lindex $macros $first] getBBox]
    set b [[lindex $macros $second] getBBox]
    if {[$a xMin] < [$b xMax] && [$b xMin] < [$a xMax] &&
        [$a yMin] < [$b yMax] && [$b yMin] < [$a yMax]} {
      lappend macro_faults "[[lindex $macros $first] getName] overlaps [[lindex $macros $second] getName]"
    }
  }
}
result macros [expr {[llength $macro_faults] == 0}] \
  "[llength $macros] macros, [llength $macro_faults] faults [lrange $macro_faults 0 3]"

# ============================================================================
# Supplies
# ============================================================================

set open_supplies {}
foreach inst [$db_block getInsts] {
  foreach iterm [$inst getITerms] {
    set signal_type [[$iterm getMTerm] getSigType]
    if {$signal_type ne "POWER" && $signal_type ne "GROUND"} {
      continue
    }
    set net [$iterm getNet]
    if {$net eq "NULL" || ![$net isSpecial]} {
      lappend open_supplies "[$inst getName]/[[$iterm getMTerm] getName]"
    }
  }
}
result supplies [expr {[llength $open_supplies] == 0}] \
  "[llength $open_supplies] supply pins unconnected [lrange $open_supplies 0 3]"

puts "check_placed $block_name: $failures FAILED"
if {$failures > 0} {
  exit 1
}
