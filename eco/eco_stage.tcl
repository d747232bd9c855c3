# ============================================================================
# eco_stage.tcl : metal-only netlist patch on a routed level
# ============================================================================

# ECO_LEVEL names the level, ECO_BASE the folder of its released
# database and ECO_PATCH the patch. FLOW_LAYOUT_DIR points the level's
# settings at the ECO folder, which receives the patched database.
set level      $::env(ECO_LEVEL)
set base_dir   $::env(ECO_BASE)
set patch_file $::env(ECO_PATCH)

source flow/$level/setup.tcl

if {[file normalize $layout_dir] eq [file normalize $base_dir]} {
  error "eco: FLOW_LAYOUT_DIR must name the ECO folder, not the base $base_dir"
}
file mkdir $layout_dir

# ----------------------------------------------------------------------------
# Patch file
# ----------------------------------------------------------------------------

# spare INSTANCE PIN=SIGNAL ... OUTPIN=NEW_NET
# load  INSTANCE/PIN NET
proc read_patch {file_name} {
  set steps {}
  set file [open $file_name]
  set number 0
  while {[gets $file line] >= 0} {
    incr number
    regsub {#.*$} $line {} line
    set words [regexp -all -inline {\S+} $line]
    if {![llength $words]} {
      continue
    }
    switch -- [lindex $words 0] {
      spare {
        if {[llength $words] < 3} {
          error "eco: $file_name:$number: a spare line needs an instance and pins"
        }
        set pins {}
        foreach word [lrange $words 2 end] {
          if {![regexp {^(\w+)=(\S+)$} $word -> pin signal]} {
            error "eco: $file_name:$number: cannot read '$word'"
          }
          lappend pins $pin $signal
        }
        lappend steps [list spare [lindex $words 1] $pins $number]
      }
      load {
        if {[llength $words] != 3 || ![regexp {^(.+)/(\w+)$} [lindex $words 1] -> inst pin]} {
          error "eco: $file_name:$number: a load line is 'load INSTANCE/PIN NET'"
        }
        lappend steps [list load $inst [list $pin [lindex $words 2]] $number]
      }
      default {
        error "eco: $file_name:$number: unknown step '[lindex $words 0]'"
      }
    }
  }
  close $file
  if {![llength $steps]} {
    error "eco: $file_name holds no step"
  }
  return $steps
}

# The database escapes the brackets of flattened names
proc find_instance {name} {
  set db_block [ord::get_db_block]
  foreach candidate [list $name [string map {[ \\[ ] \\]} $name]] {
    set inst [$db_block findInst $candidate]
    if {$inst ne "NULL"} {
      return $inst
    }
  }
  error "eco: no instance $name"
}

proc find_iterm {inst pin} {
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL"} {
    error "eco: [$inst getName] has no pin $pin"
  }
  return $iterm
}

proc pin_name {inst pin} {
  return "[$inst getName]/$pin"
}

# ----------------------------------------------------------------------------
# Timing of the touched paths
# ----------------------------------------------------------------------------

proc slack_through {pin_name side corner} {
  set pins [get_pins -quiet $pin_name]
  if {![llength $pins]} {
    error "eco: the timer finds no pin $pin_name"
  }
  set paths [find_timing_paths -through $pins -path_delay $side -corner $corner -group_path_count 1]
  if {![llength $paths]} {
    return "unconstrained"
  }
  return [format %.1f [expr {[[lindex $paths 0] slack] * 1e12}]]
}

proc touched_slacks {pins} {
  set slacks {}
  foreach pin $pins {
    dict set slacks $pin [list [slack_through $pin max slow] [slack_through $pin min fast]]
  }
  return $slacks
}

proc worst_figures {} {
  return [list [format %.1f [expr {[sta::worst_slack_cmd max] * 1e12}]] \
    [format %.1f [expr {[sta::worst_slack_cmd min] * 1e12}]]]
}

proc load_timing {spef} {
  read_spef $spef
  read_sdc $::block_sdc
}

# ----------------------------------------------------------------------------
# Base database
# ----------------------------------------------------------------------------

set ::clock_tree_built 1
read_corner_libraries
read_db $base_dir/final.odb
set_platform_rc
load_timing $base_dir/final.spef

set steps [read_patch $patch_file]
set db_block [ord::get_db_block]

