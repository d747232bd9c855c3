# ============================================================================
# check_standalone_sdc.tcl : standalone constraints against the project's own
# ============================================================================

# Arguments through the environment: CHECK_LEVEL, CHECK_MODE, CHECK_SDC (the
# standalone file), CHECK_OUT (work folder) and CHECK_TIMER (command of the
# timing sessions, openroad by default). The script runs under tclsh and
# starts one timing session for each set of constraints, as a copy of
# itself with CHECK_READ set.
set level     $::env(CHECK_LEVEL)
set mode      $::env(CHECK_MODE)
set out_dir   $::env(CHECK_OUT)
set script    [file normalize [info script]]
set tolerance 1.0

# ============================================================================
# Timing session at SS
# ============================================================================

if {[info exists ::env(CHECK_READ)]} {
  source flow/$level/setup.tcl
  read_platform_lef
  read_block_libraries slow
  read_verilog $layout_dir/final.v
  link_design $level
  read_spef $layout_dir/final.spef

  set ::SIGNOFF_MODE     $mode
  set ::clock_tree_built 1
  puts "constraints: $::env(CHECK_READ)"
  read_sdc $::env(CHECK_READ)
  puts "constraints read"
  set sta_recovery_removal_checks_enabled 1
  set sta_gated_clock_checks_enabled      1

  # The project's constraints ask for clock arrivals, after which the
  # timer keeps stale reduced models of the loaded nets. The parasitics
  # are therefore read again, as the sign-off does.
  read_spef $layout_dir/final.spef

  set figures [open $::env(CHECK_FIGURES) w]
  puts $figures [list worst [worst_slack -max] [worst_slack -min]]

  # Unconstrained endpoints, as check_setup finds them
  set unconstrained 0
  foreach finding [sta::check_timing_cmd 0 0 0 0 1 0 0] {
    incr unconstrained [expr {[llength $finding] - 1}]
  }
  puts $figures [list unconstrained $unconstrained]

  # Slack at each port, the worst of the paths through it
  foreach port [get_ports *] {
    puts $figures [list port [get_full_name $port] [get_property $port slack_max] [get_property $port slack_min]]
  }
  puts $figures end
  close $figures
  exit 0
}

# ============================================================================
# Text of the standalone file
# ============================================================================

set standalone $::env(CHECK_SDC)
set faults {}

proc fault {text} {
  lappend ::faults $text
  puts "FAIL  $text"
}

if {![file readable $standalone]} {
  puts "FAIL  $standalone cannot be read"
  puts "STANDALONE SDC FAIL for $level in mode $mode"
  exit 1
}

# Nothing may depend on a file or a helper at this site
set file [open $standalone]
set number 0
foreach line [split [read $file] \n] {
  incr number
  if {[regexp {(^|[\s;\[\{])(source|proc)\s} $line] || [regexp {(^|[^\w./-])/opt\M} $line]} {
    fault "$standalone line $number: [string range $line 0 79]"
  }
}
close $file

# ============================================================================
# Both sets of constraints
# ============================================================================

set timer [expr {[info exists ::env(CHECK_TIMER)] ? $::env(CHECK_TIMER) : "openroad"}]
set project [dict get [list func constraints/$level.sdc shift constraints/${level}_shift.sdc] $mode]

proc session {name sdc_file} {
  set stem    $::out_dir/${::level}_${::mode}_$name
  set ::env(CHECK_READ)    $sdc_file
  set ::env(CHECK_FIGURES) $stem.figures
  file delete $stem.figures
  if {[catch {exec {*}$::timer -no_init -exit $::script > $stem.log 2>@1}]} {
    fault "the $name session ended in error, see $stem.log"
  }

  # Reading the file must not warn, since a name that matches nothing is
  # only a warning
  set log [open $stem.log]
  set reading 0
  foreach line [split [read $log] \n] {
    if {[string match "constraints: *" $line]} {
      set reading 1
    } elseif {$line eq "constraints read"} {
      set reading 0
    } elseif {$reading && [regexp -nocase {^\[?(warning|error)} $line]} {
      fault "$name constraints: $line"
    }
  }
  close $log

  set result [dict create]
  if {![file readable $stem.figures]} {
    fault "the $name session wrote no figures"
    return $result
  }
  set figures [open $stem.figures]
  set ended 0
  foreach line [split [read $figures] \n] {
    switch -- [lindex $line 0] {
      worst         { dict set result worst [lrange $line 1 2] }
      unconstrained { dict set result unconstrained [lindex $line 1] }
      port          { dict set result port [lindex $line 1] [lrange $line 2 3] }
      end           { set ended 1 }
      ""            { }
      default       { fault "$stem.figures: unparsed line: $line" }
    }
  }
  close $figures
  if {!$ended} {
    fault "$stem.figures is cut short"
  }
  return $result
}

# Difference in ps, or -1 where one side has no number
proc difference {first second} {
  if {$first eq $second} {
    return 0.0
  }
  if {![string is double -strict $first] || ![string is double -strict $second]} {
    return -1
  }
  return [expr {abs($first - $second)}]
}

proc shown {value} {
  if {[string is double -strict $value] && abs($value) < 1e20} {
    return [format %.3f $value]
  }
  return $value
}

set own   [session project $project]
set other [session standalone $standalone]

# ============================================================================
# Comparison
# ============================================================================

puts "Standalone constraints of $level in mode $mode, read back at SS"
puts [format "%-26s %14s %14s" Figure Project Standalone]
if {[dict exists $own worst] && [dict exists $other worst]} {
  foreach label {"worst setup (ps)" "worst hold (ps)"} index {0 1} {
    set first  [lindex [dict get $own worst] $index]
    set second [lindex [dict get $other worst] $index]
    puts [format "%-26s %14s %14s" $label [shown $first] [shown $second]]
    if {![string is double -strict $first] || abs($first) > 1e20} {
      fault "$label: the project's constraints time no path"
    }
    set apart [difference $first $second]
    if {$apart < 0 || $apart > $tolerance} {
      fault "$label differs by more than $tolerance ps"
    }
  }
}

if {[dict exists $own unconstrained] && [dict exists $other unconstrained]} {
  set first  [dict get $own unconstrained]
  set second [dict get $other unconstrained]
  puts [format "%-26s %14s %14s" "unconstrained endpoints" $first $second]
  if {$first != $second} {
    fault "unconstrained endpoints differ"
  }
}

# Port slacks
if {[dict exists $own port] && [dict exists $other port]} {
  set ports [dict get $own port]
  set largest 0.0
  set where   none
  dict for {port slacks} $ports {
    if {![dict exists $other port $port]} {
      fault "port $port is missing from the standalone session"
      continue
    }
    foreach check {setup hold} first $slacks second [dict get $other port $port] {
      set apart [difference $first $second]
      if {$apart < 0 || $apart > $tolerance} {
        fault "$check slack at port $port: $first against $second"
      } elseif {$apart > $largest} {
        set largest $apart
        set where   "$check at $port"
      }
    }
  }
  puts [format "%-26s %14d %14d" "ports compared" [dict size $ports] [dict size [dict get $other port]]]
  puts [format "largest port difference within %.1f ps: %.3f ps (%s)" $tolerance $largest $where]
}

if {[llength $faults]} {
  puts "STANDALONE SDC FAIL for $level in mode $mode, faults: [llength $faults]"
  exit 1
}
puts "STANDALONE SDC PASS for $level in mode $mode"
exit 0
