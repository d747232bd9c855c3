# ============================================================================
# check_floorplan.tcl : placed layout against the floorplan and scan targets
# ============================================================================

# Arguments through the environment: CHECK_BLOCK, CHECK_STAGE, and
# CHECK_DEF to check another DEF of the same block
set block_name $::env(CHECK_BLOCK)
source flow/$block_name/setup.tcl
read_platform_lef
set def_file $layout_dir/$::env(CHECK_STAGE).def
if {[info exists ::env(CHECK_DEF)]} {
  set def_file $::env(CHECK_DEF)
}
read_def $def_file

set db_block [ord::get_db_block]
set dbu      [$db_block getDbUnitsPerMicron]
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

proc um {value} {
  global dbu
  return [expr {$value / double($dbu)}]
}

proc overlaps {box y_low y_high} {
  return [expr {[um [$box yMax]] > $y_low && [um [$box yMin]] < $y_high}]
}

# ============================================================================
# Targets
# ============================================================================

array set target {
  slice_aspect_min       1.27
  slice_aspect_max       1.33
  slice_utilization      52.0
  utilization_tolerance   3.0
  channel_max            10.0
  band_share              0.3333
}
array set routing_top {
  snoop_slice M6
  snoop_top   M7
}

set die [$db_block getDieArea]
set die_width_um  [um [$die dx]]
set die_height_um [um [$die dy]]
set band_low_um   [expr {$die_height_um * $target(band_share)}]
set band_high_um  [expr {$die_height_um * (1 - $target(band_share))}]

# ============================================================================
# Outline and bands
# ============================================================================

set aspect [expr {$die_height_um / $die_width_um}]
if {$block_name eq "snoop_slice"} {
  result aspect_ratio \
    [expr {$aspect >= $target(slice_aspect_min) && $aspect <= $target(slice_aspect_max)}] \
    [format "%.3f (die %.3f x %.3f um)" $aspect $die_width_um $die_height_um]
}

# The flow's band must cover the middle third of the height
result reserved_band \
  [expr {$band_low <= $band_low_um + 0.1 && $band_high >= $band_high_um - 0.1}] \
  [format "flow %.2f-%.2f um, middle third %.2f-%.2f um" $band_low $band_high $band_low_um $band_high_um]

# ============================================================================
# Utilization and keep-outs
# ============================================================================

set core [$db_block getCoreArea]
set core_area [expr {[um [$core dx]] * [um [$core dy]]}]
set macro_area 0.0
set cell_area  0.0
set macro_boxes {}
set cells {}
foreach inst [$db_block getInsts] {
  set master [$inst getMaster]
  set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
  if {[$master getType] in {CORE_SPACER CORE_WELLTAP}} {
    continue
  }
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    lappend macro_boxes [list $inst [$inst getBBox]]
  } else {
    set cell_area [expr {$cell_area + $area}]
    lappend cells $inst
  }
}
set utilization [expr {100.0 * $cell_area / ($core_area - $macro_area)}]
# The target holds at placement. The tree, repair and port buffers add to
# it later, so a routed layout only has to fit.
if {$block_name eq "snoop_slice" && $::env(CHECK_STAGE) eq "2_place"} {
  result utilization \
    [expr {abs($utilization - $target(slice_utilization)) <= $target(utilization_tolerance)}] \
    [format "%.1f%% of the standard-cell area, target %.0f%%" $utilization $target(slice_utilization)]
} else {
  result utilization [expr {$utilization < 100.0}] [format "%.1f%% of the standard-cell area" $utilization]
}

set keepout_violations 0
foreach entry $macro_boxes {
  lassign $entry macro box
  set x_low  [expr {[um [$box xMin]] - $macro_keepout}]
  set x_high [expr {[um [$box xMax]] + $macro_keepout}]
  set y_low  [expr {[um [$box yMin]] - $macro_keepout}]
  set y_high [expr {[um [$box yMax]] + $macro_keepout}]
  if {[[$macro getMaster] getName] eq "snoop_slice"} {
    set x_low  [um [$box xMin]]
    set x_high [um [$box xMax]]
    set y_low  [um [$box yMin]]
    set y_high [um [$box yMax]]
  }
  foreach inst $cells {
    set cell_box [$inst getBBox]
    if {[um [$cell_box xMax]] > $x_low && [um [$cell_box xMin]] < $x_high &&
        [um [$cell_box yMax]] > $y_low && [um [$cell_box yMin]] < $y_high} {
      incr keepout_violations
    }
  }
}
result keepouts [expr {$keepout_violations == 0}] \
  "$keepout_violations cells inside a macro keep-out of $macro_keepout um"

# ============================================================================
# Macros
# ============================================================================

