# ============================================================================
# spares.tcl : spare-cell clusters and decap beside the clock tree
# ============================================================================

# ----------------------------------------------------------------------------
# Spare clusters
# ----------------------------------------------------------------------------

# Cell, master and tie of each cluster member. The kit has no 2:1 mux, so
# an AO22 stands in for one. Each tie cell feeds at most 15 inputs.
set spare_members {
  nand2_0 NAND2xp5_ASAP7_75t_R  0
  nand2_1 NAND2xp5_ASAP7_75t_R  0
  nor2_0  NOR2xp33_ASAP7_75t_R  0
  nor2_1  NOR2xp33_ASAP7_75t_R  0
  inv_0   INVx1_ASAP7_75t_R     0
  inv_1   INVx1_ASAP7_75t_R     0
  buf     BUFx2_ASAP7_75t_R     0
  flop    SDFHx1_ASAP7_75t_R    0
  aoi22   AOI22xp5_ASAP7_75t_R  1
  oai22   OAI22xp5_ASAP7_75t_R  1
  mux2    AO22x1_ASAP7_75t_R    1
  xor2    XOR2xp5_ASAP7_75t_R   1
}
set spare_tie_master TIELOx1_ASAP7_75t_R

proc master_area {master} {
  set units [[ord::get_db_block] getDbUnitsPerMicron]
  return [expr {double([$master getWidth]) * [$master getHeight] / $units / $units}]
}

# Standard-cell area without macros, fill, taps and decap
proc standard_cell_area {} {
  set area 0.0
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] in {CORE_SPACER CORE_WELLTAP}} {
      continue
    }
    set area [expr {$area + [master_area $master]}]
  }
  return $area
}

# Core outline in um
proc core_box {} {
  set db_block [ord::get_db_block]
  set units [$db_block getDbUnitsPerMicron]
  set core [$db_block getCoreArea]
  return [list [expr {double([$core xMin]) / $units}] [expr {double([$core yMin]) / $units}] \
    [expr {double([$core xMax]) / $units}] [expr {double([$core yMax]) / $units}]]
}

proc inside_boxes {x y boxes} {
  foreach box $boxes {
    lassign $box x_low y_low x_high y_high
    if {$x >= $x_low && $x <= $x_high && $y >= $y_low && $y <= $y_high} {
      return 1
    }
  }
  return 0
}

# Register centres in um, inside the given boxes
proc register_centres {boxes} {
  set units [[ord::get_db_block] getDbUnitsPerMicron]
  set centres {}
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || ![$master isSequential] || [string match spare_* [$inst getName]]} {
      continue
    }
    set box [$inst getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $units}]
    set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $units}]
    if {[inside_boxes $x $y $boxes]} {
      lappend centres [list $x $y]
    }
  }
  return $centres
}

# Sites by farthest-point selection, which bounds the largest distance from
# a register to its nearest site. The first site is the register nearest
# the registers' mean, and each later one is the register farthest from
# every site so far. Sites are added past the count until every register
# lies within the planned reach.
proc spare_sites {centres count reach} {
  set sum_x 0.0
  set sum_y 0.0
  foreach centre $centres {
    lassign $centre x y
    set sum_x [expr {$sum_x + $x}]
    set sum_y [expr {$sum_y + $y}]
  }
  set mean_x [expr {$sum_x / [llength $centres]}]
  set mean_y [expr {$sum_y / [llength $centres]}]
  set first 0
  set best ""
  set index 0
  foreach centre $centres {
    lassign $centre x y
    set distance [expr {abs($x - $mean_x) + abs($y - $mean_y)}]
    if {$best eq "" || $distance < $best} {
      set best $distance
      set first $index
    }
    incr index
  }

  set sites [list [lindex $centres $first]]
  set nearest {}
  foreach centre $centres {
    lassign $centre x y
    lassign [lindex $sites 0] site_x site_y
    lappend nearest [expr {abs($x - $site_x) + abs($y - $site_y)}]
  }
  while {1} {
    set far_index 0
    set far_distance -1.0
    set index 0
    foreach distance $nearest {
      if {$distance > $far_distance} {
        set far_distance $distance
        set far_index $index
      }
      incr index
    }
    if {[llength $sites] >= $count && $far_distance <= $reach} {
      return [list $sites $far_distance]
    }
    set site [lindex $centres $far_index]
    lappend sites $site
    lassign $site site_x site_y
    set updated {}
    foreach centre $centres distance $nearest {
      lassign $centre x y
      set to_site [expr {abs($x - $site_x) + abs($y - $site_y)}]
      lappend updated [expr {min($distance, $to_site)}]
    }
    set nearest $updated
  }
}

