# ============================================================================
# power_measure.tcl : power of every instance on one workload
# ============================================================================

# Arguments through the environment:
#   POWER_TOP_V, POWER_TOP_SPEF, POWER_SLICE_V, POWER_SLICE_SPEF   databases
#   POWER_SDC       function-mode constraints of the top
#   POWER_VCD       activity of the workload, and POWER_SCOPE its design
#   POWER_MIN_PINS  least share of annotated pins (%)
#   POWER_OUT       folder of the tables
source flow/lib/platform.tcl

proc fail {text} {
  puts "POWER BREAKDOWN FAIL: $text"
  exit 1
}

proc setting {name} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    fail "$name is not set"
  }
  return $::env($name)
}

proc input_file {name} {
  set path [setting $name]
  if {![file isfile $path] || [file size $path] == 0} {
    fail "$name: $path is missing or empty"
  }
  return $path
}

proc plain {object} {
  return [string map {\\ {}} [get_full_name $object]]
}

set top_netlist   [input_file POWER_TOP_V]
set top_spef      [input_file POWER_TOP_SPEF]
set slice_netlist [input_file POWER_SLICE_V]
set slice_spef    [input_file POWER_SLICE_SPEF]
set sdc_file      [input_file POWER_SDC]
set vcd_file      [input_file POWER_VCD]
set scope         [setting POWER_SCOPE]
set min_pins      [setting POWER_MIN_PINS]
set out_dir       [setting POWER_OUT]
file mkdir $out_dir

set slices        {u_slice0 u_slice1 u_slice2 u_slice3}
set macros        {fakeram7_128x64 fakeregfile_64x64 fakeregfile_128x64}

# ============================================================================
# Design at the typical corner
# ============================================================================

define_corners typical
foreach lib [platform_libraries typical] {
  read_liberty $lib
}
foreach macro $macros {
  read_liberty $platform_dir/lib/NLDM/$macro.lib
}

read_verilog $slice_netlist
read_verilog $top_netlist
link_design snoop_top

read_spef $top_spef
foreach slice $slices {
  read_spef -path $slice $slice_spef
}

# Every driver with a load must have its extracted wire, or the SPEF does
# not fit. Unused outputs (spare gates, unused carries) have no wire.
sta::with_output_to_variable report { report_parasitic_annotation -report_unannotated }
if {![regexp {Found (\d+) unannotated drivers} $report -> unannotated]
    || ![regexp {Found (\d+) partially unannotated drivers} $report -> partial]} {
  fail "parasitic annotation report not understood: [string trim $report]"
}
set loaded 0
foreach line [split $report \n] {
  set name [string trim $line]
  if {$name eq "" || [string match Found* $name]} {
    continue
  }
  set driver [get_pins -quiet $name]
  set own 1
  if {![llength $driver]} {
    set driver [get_ports -quiet $name]
    set own 0
  }
  if {[llength $driver] != 1} {
    fail "parasitic annotation report names an unknown pin: $name"
  }
  set net [get_nets -quiet -of_objects $driver]
  if {[llength $net] && [llength [get_pins -of_objects $net]] > $own} {
    incr loaded
  }
}
set drivers [llength [get_pins -hierarchical * -filter {direction == output}]]
if {$loaded + $partial > 0.005 * $drivers} {
  fail "$loaded of $drivers loaded drivers have no parasitics and $partial only some"
}
puts "power: $unannotated drivers without parasitics, $loaded of them loaded"

set ::SIGNOFF_MODE func
set ::clock_tree_built 1
read_sdc $sdc_file

# ============================================================================
# Groups
# ============================================================================

# The clock network is taken while the constraints define the clocks. An
# instance with a clock on an output is in the clock group, gates included.
set clock_cells [dict create]
foreach pin [get_pins -hierarchical * -filter {direction == output}] {
  if {[llength [get_property $pin clocks]]} {
    dict set clock_cells [plain [$pin instance]] 1
  }
}
set register_cells [dict create]
foreach cell [all_registers -cells -edge_triggered] {
  dict set register_cells [plain $cell] flop
}
foreach cell [all_registers -cells -level_sensitive] {
  dict set register_cells [plain $cell] latch
}
if {![dict size $clock_cells] || ![dict size $register_cells]} {
  fail "no clock network or no registers in the constraints' view"
}

# The timer runs a defined clock at its period wherever it is gated or
# stopped, so the clocks are removed and every pin takes the simulation's
# activity.
delete_clock [all_clocks]

# ============================================================================
# Activity
# ============================================================================

read_vcd -scope $scope $vcd_file