set wrong_orientation {}
foreach entry $macro_boxes {
  lassign $entry macro box
  set master_name [[$macro getMaster] getName]
  set centre_x [expr {([um [$box xMin]] + [um [$box xMax]]) / 2.0}]
  switch -- $master_name {
    snoop_slice {
      set wanted R0
    }
    fakeram7_128x64 {
      set wanted [expr {$centre_x < $die_width_um / 2.0 ? "MY" : "R0"}]
    }
    default {
      set wanted MY
    }
  }
  if {[$macro getOrient] ne $wanted} {
    lappend wrong_orientation "[$macro getName] [$macro getOrient] (wanted $wanted)"
  }
}
result macro_orientation [expr {[llength $wrong_orientation] == 0}] \
  "[llength $macro_boxes] macros[expr {[llength $wrong_orientation] ? ": [join $wrong_orientation {, }]" : ""}]"

# Channels west of each slice and east of the last
if {$block_name eq "snoop_top"} {
  set slice_edges {}
  foreach entry $macro_boxes {
    lassign $entry macro box
    if {[[$macro getMaster] getName] eq "snoop_slice"} {
      lappend slice_edges [list [um [$box xMin]] [um [$box xMax]]]
    }
  }
  set slice_edges [lsort -real -index 0 $slice_edges]
  set previous_east $top_region_width
  set widths {}
  foreach edge $slice_edges {
    lappend widths [format %.3f [expr {[lindex $edge 0] - $previous_east}]]
    set previous_east [lindex $edge 1]
  }
  lappend widths [format %.3f [expr {$die_width_um - $previous_east}]]
  set widest [tcl::mathfunc::max {*}$widths]
  set narrowest [tcl::mathfunc::min {*}$widths]
  result channel_widths [expr {$widest <= $target(channel_max) && $narrowest > 0}] \
    "[join $widths { }] um, at most $target(channel_max)"
}

# ============================================================================
# Pins
# ============================================================================

proc pin_box {bterm} {
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      return $box
    }
  }
  return ""
}

proc pin_edge {box} {
  global die_width_um die_height_um
  set x_low [um [$box xMin]]
  set x_high [um [$box xMax]]
  set y_low [um [$box yMin]]
  set y_high [um [$box yMax]]
  if {$x_low <= 0.001} { return west }
  if {$x_high >= $die_width_um - 0.001} { return east }
  if {$y_low <= 0.001} { return south }
  if {$y_high >= $die_height_um - 0.001} { return north }
  return inside
}

if {$block_name eq "snoop_slice"} {
  set pin_sides {
    west_cmd_in* west  west_rsp_out* west  scan_in* west
    east_cmd_out* east east_rsp_in* east   scan_out* east
    clk south rst_n south test_mode south scan_en south
  }
} else {
  set pin_sides {
    cmd_* west ack_* west clk west rst_n west
    upd_* north ahb_* north hclk north hresetn north test_mode north scan_en north scan_in* north
    scan_out* east
  }
}

set wrong_side {}
set in_band {}
set unplaced {}
set pin_y {}
foreach bterm [$db_block getBTerms] {
  set name [$bterm getName]
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  set box [pin_box $bterm]
  if {$box eq ""} {
    lappend unplaced $name
    continue
  }
  set edge [pin_edge $box]
  foreach {pattern side} $pin_sides {
    if {[string match $pattern $name]} {
      if {$edge ne $side} {
        lappend wrong_side "$name $edge"
      }
      break
    }
  }
  if {$edge in {west east}} {
    dict set pin_y $name [expr {([um [$box yMin]] + [um [$box yMax]]) / 2.0}]
    if {[overlaps $box $band_low $band_high] ||
        ($block_name eq "snoop_slice" && [overlaps $box $top_band_low $top_band_high])} {
      lappend in_band $name
    }
  }
}
result pins_placed [expr {[llength $unplaced] == 0}] "[llength $unplaced] unplaced [lrange $unplaced 0 4]"
result pin_sides [expr {[llength $wrong_side] == 0}] "[llength $wrong_side] on a wrong edge [lrange $wrong_side 0 4]"
result pins_outside_bands [expr {[llength $in_band] == 0}] "[llength $in_band] side pins in a band [lrange $in_band 0 4]"

# East pins of the slice sit at the y of the same west lane and bit
if {$block_name eq "snoop_slice"} {
  set misaligned {}
  set pairs 0
  dict for {name y} $pin_y {
    if {[regexp {^east_cmd_out\[(\d+)\]$} $name -> bit]} {
      set partner "west_cmd_in\[$bit\]"
    } elseif {[regexp {^east_rsp_in\[(\d+)\]$} $name -> bit]} {
      set partner "west_rsp_out\[$bit\]"
    } elseif {[regexp {^scan_out\[(\d+)\]$} $name -> bit]} {
      set partner "scan_in\[$bit\]"
    } else {
      continue
    }
    incr pairs
    if {![dict exists $pin_y $partner] || abs([dict get $pin_y $partner] - $y) > 0.001} {
      lappend misaligned $name
    }
  }
  result pin_straps [expr {[llength $misaligned] == 0 && $pairs > 0}] \
    "$pairs east pins, [llength $misaligned] off their west partner's y"
}