# The row at height y that holds x to x + width, if any
proc row_under {rows x y width} {
  if {![dict exists $rows $y]} {
    return ""
  }
  foreach row [dict get $rows $y] {
    set box [$row getBBox]
    if {$x >= [$box xMin] && $x + $width <= [$box xMax]} {
      return $row
    }
  }
  return ""
}

# Clusters of spare gates beside the registers, inside the given boxes,
# placed on the global placement. Each cluster is a block of two rows,
# locked where it stands, and legalizing moves the other cells around it,
# so a cluster stays compact. Their inputs are tied low through tie cells
# of their own, so that a metal change can cut an input free, and their
# outputs are left open. Resizing and removal leave them alone. The flop
# stays free of that mark, because the tree builder stops on a marked
# flop; its clock pin is tied, so it is no clock sink.
proc insert_spare_clusters {share reach boxes} {
  global spare_members spare_tie_master
  set db_block [ord::get_db_block]
  set units [$db_block getDbUnitsPerMicron]

  set cluster_area [expr {2 * [master_area [find_master $spare_tie_master]]}]
  foreach {name master_name tie} $spare_members {
    set cluster_area [expr {$cluster_area + [master_area [find_master $master_name]]}]
  }
  set cell_area [standard_cell_area]
  set count [expr {max(1, int(round($share * $cell_area / $cluster_area)))}]

  set centres [register_centres $boxes]
  if {![llength $centres]} {
    error "spares: no register inside [join $boxes {, }]"
  }
  lassign [spare_sites $centres $count $reach] sites worst
  puts [format "spares: %d clusters of %.2f um2 for %.0f um2 of cells, %d registers within %.1f um" \
    [llength $sites] $cluster_area $cell_area [llength $centres] $worst]

  # Rows by height, and what a cluster may not overlap
  set rows [dict create]
  foreach row [$db_block getRows] {
    dict lappend rows [[$row getBBox] yMin] $row
  }
  set row_height [[[lindex [$db_block getRows] 0] getSite] getHeight]
  set obstacles {}
  foreach inst [$db_block getInsts] {
    if {[[$inst getMaster] isBlock] || [$inst getPlacementStatus] in {FIRM LOCKED COVER}} {
      set box [$inst getBBox]
      lappend obstacles [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
  foreach blockage [$db_block getBlockages] {
    set box [$blockage getBBox]
    lappend obstacles [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
  set search_limit [expr {int($::spare_search * $units)}]

  set cluster 0
  set spread 0.0
  foreach site $sites {
    set prefix [format spare_%03d $cluster]
    incr cluster
    set tie_nets {}
    set members {}
    foreach tie {0 1} {
      set tie_cell [odb::dbInst_create $db_block [find_master $spare_tie_master] ${prefix}_tie_$tie]
      set tie_net  [odb::dbNet_create $db_block ${prefix}_low_$tie]
      [$tie_cell findITerm L] connect $tie_net
      lappend tie_nets $tie_net
      lappend members $tie_cell
    }
    foreach {name master_name tie} $spare_members {
      set inst [odb::dbInst_create $db_block [find_master $master_name] ${prefix}_$name]
      foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal]} {
          $iterm connect [lindex $tie_nets $tie]
        }
      }
      lappend members $inst
    }
    foreach inst $members {
      if {![string match *_flop [$inst getName]]} {
        $inst setDoNotTouch 1
      }
    }
    foreach tie_net $tie_nets {
      $tie_net setDoNotTouch 1
    }

    # Flop and the wide gates in one row, the small gates and ties in the
    # row above
    set lower {}
    set upper {}
    foreach inst $members {
      if {[regexp {_(flop|aoi22|oai22|mux2|xor2)$} [$inst getName]]} {
        lappend lower $inst
      } else {
        lappend upper $inst
      }
    }
    set block_width 0
    foreach part [list $lower $upper] {
      set width 0
      foreach inst $part {
        incr width [[$inst getMaster] getWidth]
      }
      set block_width [expr {max($block_width, $width)}]
    }

    # Nearest legal spot for the block
    lassign $site site_x site_y
    set site_x [expr {int($site_x * $units)}]
    set site_y [expr {int($site_y * $units) / $row_height * $row_height}]
    set spots {}
    for {set dx 0} {$dx <= $search_limit} {incr dx $row_height} {
      for {set dy 0} {$dy <= $search_limit} {incr dy $row_height} {
        foreach sign_x {1 -1} {
          foreach sign_y {1 -1} {
            lappend spots [list [expr {$dx + $dy}] [expr {$site_x + $sign_x * $dx - $block_width / 2}] \
              [expr {$site_y + $sign_y * $dy}]]
          }
        }
      }
    }
    set spot ""
    foreach candidate [lsort -integer -index 0 $spots] {
      lassign $candidate distance x y
      set lower_row [row_under $rows $x $y $block_width]
      set upper_row [row_under $rows $x [expr {$y + $row_height}] $block_width]
      if {$lower_row eq "" || $upper_row eq ""} {
        continue
      }
      set site_width [[$lower_row getSite] getWidth]
      set row_x [[$lower_row getBBox] xMin]
      set x [expr {$row_x + ($x - $row_x) / $site_width * $site_width}]
      set fits [expr {$x + $block_width <= [[$lower_row getBBox] xMax]
                      && $x + $block_width <= [[$upper_row getBBox] xMax]}]
      if {![inside_boxes [expr {double($x) / $units}] [expr {double($y) / $units}] $boxes]
          || ![inside_boxes [expr {double($x + $block_width) / $units}] \
                [expr {double($y + 2 * $row_height) / $units}] $boxes]} {
        set fits 0
      }
      foreach obstacle $obstacles {
        lassign $obstacle x_low y_low x_high y_high
        if {$x < $x_high && $x + $block_width > $x_low && $y < $y_high && $y + 2 * $row_height > $y_low} {
          set fits 0
          break
        }
      }
      if {$fits} {
        set spot [list $distance $x $y]
        break
      }
    }
    if {$spot eq ""} {
      error [format "spares: no spot within %.1f um of %.1f %.1f for cluster %s" $::spare_search \
        [expr {double($site_x) / $units}] [expr {double($site_y) / $units}] $prefix]
    }
    lassign $spot distance x y
    set spread [expr {max($spread, double($distance) / $units)}]
    lappend obstacles [list $x $y [expr {$x + $block_width}] [expr {$y + 2 * $row_height}]]
    foreach part [list $lower $upper] row_y [list $y [expr {$y + $row_height}]] {
      set row [row_under $rows $x $row_y $block_width]
      set cursor $x
      foreach inst $part {
        $inst setOrient [$row getOrient]
        $inst setLocation $cursor $row_y
        $inst setPlacementStatus LOCKED
        incr cursor [[$inst getMaster] getWidth]
      }
    }
  }
  puts [format "spares: every cluster within %.1f um of its site" $spread]
  return [llength $sites]
}

# ----------------------------------------------------------------------------
# Decap
# ----------------------------------------------------------------------------

# Free stretches of every row as {row x_low x_high left right} in database
# units, with the thresholds of the cells on either side
proc row_gaps {} {
  set db_block [ord::get_db_block]
  set boxes {}
  foreach inst [$db_block getInsts] {
    if {[$inst getPlacementStatus] eq "NONE"} {
      continue
    }
    set threshold ""
    regexp {_ASAP7_75t_(R|L|SL)$} [[$inst getMaster] getName] -> threshold
    lappend boxes [list [$inst getBBox] $threshold]
  }
  foreach blockage [$db_block getBlockages] {
    lappend boxes [list [$blockage getBBox] ""]
  }

  # Rows are bucketed by height, so a box finds its rows at once
  set rows [$db_block getRows]
  set row_height [[[lindex $rows 0] getSite] getHeight]
  set by_y [dict create]
  set busy [dict create]
  set index 0
  foreach row $rows {
    dict lappend by_y [expr {[[$row getBBox] yMin] / $row_height}] $index
    dict set busy $index {}
    incr index
  }
  foreach entry $boxes {
    lassign $entry box threshold
    set first [expr {[$box yMin] / $row_height}]
    set last  [expr {([$box yMax] - 1) / $row_height}]
    for {set level $first} {$level <= $last} {incr level} {
      if {![dict exists $by_y $level]} {
        continue
      }
      foreach index [dict get $by_y $level] {
        set row_box [[lindex $rows $index] getBBox]
        if {[$box xMax] > [$row_box xMin] && [$box xMin] < [$row_box xMax]} {
          dict lappend busy $index [list [$box xMin] [$box xMax] $threshold]
        }
      }
    }
  }

  set gaps {}
  dict for {index spans} $busy {
    set row [lindex $rows $index]
    set row_box [$row getBBox]
    set cursor [$row_box xMin]
    set left ""
    foreach span [lsort -integer -index 0 $spans] {
      lassign $span start end threshold
      if {$start > $cursor} {
        lappend gaps [list $row $cursor [expr {min($start, [$row_box xMax])}] $left $threshold]
      }
      if {$end >= $cursor} {
        set cursor $end
        set left $threshold
      }
    }
    if {$cursor < [$row_box xMax]} {
      lappend gaps [list $row $cursor [$row_box xMax] $left ""]
    }
  }
  return $gaps
}

# Centres of the clock tree's buffers and of the registers, in bins
proc decap_targets {bin} {
  set db_block [ord::get_db_block]
  set clock_cells [dict create]
  foreach net [$db_block getNets] {
    if {[$net getSigType] ne "CLOCK"} {
      continue
    }
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        dict set clock_cells [[$iterm getInst] getName] 1
      }
    }
  }
  set targets [dict create clock {} register {}]
  foreach inst [$db_block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$inst getPlacementStatus] eq "NONE"} {
      continue
    }
    if {[dict exists $clock_cells [$inst getName]]} {
      set kind clock
    } elseif {[$master isSequential] && ![string match spare_* [$inst getName]]} {
      set kind register
    } else {
      continue
    }
    set box [$inst getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    dict lappend targets $kind [list [expr {$x / $bin}] [expr {$y / $bin}] $x $y]
  }
  return $targets
}

