# ============================================================================
# final.tcl : snoop_top extraction, sign-off reports and hand-off files
# ============================================================================

source [file dirname [info script]]/setup.tcl

load_stage_corners 5_eco

# The kit has one set of extraction rules, so one SPEF serves both corners
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $layout_dir/final.spef
read_spef $layout_dir/final.spef

# Reports
report_checks -path_delay max -group_path_count 10 -fields {slew cap fanout} \
  > $layout_dir/final_setup.rpt
report_checks -path_delay min -group_path_count 10 -corner fast > $layout_dir/final_hold_fast.rpt
report_checks -path_delay min -group_path_count 10 -corner slow > $layout_dir/final_hold_slow.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $layout_dir/final_electrical.rpt
report_clock_skew > $layout_dir/final_skew.rpt
report_worst_slack -max
report_worst_slack -min
report_tns
report_design_area

# ----------------------------------------------------------------------------
# Bump feed points
# ----------------------------------------------------------------------------

# Bumps stand on a square grid of bump_pitch, with as many rows and columns
# as fit whole pads on the die, centred, VDD and VSS alternating. Each bump
# feeds the M9 straps of its net under its pad along the pad's whole height,
# one point for each strap width. The list is written for the sign-off IR
# check.
set db_block [ord::get_db_block]
set die [$db_block getDieArea]
set strap_x(VDD) {}
set strap_x(VSS) {}
foreach net_name {VDD VSS} {
  foreach swire [[$db_block findNet $net_name] getSWires] {
    foreach wire [$swire getWires] {
      if {![$wire isVia] && [[$wire getTechLayer] getName] eq "M9"} {
        lappend strap_x($net_name) [expr {([$wire xMin] + [$wire xMax]) / 2}]
      }
    }
  }
}

proc bump_positions {length} {
  set count [expr {int(($length - $::bump_pad) / $::bump_pitch) + 1}]
  set first [expr {($length - ($count - 1) * $::bump_pitch) / 2.0}]
  set positions {}
  for {set index 0} {$index < $count} {incr index} {
    lappend positions [expr {$first + $index * $::bump_pitch}]
  }
  return $positions
}

set points(VDD) {}
set points(VSS) {}
set bumps(VDD) 0
set bumps(VSS) 0
set rows    [bump_positions [dbu_to_um [$die dy]]]
set columns [bump_positions [dbu_to_um [$die dx]]]
for {set row 0} {$row < [llength $rows]} {incr row} {
  for {set column 0} {$column < [llength $columns]} {incr column} {
    set x [lindex $columns $column]
    set y [lindex $rows $row]
    set net_name [expr {($row + $column) % 2 ? "VSS" : "VDD"}]
    incr bumps($net_name)
    foreach centre [lsort -unique -integer $strap_x($net_name)] {
      if {abs([dbu_to_um $centre] - $x) > $bump_pad / 2.0} {
        continue
      }
      for {set offset [expr {($pdn_mesh_width - $bump_pad) / 2.0}]} \
          {$offset <= ($bump_pad - $pdn_mesh_width) / 2.0 + 0.001} \
          {set offset [expr {$offset + $pdn_mesh_width}]} {
        lappend points($net_name) [format {["M9", %.3f, %.3f]} [dbu_to_um $centre] [expr {$y + $offset}]]
      }
    }
  }
}
set out [open $layout_dir/power_sources.toml w]
puts $out "# Bump feed points, written by flow/snoop_top/final.tcl"
foreach net_name {VDD VSS} {
  puts $out "sources.$net_name = \[[join $points($net_name) {, }]\]"
  puts "bumps: $bumps($net_name) $net_name bumps, [llength $points($net_name)] feed points"
}
close $out

# Hand-off netlist and layout
write_def $layout_dir/final.def
write_verilog $layout_dir/final.v
write_db $layout_dir/final.odb
