# ============================================================================
# check_spares.tcl : spare-cell clusters and decap of a routed level
# ============================================================================

# Arguments through the environment: CHECK_LEVEL, and CHECK_DB to check
# another database of the same level
set level $::env(CHECK_LEVEL)
set db_file build/$level/layout/final.odb
if {[info exists ::env(CHECK_DB)]} {
  set db_file $::env(CHECK_DB)
}
set failures 0

proc result {name passed detail} {
  global failures
  puts [format "%s  %-22s %s" [expr {$passed ? "PASS" : "FAIL"}] $name $detail]
  incr failures [expr {!$passed}]
}

proc note {name detail} {
  puts [format "INFO  %-22s %s" $name $detail]
}

proc finish {} {
  global failures level
  result check_spares [expr {$failures == 0}] "$level, $failures failed"
  exit [expr {$failures > 0}]
}

proc sample {names} {
  return [expr {[llength $names] ? " ([join [lrange $names 0 3] {, }])" : ""}]
}

if {![file readable $db_file]} {
  result database 0 "$db_file not found"
  finish
}
read_db $db_file
set db_block [ord::get_db_block]
set dbu [$db_block getDbUnitsPerMicron]
result database [expr {[$db_block getName] eq $level}] "block [$db_block getName] in $db_file, level $level"

# ============================================================================
# Limits
# ============================================================================

array set limit {
  spread_um        6.0
  reach_um        25.0
  area_min_pct     1.5
  area_max_pct     2.5
}

# A new base keeps at least the decap of release 1.2 (run 049)
array set decap_min_cells {
  snoop_slice 1165
  snoop_top   4820
}

# Cluster members and their masters, all RVT
array set member_master {
  nand2_0 NAND2x   nand2_1 NAND2x   nor2_0  NOR2x    nor2_1  NOR2x
  inv_0   INVx     inv_1   INVx     buf     BUFx     aoi22   AOI22x
  oai22   OAI22x   mux2    AO22x    xor2    XOR2x    flop    SDFHx
  tie_0   TIE(LO|HI)x               tie_1   TIE(LO|HI)x
}

# ============================================================================
# Instances
# ============================================================================

proc centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc distance {point x y} {
  return [expr {abs([lindex $point 0] - $x) + abs([lindex $point 1] - $y)}]
}