# ============================================================================
# Routing layers and the reserved M6 band
# ============================================================================

set top_layer_setting [lindex [split $signal_layers -] 1]
result routing_layers [expr {$top_layer_setting eq $routing_top($block_name)}] \
  "signal layers $signal_layers, top layer $routing_top($block_name)"

set routing_level [[[ord::get_db_tech] findLayer $routing_top($block_name)] getRoutingLevel]
set band_shapes 0
set high_shapes 0
foreach net [$db_block getNets] {
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia]} {
        continue
      }
      set layer [$box getTechLayer]
      if {[$layer getName] eq "M6" && [overlaps $box $band_low $band_high]} {
        incr band_shapes
      }
      if {$block_name eq "snoop_slice" && [$layer getName] eq "M6" &&
          [overlaps $box $top_band_low $top_band_high]} {
        incr band_shapes
      }
    }
  }
}

# Signal wires are read from the DEF text, because odb gives Tcl no way
# through a net's wire shapes. Each shape is kept as its layer and its
# y extent in microns: segments with half the layer's width either side,
# RECT patches, and the M6 plates of the vias.
proc via_plates {} {
  set plates {}
  foreach via [concat [[ord::get_db_tech] getVias] [[ord::get_db_block] getVias]] {
    foreach box [$via getBoxes] {
      set layer [$box getTechLayer]
      if {$layer ne "NULL" && [$layer getType] eq "ROUTING"} {
        dict lappend plates [$via getName] [list [$layer getName] [$box yMin] [$box yMax]]
      }
    }
  }
  return $plates
}

proc def_wire_shapes {def_file} {
  set plates [via_plates]
  set tech [ord::get_db_tech]
  set channel [open $def_file]
  set text [read $channel]
  close $channel
  set first [string first "\nNETS " $text]
  set last [string first "\nEND NETS" $text]
  if {$first < 0 || $last < 0} {
    error "no NETS section in $def_file"
  }
  regexp {UNITS DISTANCE MICRONS (\d+)} $text -> def_units
  set tokens [regexp -all -inline {\S+} [string range $text $first $last]]
  set shapes {}
  set layer ""
  set routing 0
  set x ""
  set y ""
  set connected 0
  set count [llength $tokens]
  for {set index 0} {$index < $count} {incr index} {
    set token [lindex $tokens $index]
    switch -- $token {
      ROUTED - FIXED - COVER - NOSHIELD - NEW {
        incr index
        set layer [lindex $tokens $index]
        set routing 1
        set connected 0
      }
      + - ";" {
        set routing 0
      }
      MASK - TAPERRULE - STYLE {
        incr index
      }
      VIRTUAL {
        set connected 0
      }
      RECT {
        lassign [lrange $tokens [expr {$index + 2}] [expr {$index + 5}]] x1 y1 x2 y2
        incr index 6
        lappend shapes [list $layer [expr {double($y + $y1) / $def_units}] \
          [expr {double($y + $y2) / $def_units}]]
      }
      ( {
        if {!$routing} {
          continue
        }
        set new_x [lindex $tokens [expr {$index + 1}]]
        set new_y [lindex $tokens [expr {$index + 2}]]
        set index [lsearch -exact -start $index $tokens )]
        if {$new_x eq "*"} { set new_x $x }
        if {$new_y eq "*"} { set new_y $y }
        if {$connected} {
          set half [expr {[[$tech findLayer $layer] getWidth] / 2.0}]
          lappend shapes [list $layer \
            [expr {(min($y, $new_y) - $half) / $def_units}] \
            [expr {(max($y, $new_y) + $half) / $def_units}]]
        }
        set x $new_x
        set y $new_y
        set connected 1
      }
      default {
        if {$routing && [dict exists $plates $token]} {
          foreach plate [dict get $plates $token] {
            lassign $plate plate_layer low high
            lappend shapes [list $plate_layer [expr {double($y + $low) / $def_units}] \
              [expr {double($y + $high) / $def_units}]]
            set layer $plate_layer
          }
        }
      }
    }
  }
  return $shapes
}

