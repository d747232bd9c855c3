# =============================================================================
# synth.tcl : gatesyn synthesis of one level
# =============================================================================

# Words of the form key=value are settings, the rest are RTL files
array set setting {macro_libs {} block_libs {} boxes {} resets {} keep {}}
set rtl {}
foreach word $argv {
  if {[regexp {^(\w+)=(.*)$} $word -> key value]} {
    set setting($key) $value
  } else {
    lappend rtl $word
  }
}
set block $setting(block)
set out   build/$block/synth
file mkdir $out

set_thread_count 4

# =============================================================================
# Libraries
# =============================================================================

# Slow corner, RVT first so that it sets the units, macros last
set kit $::env(FLOW_HOME)/platforms/asap7
foreach vt {RVT LVT SLVT} {
  foreach group {INVBUF SIMPLE AO OA SEQ} {
    read_liberty [glob $kit/lib/NLDM/asap7sc7p5t_${group}_${vt}_SS_nldm_*.lib*]
  }
}
foreach lib [concat $setting(macro_libs) $setting(block_libs)] {
  read_liberty $lib
}

read_lef -tech $kit/lef/asap7_tech_1x_201209.lef
read_lef -library [glob $kit/lef/asap7sc7p5t_28_{R,L,SL}_1x_*.lef]

# The layout flow bars the fractional-drive cells too. DFFHQx4 has no scan
# twin, so flops must map to DFFHQN, which the layout flow swaps for SDFH.
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_* DFFLQx4_* SDF*_ASAP7*}
set_tie_cells -high {TIEHIx1_ASAP7_75t_R H} -low {TIELOx1_ASAP7_75t_R L}

# =============================================================================
# Design
# =============================================================================

# Registers keep their RTL names and polarity so that equivalence and the
# sign-off register match can pair them.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

set_reset_inputs $setting(resets)
foreach box $setting(boxes) {
  read_rtl -blackbox $box
}
read_rtl -top $block {*}$rtl
link_design $block

read_sdc -read_dir /opt/signoff constraints/$block.sdc

# The reset synchronizers keep their own logic and output, or the test
# bypass is merged into the logic that reads the reset and the raw reset
# reaches registers past the synchronizer
if {[llength $setting(keep)]} {
  set_dont_touch $setting(keep)
}

# =============================================================================
# Synthesis
# =============================================================================

synthesize -stages $out/stages

write_netlist $out/$block.v

# =============================================================================
# Reports
# =============================================================================

report_results          >  $out/report.txt
report_design_area      >> $out/report.txt
report_wns              >> $out/report.txt
report_tns              >> $out/report.txt
report_worst_slack -min >> $out/report.txt
report_checks -from [all_registers] -to [all_registers] >> $out/report.txt
report_checks -path_count 20 -format end >> $out/report.txt
report_estimate -path_count 2 > $out/estimate.txt
report_cell_usage -flat >  $out/cells.txt

# Cell count by threshold flavour, from the cell names' suffixes
set counts [dict create R 0 L 0 SL 0]
set flops 0
set channel [open $out/cells.txt]
foreach line [split [read $channel] \n] {
  if {![regexp {^\s*(\d+)\s+[\d.]+\s+(\S+)_ASAP7_75t_(R|L|SL)$} $line -> count cell flavour]} continue
  dict incr counts $flavour $count
  if {[string match DFF* $cell]} {
    incr flops $count
  }
}
close $channel

set total [expr {[dict get $counts R] + [dict get $counts L] + [dict get $counts SL]}]
set slvt_pct [expr {$total ? 100.0 * [dict get $counts SL] / $total : 0.0}]
set summary [open $out/report.txt a]
puts $summary "\nKit cells $total, flops $flops"
puts $summary [format "RVT %d  LVT %d  SLVT %d (%.1f%%)" [dict get $counts R] [dict get $counts L] [dict get $counts SL] $slvt_pct]
close $summary