proc area_um2 {master} {
  global dbu
  return [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
}

set clusters [dict create]
set spacers [dict create]
set unparsed {}
set wrong_master {}
set registers {}
set cell_area 0.0
set spare_area 0.0
foreach inst [$db_block getInsts] {
  set name [$inst getName]
  set master [$inst getMaster]
  set master_name [$master getName]
  if {[$master isBlock]} {
    continue
  }
  if {[$master getType] in {CORE_SPACER CORE_WELLTAP}} {
    if {[regexp {^(DECAP|FILLER)} $master_name -> kind]} {
      dict incr spacers "$kind $master_name"
    }
    continue
  }
  set cell_area [expr {$cell_area + [area_um2 $master]}]
  if {[string match spare_* $name]} {
    set spare_area [expr {$spare_area + [area_um2 $master]}]
    if {![regexp {^spare_(\d{3})_(\w+)$} $name -> number member] || ![info exists member_master($member)]} {
      lappend unparsed $name
      continue
    }
    dict set clusters $number $member $inst
    if {![regexp "^$member_master($member).*_ASAP7_75t_R\$" $master_name] || ![$inst isPlaced]} {
      lappend wrong_master "$name $master_name"
    }
  } elseif {[$master isSequential] && ![string match ICG* $master_name]} {
    lappend registers $inst
  }
}

# ============================================================================
# Clusters
# ============================================================================

set incomplete {}
set cluster_points [dict create]
set widest 0
set widest_cluster none
dict for {number members} $clusters {
  if {[dict size $members] != [array size member_master]} {
    lappend incomplete "$number with [dict size $members] cells"
  }
  set points {}
  dict for {member inst} $members {
    lappend points [centre $inst]
  }
  dict set cluster_points $number $points
  foreach first $points {
    foreach second $points {
      if {[distance $first {*}$second] > $widest} {
        set widest [distance $first {*}$second]
        set widest_cluster $number
      }
    }
  }
}
result clusters [expr {[dict size $clusters] > 0 && [llength $unparsed] == 0}] \
  "[dict size $clusters] clusters, [llength $unparsed] spare names unparsed[sample $unparsed]"
result cluster_contents [expr {[llength $incomplete] == 0 && [llength $wrong_master] == 0}] \
  "[llength $incomplete] incomplete[sample $incomplete], [llength $wrong_master] wrong or unplaced masters[sample $wrong_master]"
result cluster_spread [expr {$widest <= $limit(spread_um) * $dbu}] \
  [format "largest %.2f um between cell centres (cluster %s), at most %.1f" \
    [expr {double($widest) / $dbu}] $widest_cluster $limit(spread_um)]

# ============================================================================
# Ties, loads and dont_touch
# ============================================================================

# The only driver must be a tie cell of the same cluster, so that a metal
# change can cut the input free
proc tied_in_cluster {iterm number} {
  set net [$iterm getNet]
  if {$net eq "NULL" || [llength [$net getBTerms]] > 0} {
    return 0
  }
  set drivers {}
  foreach other [$net getITerms] {
    if {[$other isOutputSignal]} {
      lappend drivers [[$other getInst] getName]
    }
  }
  return [expr {[llength $drivers] == 1 && [regexp "^spare_${number}_tie_\[01\]\$" [lindex $drivers 0]]}]
}

set untied {}
set loaded {}
set no_dont_touch {}
set flops 0
set flops_tied 0
set flops_dont_touch 0
dict for {number members} $clusters {
  dict for {member inst} $members {
    if {$member eq "flop"} {
      incr flops
      incr flops_dont_touch [$inst isDoNotTouch]
      incr flops_tied [tied_in_cluster [$inst findITerm CLK] $number]
    } elseif {![$inst isDoNotTouch]} {
      lappend no_dont_touch [$inst getName]
    }
    foreach iterm [expr {[string match tie_* $member] ? {} : [$inst getITerms]}] {
      set pin "[$inst getName]/[[$iterm getMTerm] getName]"
      set net [$iterm getNet]
      if {[$iterm isInputSignal] && ![tied_in_cluster $iterm $number]} {
        lappend untied $pin
      }
      if {[$iterm isOutputSignal] && $net ne "NULL" && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
        lappend loaded $pin
      }
    }
  }
}
result spare_inputs_tied [expr {[llength $untied] == 0}] \
  "[llength $untied] spare inputs not on a tie of their cluster[sample $untied]"
result spare_outputs_open [expr {[llength $loaded] == 0}] "[llength $loaded] spare outputs with a load[sample $loaded]"
result flop_clock_tied [expr {$flops_tied == $flops}] "$flops_tied of $flops spare flop clock pins tied"
result dont_touch [expr {[llength $no_dont_touch] == 0}] \
  "[llength $no_dont_touch] combinational spares or ties without it[sample $no_dont_touch], spare flops with it $flops_dont_touch of $flops"

# ============================================================================
# Amount
# ============================================================================

set spare_share [expr {$cell_area > 0 ? 100.0 * $spare_area / $cell_area : 0.0}]
result spare_area [expr {$spare_share >= $limit(area_min_pct) && $spare_share <= $limit(area_max_pct)}] \
  [format "%.2f%% (%.1f of %.1f um2 of standard cells), %.1f to %.1f%%" \
    $spare_share $spare_area $cell_area $limit(area_min_pct) $limit(area_max_pct)]

# ============================================================================
# Reach
# ============================================================================

# Nearest cluster, measured to its farthest cell
proc reach {x y} {
  set best ""
  dict for {number points} $::cluster_points {
    set far 0
    foreach point $points {
      set far [expr {max($far, [distance $point $x $y])}]
      if {$best ne "" && $far >= $best} {
        break
      }
    }
    if {$best eq "" || $far < $best} {
      set best $far
      set best_cluster $number
    }
  }
  return [list [expr {double($best) / $::dbu}] $best_cluster]
}

set beyond {}
set worst_um 0.0
set worst_register none
foreach inst [expr {[dict size $clusters] ? $registers : {}}] {
  lassign [centre $inst] x y
  lassign [reach $x $y] reach_um number
  if {$reach_um > $limit(reach_um)} {
    lappend beyond [format "%s %.2f um" [$inst getName] $reach_um]
  }
  if {$reach_um > $worst_um} {
    set worst_um $reach_um
    set worst_register "[$inst getName] (cluster $number)"
  }
}
result reach [expr {[llength $registers] > 0 && [dict size $clusters] > 0 && [llength $beyond] == 0}] \
  [format "worst %.2f um at %s, %d of %d registers beyond %.0f um%s" \
    $worst_um $worst_register [llength $beyond] [llength $registers] $limit(reach_um) [sample $beyond]]

# ============================================================================
# Decap and fill
# ============================================================================

foreach kind {DECAP FILLER} {
  set total_count 0
  set total_area 0.0
  foreach key [lsort [dict keys $spacers "$kind *"]] {
    set count [dict get $spacers $key]
    set area [expr {$count * [area_um2 [[ord::get_db] findMaster [lindex $key 1]]]}]
    incr total_count $count
    set total_area [expr {$total_area + $area}]
    if {$kind eq "DECAP"} {
      note decap [format "%-24s %7d cells %10.2f um2" [lindex $key 1] $count $area]
    }
  }
  note [string tolower $kind] [format "%-24s %7d cells %10.2f um2" all $total_count $total_area]
  if {$kind eq "DECAP"} {
    if {![info exists decap_min_cells($level)]} {
      result decap 0 "no decap count is set for $level"
    } else {
      result decap [expr {$total_count >= $decap_min_cells($level)}] \
        [format "%d cells, at least %d" $total_count $decap_min_cells($level)]
    }
  }
}

finish