# A signal written INSTANCE/PIN names the net on that pin in the base
# database, whatever later lines of the patch move
set base_net [dict create]
foreach step $steps {
  lassign $step kind name pins number
  if {$kind eq "spare"} {
    foreach {pin signal} $pins {
      if {[regexp {^(.+)/(\w+)$} $signal -> source source_pin]} {
        set net [[find_iterm [find_instance $source] $source_pin] getNet]
        if {$net eq "NULL"} {
          error "eco: $patch_file:$number: $signal is on no net"
        }
        dict set base_net $signal $net
      }
    }
  }
}

# Pins on the paths that the patch touches: the driver of each net that
# gains a load, and each load that moves
proc driver_pin {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [pin_name [$iterm getInst] [[$iterm getMTerm] getName]]
    }
  }
  foreach bterm [$net getBTerms] {
    return [$bterm getName]
  }
  error "eco: net [$net getName] has no driver"
}

set timed_pins {}
foreach step $steps {
  lassign $step kind name pins
  if {$kind eq "load"} {
    lappend timed_pins [pin_name [find_instance $name] [lindex $pins 0]]
  }
}
foreach net [lsort -unique [dict values $base_net]] {
  lappend timed_pins [driver_pin $net]
}
set timed_pins [lsort -unique $timed_pins]
set slacks_before [touched_slacks $timed_pins]
set worst_before  [worst_figures]

# ----------------------------------------------------------------------------
# Patch
# ----------------------------------------------------------------------------

set_routing_layers -signal $signal_layers \
  -clock [expr {[info exists clock_routing_layers] ? $clock_routing_layers : $clock_layers}]
set_global_routing_layer_adjustment $signal_layers $route_adjustment
global_route -start_incremental

set new_nets      {}
set touched_nets  {}
set used_spares   {}
set ties_cut      {}
set changes       {}

proc connect_pin {iterm net} {
  set inst [$iterm getInst]
  set held [$inst isDoNotTouch]
  $inst setDoNotTouch 0
  set old [$iterm getNet]
  if {$old ne "NULL"} {
    set old_held [$old isDoNotTouch]
    $old setDoNotTouch 0
    $iterm disconnect
    $old setDoNotTouch $old_held
  }
  $iterm connect $net
  $inst setDoNotTouch $held
  return $old
}

foreach step $steps {
  lassign $step kind name pins number
  if {$kind eq "load"} {
    lassign $pins pin net_name
    set inst  [find_instance $name]
    set net   [$db_block findNet $net_name]
    if {$net eq "NULL"} {
      error "eco: $patch_file:$number: no net $net_name"
    }
    set old [connect_pin [find_iterm $inst $pin] $net]
    lappend touched_nets $old $net
    lappend changes [format "load   %-40s %s -> %s" [pin_name $inst $pin] [$old getName] $net_name]
    continue
  }

  set inst [find_instance $name]
  if {![string match spare_* [$inst getName]]} {
    error "eco: $patch_file:$number: [$inst getName] is not a spare cell"
  }
  if {[lsearch -exact $used_spares [$inst getName]] >= 0} {
    error "eco: $patch_file:$number: [$inst getName] is used twice"
  }
  lappend used_spares [$inst getName]
  foreach {pin signal} $pins {
    set iterm [find_iterm $inst $pin]
    if {[$iterm isOutputSignal]} {
      if {[$db_block findNet $signal] ne "NULL"} {
        error "eco: $patch_file:$number: net $signal exists already"
      }
      set net [odb::dbNet_create $db_block $signal]
      connect_pin $iterm $net
      lappend new_nets $net
      lappend changes [format "output %-40s -> %s" [pin_name $inst $pin] $signal]
      continue
    }
    if {[dict exists $base_net $signal]} {
      set net [dict get $base_net $signal]
    } else {
      set net [$db_block findNet $signal]
      if {$net eq "NULL" || [lsearch -exact $new_nets $net] < 0} {
        error "eco: $patch_file:$number: $signal is no net made by an earlier spare line"
      }
    }
    set old [$iterm getNet]
    if {$old eq "NULL" || ![string match spare_*_low_* [$old getName]]} {
      error "eco: $patch_file:$number: [pin_name $inst $pin] is not on a spare tie"
    }
    connect_pin $iterm $net
    lappend ties_cut [list [pin_name $inst $pin] [$old getName]]
    lappend touched_nets $old $net
    lappend changes [format "input  %-40s %s -> %s" [pin_name $inst $pin] [$old getName] [$net getName]]
  }
}