proc nearest_target {binned x y bin} {
  set bin_x [expr {$x / $bin}]
  set bin_y [expr {$y / $bin}]
  set best ""
  for {set dx -1} {$dx <= 1} {incr dx} {
    for {set dy -1} {$dy <= 1} {incr dy} {
      set key "[expr {$bin_x + $dx}],[expr {$bin_y + $dy}]"
      if {![dict exists $binned $key]} {
        continue
      }
      foreach point [dict get $binned $key] {
        lassign $point target_x target_y
        set distance [expr {abs($x - $target_x) + abs($y - $target_y)}]
        if {$best eq "" || $distance < $best} {
          set best $distance
        }
      }
    }
  }
  return $best
}

# Decap goes into the gaps beside the clock buffers first and the registers
# next, nearest first, then into the other gaps nearest a register, and
# last into any gap from the south-west, until it covers the given share
# of the free rows.
# Each gap keeps the given share of its width, and never less than the
# given width, free for later repair, and fill closes the rest after
# routing.
# Decap is locked, so that later legalizing and fill removal leave it.
proc insert_decap_near_clocks {masters clock_reach register_reach share keep keep_share} {
  set db_block [ord::get_db_block]
  set units [$db_block getDbUnitsPerMicron]
  set bin [expr {int(5.0 * $units)}]
  set clock_limit    [expr {$clock_reach * $units}]
  set register_limit [expr {$register_reach * $units}]
  set keep_width     [expr {int($keep * $units)}]

  set targets [decap_targets $bin]
  set binned [dict create clock {} register {}]
  foreach kind {clock register} {
    set bins [dict create]
    foreach point [dict get $targets $kind] {
      lassign $point bin_x bin_y x y
      dict lappend bins "$bin_x,$bin_y" [list $x $y]
    }
    dict set binned $kind $bins
  }

  # Gaps near a target, ranked by kind and distance
  set free_area 0.0
  set ranked {}
  foreach gap [row_gaps] {
    lassign $gap row x_low x_high left right
    set box [$row getBBox]
    set free_area [expr {$free_area + double($x_high - $x_low) * [$box dy] / $units / $units}]
    set x [expr {($x_low + $x_high) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    set clock_distance [nearest_target [dict get $binned clock] $x $y $bin]
    set register_distance [nearest_target [dict get $binned register] $x $y $bin]
    if {$clock_distance ne "" && $clock_distance <= $clock_limit} {
      lappend ranked [list 0 $clock_distance {*}$gap]
    } elseif {$register_distance ne "" && $register_distance <= $register_limit} {
      lappend ranked [list 1 $register_distance {*}$gap]
    } elseif {$register_distance ne ""} {
      lappend ranked [list 2 $register_distance {*}$gap]
    } else {
      lappend ranked [list 3 [expr {$y * 1000000 + $x}] {*}$gap]
    }
  }
  set ranked [lsort -integer -index 1 $ranked]
  set ranked [lsort -integer -index 0 $ranked]

  # Widest decap that fits, of the threshold beside it
  set budget [expr {$share * $free_area}]
  set placed_area 0.0
  set count 0
  set counts [dict create clock 0 register 0 other 0]
  foreach entry $ranked {
    if {$placed_area >= $budget} {
      break
    }
    lassign $entry kind distance row x_low x_high left right
    set room [expr {$x_high - $x_low - max($keep_width, int($keep_share * ($x_high - $x_low)))}]

    # Decap abuts the neighbour whose threshold it takes
    set threshold $left
    set from_left 1
    if {$threshold eq ""} {
      set threshold $right
      set from_left 0
    }
    if {$threshold eq ""} {
      set threshold R
    }
    set cursor [expr {$from_left ? $x_low : $x_high}]
    foreach master_name $masters {
      set master [find_master ${master_name}_ASAP7_75t_$threshold]
      set width [$master getWidth]
      while {$width <= $room} {
        set inst [odb::dbInst_create $db_block $master [format decap_%05d $count]]
        incr count
        set x [expr {$from_left ? $cursor : $cursor - $width}]
        $inst setOrient [$row getOrient]
        $inst setLocation $x [[$row getBBox] yMin]
        $inst setPlacementStatus LOCKED
        set cursor [expr {$from_left ? $cursor + $width : $cursor - $width}]
        set room [expr {$room - $width}]
        set placed_area [expr {$placed_area + [master_area $master]}]
      }
    }
    dict incr counts [lindex {clock register other other} $kind]
  }
  puts [format "decap: %d cells, %.1f um2 in %d gaps beside clock buffers, %d beside registers and %d others, %.1f um2 of rows free" \
    $count $placed_area [dict get $counts clock] [dict get $counts register] [dict get $counts other] $free_area]
  return $count
}
