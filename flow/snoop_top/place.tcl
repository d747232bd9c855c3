# ============================================================================
# place.tcl : snoop_top placement, scan chains and repair
# ============================================================================

source [file dirname [info script]]/setup.tcl

load_stage 1_floorplan

# Global placement
global_placement -timing_driven -density $place_density

# ----------------------------------------------------------------------------
# Scan chains
# ----------------------------------------------------------------------------

# Link-domain flops make chains 0-3 by location and the hclk flops chain 4
set ahb_flops {}
foreach cell [all_registers -clock [get_clocks hclk] -cells] {
  dict set ahb_flops [get_full_name $cell] 1
}
set link_flops {}
set ahb_chain_flops {}
foreach inst [scan_flops] {
  # Database names escape the brackets that the timer's names leave bare
  if {[dict exists $ahb_flops [string map {\\ {}} [$inst getName]]]} {
    lappend ahb_chain_flops $inst
  } else {
    lappend link_flops $inst
  }
}
set chains [order_chains $link_flops $scan_chain_count $scan_column_width]
lappend chains [lindex [order_chains $ahb_chain_flops 1 $scan_column_width] 0]

# Each top segment runs from its scan_in port into slice 0's scan input,
# which the netlist wires straight to the port.
set db_block [ord::get_db_block]
set first_slice [lindex [instances_of_master snoop_slice] 0]
set maps {}
for {set chain 0} {$chain <= $ahb_chain} {incr chain} {
  set flops [lindex $chains $chain]
  set slice_input [$first_slice findITerm scan_in\[$chain\]]
  set old_net [$slice_input getNet]
  $slice_input disconnect
  set tail_net [odb::dbNet_create $db_block scan_top_tail_$chain]
  $slice_input connect $tail_net

  # A buffer that fed only the slice input goes
  set old_loads [$old_net getITerms]
  if {[llength $old_loads] == 1 && [llength [$old_net getBTerms]] == 0} {
    set driver [[lindex $old_loads 0] getInst]
    if {[string match BUF* [[$driver getMaster] getName]]} {
      odb::dbInst_destroy $driver
      odb::dbNet_destroy $old_net
    }
  }

  set clock_net [[[lindex $flops end] findITerm CLK] getNet]
  lappend maps [stitch_chain $chain $flops [port_net scan_in\[$chain\]] $tail_net \
    $clock_net $lockup_cell $polarity_cell]
}
write_chain_map $layout_dir/scan_chains.txt $maps
global_connect

# ----------------------------------------------------------------------------
# Spare clusters
# ----------------------------------------------------------------------------

# Top region
lassign [core_box] x_low y_low x_high y_high
set cluster [insert_spare_clusters $spare_share $spare_reach \
  [list [list $x_low $y_low $top_region_width $y_high]]]

# The reset stations lie in the channels, up to three slices from the top
# region, so each station's channel gets a cluster of its own in the two
# rows above the scan enable buffer. Those rows are 3 um wide, so the flop
# shares its row with the three widest gates only.
set units [$db_block getDbUnitsPerMicron]
set row_height [[[lindex [$db_block getRows] 0] getSite] getHeight]
set rows [dict create]
foreach row [$db_block getRows] {
  dict lappend rows [[$row getBBox] yMin] $row
}
set fixed_cells {}
foreach inst [$db_block getInsts] {
  if {[$inst getPlacementStatus] in {FIRM LOCKED}} {
    lappend fixed_cells $inst
  }
}

