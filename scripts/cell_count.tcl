# ============================================================================
# cell_count.tcl : placed cells of one routed level by kind
# ============================================================================

# Arguments through the environment: COUNT_LEVEL, COUNT_OUT
set level $::env(COUNT_LEVEL)
set db_file build/$level/layout/final.odb
if {![file readable $db_file]} {
  puts "cell_count: $db_file not found"
  exit 1
}
read_db $db_file
set db_block [ord::get_db_block]
set units [$db_block getDbUnitsPerMicron]

foreach kind {logic spare decap fill tap macro} {
  set count($kind) 0
  set area($kind) 0.0
}

# Kinds by master class and name
foreach inst [$db_block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  if {[$master isBlock]} {
    set kind macro
  } elseif {[string match spare_* [$inst getName]]} {
    set kind spare
  } elseif {[string match DECAP* $name]} {
    set kind decap
  } elseif {[string match FILLER* $name]} {
    set kind fill
  } elseif {[$master getType] eq "CORE_WELLTAP" || [string match TAPCELL* $name]} {
    set kind tap
  } elseif {[$master getType] eq "CORE_SPACER"} {
    puts "cell_count: spacer $name of [$inst getName] is of no known kind"
    exit 1
  } else {
    set kind logic
  }
  incr count($kind)
  set area($kind) [expr {$area($kind) + double([$master getWidth]) * [$master getHeight] / $units / $units}]
}

set out [open $::env(COUNT_OUT) w]
foreach kind {logic spare decap fill tap macro} {
  puts $out [format "%s %s %d %.1f" $level $kind $count($kind) $area($kind)]
}
close $out
exit 0