set wire_shapes [def_wire_shapes $def_file]
foreach shape $wire_shapes {
  lassign $shape layer_name low high
  if {[[[ord::get_db_tech] findLayer $layer_name] getRoutingLevel] > $routing_level} {
    incr high_shapes
  }
  if {$layer_name eq "M6" && $high > $band_low && $low < $band_high} {
    incr band_shapes
  }
  if {$block_name eq "snoop_slice" && $layer_name eq "M6" &&
      $high > $top_band_low && $low < $top_band_high} {
    incr band_shapes
  }
}
puts "[llength $wire_shapes] signal wire shapes read from [file tail $def_file]"
result band_m6_free [expr {$band_shapes == 0}] "$band_shapes M6 shapes in a reserved band"
result signal_layers [expr {$high_shapes == 0}] "$high_shapes signal shapes above $routing_top($block_name)"

# ============================================================================
# Scan chains
# ============================================================================

# Follows each chain from its scan_in port through SI pins, buffers and
# inverters, the lockup latch and, at the top, the slices west to east, to
# its scan_out port.
proc next_in_chain {net visited chain} {
  set frontier [list $net]
  for {set depth 0} {$depth < 24} {incr depth} {
    set next {}
    foreach current $frontier {
      foreach iterm [$current getITerms] {
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        set pin [[$iterm getMTerm] getName]
        if {[dict exists $visited [$inst getName]]} {
          continue
        }
        if {$pin eq "SI" && [string match SDFH* $master]} {
          return [list flop $inst]
        }
        if {$pin eq "D" && [string match DLL* $master]} {
          return [list latch $inst]
        }
        if {$master eq "snoop_slice" && $pin eq "scan_in\[$chain\]"} {
          return [list slice $inst]
        }
        if {[$iterm isInputSignal] && [regexp {^(BUF|INV|HB)} $master]} {
          foreach output [$inst getITerms] {
            if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
              lappend next [$output getNet]
            }
          }
        }
      }
    }
    set frontier $next
  }
  return {}
}

# Repair may buffer the last stretch to the port
proc drives_port {net port_name} {
  for {set depth 0} {$depth < 24 && $net ne "NULL"} {incr depth} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getName] eq $port_name} {
        return 1
      }
    }
    set next "NULL"
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {[$iterm isInputSignal] && [regexp {^(BUF|HB)} [[$inst getMaster] getName]]} {
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal]} {
            set next [$output getNet]
          }
        }
      }
    }
    set net $next
  }
  return 0
}

# Spare flops have their inputs tied and join no chain
set scan_flop_count 0
foreach inst [$db_block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]] && ![string match spare_* [$inst getName]]} {
    incr scan_flop_count
  }
}

if {$block_name eq "snoop_top"} {
  set chain_total [expr {$ahb_chain + 1}]
  set slices_wanted [llength [instances_of_master snoop_slice]]
} else {
  set chain_total $scan_chain_count
  set slices_wanted 0
}

set chained 0
set visited [dict create]
for {set chain 0} {$chain < $chain_total} {incr chain} {
  set port_name "scan_out\[$chain\]"
  set net [[$db_block findBTerm "scan_in\[$chain\]"] getNet]
  set length 0
  set latches 0
  set slices {}
  set ending open
  set last_flop ""
  while {$net ne "NULL"} {
    if {$latches > 0 && [drives_port $net $port_name]} {
      set ending scan_out
      break
    }
    set step [next_in_chain $net $visited $chain]
    if {$step eq ""} {
      break
    }
    lassign $step kind inst
    if {$kind ne "slice"} {
      dict set visited [$inst getName] 1
    }
    switch -- $kind {
      flop {
        incr length
        set last_flop [$inst getName]
        set net [[$inst findITerm QN] getNet]
      }
      latch {
        incr latches
        set net [[$inst findITerm Q] getNet]
      }
      slice {
        lappend slices [$inst getName]
        set net [[$inst findITerm $port_name] getNet]
      }
    }
  }
  incr chained $length
  set bad_end [expr {$last_flop ne "" && [name_matches $last_flop $scan_exclude]}]
  set in_order [expr {$slices eq [lsort -dictionary $slices]}]
  result chain_$chain [expr {$ending eq "scan_out" && $length > 0 && $latches == 1 && !$bad_end &&
                             [llength $slices] == $slices_wanted && $in_order}] \
    "$length flops, $latches lockup latch, [llength $slices] slices, ends at $ending"
}
result chains_complete [expr {$chained == $scan_flop_count}] \
  "$chained of $scan_flop_count scan flops on a chain"

set synchronizers_swapped 0
foreach inst [$db_block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]] && [name_matches [$inst getName] $scan_exclude]} {
    incr synchronizers_swapped
  }
}
result synchronizers_out [expr {$synchronizers_swapped == 0}] \
  "$synchronizers_swapped synchronizer flops on a chain"

# ============================================================================
# Verdict
# ============================================================================

if {$failures} {
  puts "check_floorplan $block_name: $failures FAILED"
  exit 1
}
puts "check_floorplan $block_name: all passed"
exit 0