# Every new net must drive a load
foreach net $new_nets {
  if {[llength [$net getITerms]] < 2} {
    error "eco: net [$net getName] has no load"
  }
}

# Wires of every net whose pins changed are drawn again
set rerouted [lsort -unique [concat $touched_nets $new_nets]]
foreach net $rerouted {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
global_route -end_incremental

# ----------------------------------------------------------------------------
# Detailed route
# ----------------------------------------------------------------------------

set bottom_layer [expr {[info exists route_bottom_layer] ? $route_bottom_layer : [lindex [split $signal_layers -] 0]}]
set top_layer    [expr {[info exists route_top_layer] ? $route_top_layer : [lindex [split $signal_layers -] 1]}]
set_thread_count $route_threads

# Both M6 bands stay free, held by the routing obstructions of the floorplan
detailed_route -output_drc $layout_dir/eco_drc.rpt \
  -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer -verbose 1
check_antennas -report_file $layout_dir/eco_antenna.rpt
global_connect
check_placement

set drc_file [open $layout_dir/eco_drc.rpt]
set drc_text [read $drc_file]
close $drc_file
set router_violations [regexp -all -line {^\s*violation type} $drc_text]
if {$router_violations == 0 && [string trim $drc_text] ne ""} {
  error "eco: no violation found in the router's non-empty eco_drc.rpt"
}

# The database and DEF are written before extraction, which drops the
# router's patches
save_stage final

# ----------------------------------------------------------------------------
# Timing on extracted wires
# ----------------------------------------------------------------------------

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $layout_dir/final.spef
load_timing $layout_dir/final.spef
set slacks_after [touched_slacks $timed_pins]
set worst_after  [worst_figures]

# ----------------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------------

set units [$db_block getDbUnitsPerMicron]
set report [list "Metal-only change on $level, from $base_dir/final.odb" ""]

lappend report "Spare cells used, by cluster"
set clusters {}
foreach name $used_spares {
  regexp {^(spare_\d+)_} $name -> cluster
  dict lappend clusters $cluster [regsub {^spare_\d+_} $name {}]
}
dict for {cluster members} $clusters {
  set box [[find_instance ${cluster}_tie_0] getBBox]
  lappend report [format "  %-10s at (%.2f, %.2f)  %s" $cluster \
    [expr {double([$box xMin]) / $units}] [expr {double([$box yMin]) / $units}] [join $members " "]]
}

lappend report "" "Spare inputs cut from their ties: [llength $ties_cut]"
foreach tie $ties_cut {
  lappend report [format "  %-40s %s" {*}$tie]
}

lappend report "" "Connections" {*}[lmap change $changes {string cat "  " $change}]

lappend report "" "Nets routed again: [llength $rerouted]"
set total_length 0.0
foreach net $rerouted {
  set wire [$net getWire]
  set length [expr {$wire eq "NULL" ? 0.0 : double([$wire getLength]) / $units}]
  set total_length [expr {$total_length + $length}]
  lappend report [format "  %-40s %8.2f um" [$net getName] $length]
}
lappend report [format "  %-40s %8.2f um" total $total_length]

lappend report "" "Slack of the touched paths (ps): setup at SS, hold at FF, func mode"
lappend report [format "  %-48s %10s %10s %10s %10s" Pin "setup 1.1" "setup 1.2" "hold 1.1" "hold 1.2"]
foreach pin $timed_pins {
  lassign [dict get $slacks_before $pin] setup_before hold_before
  lassign [dict get $slacks_after $pin] setup_after hold_after
  lappend report [format "  %-48s %10s %10s %10s %10s" $pin $setup_before $setup_after $hold_before $hold_after]
}
lappend report [format "  %-48s %10s %10s %10s %10s" "worst of the level" \
  [lindex $worst_before 0] [lindex $worst_after 0] [lindex $worst_before 1] [lindex $worst_after 1]]

lappend report "" "router violations $router_violations"
set out [open $layout_dir/eco.rpt w]
puts $out [join $report \n]
close $out
puts [join $report \n]

if {$router_violations} {
  error "eco: $router_violations router violations after the patch"
}