foreach span [lrange [channel_spans] 0 3] {
  set prefix [format spare_%03d $cluster]
  incr cluster

  set tie_nets {}
  set lower {}
  set upper {}
  foreach tie {0 1} {
    set tie_cell [odb::dbInst_create $db_block [find_master $spare_tie_master] ${prefix}_tie_$tie]
    set tie_net [odb::dbNet_create $db_block ${prefix}_low_$tie]
    [$tie_cell findITerm L] connect $tie_net
    $tie_cell setDoNotTouch 1
    lappend tie_nets $tie_net
    lappend upper $tie_cell
  }
  foreach {name master_name tie} $spare_members {
    set inst [odb::dbInst_create $db_block [find_master $master_name] ${prefix}_$name]
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal]} {
        $iterm connect [lindex $tie_nets $tie]
      }
    }
    if {$name ne "flop"} {
      $inst setDoNotTouch 1
    }
    if {$name in {flop mux2 xor2 aoi22}} {
      lappend lower $inst
    } else {
      lappend upper $inst
    }
  }
  foreach tie_net $tie_nets {
    $tie_net setDoNotTouch 1
  }

  # Both rows start on one site, with the lower row centred in the channel
  set width 0
  foreach inst $lower {
    incr width [[$inst getMaster] getWidth]
  }
  lassign $span west east
  set x [expr {round(($west + $east) / 2.0 * $units - $width / 2.0)}]
  set y [expr {[um_to_dbu $channel_cell_y] + 5 * $row_height}]
  # The cells go in order from the centred site, and step over any tap that
  # the rows of a narrower top region bring into the channel. If a row's end
  # is reached, both rows start again one site further west, so that the
  # cluster stays together.
  set site_width [[[lindex [dict get $rows $y] 0] getSite] getWidth]
  set max_shift [expr {[um_to_dbu 2.0] / $site_width}]
  set placed 0
  for {set shift 0} {$shift <= $max_shift && !$placed} {incr shift} {
    set placed 1
    foreach part [list $lower $upper] row_y [list $y [expr {$y + $row_height}]] {
      set row [row_under $rows $x $row_y $width]
      if {$row eq ""} {
        error "spares: no channel row at [dbu_to_um $row_y] for cluster $prefix"
      }
      set row_x [[$row getBBox] xMin]
      set row_end [[$row getBBox] xMax]
      set cursor [expr {$row_x + ($x - $row_x) / $site_width * $site_width - $shift * $site_width}]
      foreach inst $part {
        $inst setPlacementStatus PLACED
        $inst setOrient [$row getOrient]
        set stepped 1
        while {$stepped} {
          set stepped 0
          $inst setLocation $cursor $row_y
          set box [$inst getBBox]
          foreach fixed_cell $fixed_cells {
            set fixed [$fixed_cell getBBox]
            if {[$box xMin] < [$fixed xMax] && [$box xMax] > [$fixed xMin]
                && [$box yMin] < [$fixed yMax] && [$box yMax] > [$fixed yMin]} {
              set cursor [expr {$row_x + ([$fixed xMax] - $row_x + $site_width - 1) / $site_width * $site_width}]
              set stepped 1
              break
            }
          }
        }
        if {[[$inst getBBox] xMax] > $row_end} {
          set placed 0
          break
        }
        incr cursor [[$inst getMaster] getWidth]
      }
      if {!$placed} {
        break
      }
    }
  }
  if {!$placed} {
    error "spares: cluster $prefix does not fit its channel rows within 2 um west of the channel's centre, beside the fixed cells"
  }
  foreach inst [concat $lower $upper] {
    $inst setPlacementStatus LOCKED
  }
  puts "spares: cluster $prefix in the channel from [format %.3f $west] to [format %.3f $east] um"
}
global_connect

# ----------------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------------

# Every port that switches gets its own buffer
buffer_ports
estimate_parasitics -placement
set_max_fanout $max_fanout [current_design]
repair_design
guard_credit_setup
repair_timing -setup
release_credit_setup
detailed_placement
check_placement

# Reports
estimate_parasitics -placement
report_checks -path_delay max -group_path_count 5 -fields {slew cap fanout} \
  > $layout_dir/2_place_setup.rpt
report_worst_slack -max > $layout_dir/2_place_summary.rpt
report_tns >> $layout_dir/2_place_summary.rpt
report_design_area >> $layout_dir/2_place_summary.rpt
report_worst_slack -max
report_tns
report_design_area

save_stage 2_place