set counted 0
set annotated 0
set missed {}
foreach inst [sta::network_leaf_instances] {
  if {[$inst liberty_cell] eq "NULL"} {
    continue
  }
  foreach pin [get_pins -quiet -of_objects $inst] {
    if {[$pin is_pwr_gnd] || [$pin net] eq "NULL"} {
      continue
    }
    incr counted
    if {[lindex [get_property $pin activity] 2] eq "vcd"} {
      incr annotated
    } elseif {[llength $missed] < 5} {
      lappend missed [plain $pin]
    }
  }
}
set share [expr {$counted ? 100.0 * $annotated / $counted : 0.0}]
set summary [open $out_dir/summary.txt w]
puts $summary "pins $counted"
puts $summary "annotated $annotated"
close $summary
if {$share < $min_pins} {
  fail [format "the activity annotates %.1f %% of %d pins, below %s %% (not: %s)" \
    $share $counted $min_pins [join $missed ", "]]
}
puts [format "power: the activity annotates %.1f %% of %d pins" $share $counted]

# ============================================================================
# Cells
# ============================================================================

# Kind and pin directions of every library cell in use
set cell_file [open $out_dir/cells.tsv w]
puts $cell_file "cell\tkind\tinputs\toutputs"
set kinds [dict create]
foreach inst [sta::network_leaf_instances] {
  set cell [$inst liberty_cell]
  if {$cell eq "NULL"} {
    continue
  }
  set name [get_name $cell]
  if {[dict exists $kinds $name]} {
    continue
  }
  if {$name in $macros} {
    set kind macro
  } elseif {[get_property $cell is_buffer]} {
    set kind buffer
  } elseif {[get_property $cell is_inverter]} {
    set kind inverter
  } elseif {[string match ICG* $name]} {
    set kind gate
  } elseif {[string match TIE* $name]} {
    set kind tie
  } elseif {[dict exists $register_cells [plain $inst]]} {
    set kind [dict get {flop register latch latch} [dict get $register_cells [plain $inst]]]
  } else {
    set kind logic
  }
  dict set kinds $name $kind
  set inputs {}
  set outputs {}
  foreach port [get_lib_pins -of_objects $cell] {
    switch [get_property $port direction] {
      input  { lappend inputs [get_name $port] }
      output { lappend outputs [get_name $port] }
    }
  }
  puts $cell_file "$name\t$kind\t[join $inputs ,]\t[join $outputs ,]"
}
close $cell_file

# ============================================================================
# Power of each instance
# ============================================================================

set scene [sta::cmd_scene]
set table [open $out_dir/instances.tsv w]
puts $table "instance\tcell\tgroup\tinternal_w\tswitching_w\tleakage_w"
set registers {}
foreach inst [sta::network_leaf_instances] {
  set cell [$inst liberty_cell]
  if {$cell eq "NULL"} {
    continue
  }
  set name [plain $inst]
  set cell_name [get_name $cell]
  if {[dict get $kinds $cell_name] eq "macro"} {
    set group macro
  } elseif {[dict exists $clock_cells $name]} {
    set group clock
  } elseif {[dict exists $register_cells $name]} {
    set group sequential
    lappend registers $inst
  } else {
    set group combinational
  }
  lassign [sta::instance_power $inst $scene] internal switching leakage
  puts $table "$name\t$cell_name\t$group\t$internal\t$switching\t$leakage"
}
close $table

# ============================================================================
# Clock gates
# ============================================================================

# Density is in transitions a second, duty the share of time high
set gates [open $out_dir/gates.tsv w]
puts $gates "instance\tclock_density\tenable_density\tenable_duty\tgated_density"
foreach inst [get_cells -hierarchical * -filter {ref_name =~ ICG*}] {
  set values {}
  foreach {pin fields} {CLK {0} ENA {0 1} GCLK {0}} {
    set activity [get_property [get_pins -of_objects $inst -filter "lib_pin_name == $pin"] activity]
    foreach field $fields {
      lappend values [lindex $activity $field]
    }
  }
  puts $gates "[plain $inst]\t[join $values \t]"
}
close $gates

# ============================================================================
# Clock pins of the registers
# ============================================================================

# A register's clock pin power is its internal power with every other pin
# held still. This pass changes the activity, so it comes last.
set still {}
foreach inst $registers {
  foreach pin [get_pins -of_objects $inst -filter {direction != internal}] {
    if {![$pin is_pwr_gnd] && [get_property $pin lib_pin_name] ne "CLK"} {
      lappend still $pin
    }
  }
}
set_power_activity -pins $still -density 0 -duty 0.5

set clock_pins [open $out_dir/clock_pins.tsv w]
puts $clock_pins "instance\tclock_internal_w\tclock_density"
foreach inst $registers {
  set clock_pin [get_pins -of_objects $inst -filter {lib_pin_name == CLK}]
  set density [expr {[llength $clock_pin] ? [lindex [get_property $clock_pin activity] 0] : 0}]
  puts $clock_pins "[plain $inst]\t[lindex [sta::instance_power $inst $scene] 0]\t$density"
}
close $clock_pins

puts "power: instance tables of [file tail $vcd_file] in $out_dir"
exit 0
