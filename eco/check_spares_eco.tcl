# ============================================================================
# check_spares_eco.tcl : spare cells of an ECO'd level against its base
# ============================================================================

# Arguments through the environment: CHECK_LEVEL, CHECK_DB (the ECO'd
# database), CHECK_BASE_DB and CHECK_PATCH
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
  global failures
  set level [expr {[info exists ::env(CHECK_LEVEL)] ? $::env(CHECK_LEVEL) : "no level"}]
  result check_spares_eco [expr {$failures == 0}] "$level, $failures failed"
  exit [expr {$failures > 0}]
}

proc sample {names} {
  return [expr {[llength $names] ? " ([join [lrange $names 0 3] {, }])" : ""}]
}

# The patch writes names without the escapes that the database keeps
proc plain {name} {
  return [string map {\\ ""} $name]
}

proc find_inst {block name} {
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    set inst [$block findInst [string map {[ \\[ ] \\]} $name]]
  }
  return $inst
}

proc find_net {block name} {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    set net [$block findNet [string map {[ \\[ ] \\]} $name]]
  }
  return $net
}

proc net_name {iterm} {
  set net [$iterm getNet]
  return [expr {$net eq "NULL" ? "" : [plain [$net getName]]}]
}

# ============================================================================
# Patch
# ============================================================================

# Entries {line spare instance {pin signal ...}} and {line load instance pin
# net}, and the lines that do not parse
proc read_patch {file} {
  set entries {}
  set errors {}
  set spares {}
  set channel [open $file]
  set number 0
  while {[gets $channel line] >= 0} {
    incr number
    regsub {(^|\s)#.*$} $line {} text
    set words [regexp -all -inline {\S+} $text]
    if {![llength $words]} {
      continue
    }
    set keyword [lindex $words 0]
    set instance [lindex $words 1]
    set valid 0

    # Names are written without the escapes of the database
    if {[string first \\ $text] >= 0} {
      set keyword escaped
    }

    if {$keyword eq "spare"} {
      set pins [dict create]
      set valid [expr {[llength $words] >= 3 && [regexp {^spare_\d{3}_\w+$} $instance]
                       && ![string match *_tie_* $instance] && $instance ni $spares}]
      foreach word [lrange $words 2 end] {
        if {![regexp {^(\w+)=(\S+)$} $word -> pin signal] || [dict exists $pins $pin]
            || !([regexp {^eco_\w+$} $signal] || [regexp {^[^=/]+/\w+$} $signal])} {
          set valid 0
        }
        dict set pins $pin $signal
      }
      if {$valid} {
        lappend spares $instance
        lappend entries [list $number spare $instance $pins]
      }
    } elseif {$keyword eq "load" && [llength $words] == 3} {
      set net [lindex $words 2]
      if {[regexp {^([^=/]+)/(\w+)$} $instance -> instance pin] && [regexp {^[^=/]+$} $net]} {
        set valid 1
        lappend entries [list $number load $instance $pin $net]
      }
    }
    if {!$valid} {
      lappend errors "line $number: [string trim $line]"
    }
  }
  close $channel
  return [list $entries $errors]
}

# ============================================================================
# Base snapshot
# ============================================================================

# A session holds one database, so a second run of this script reads the
# base and writes what the check compares against into CHECK_SNAPSHOT
if {[info exists ::env(CHECK_SNAPSHOT)]} {
  if {[catch {
    set_thread_count 4
    read_db $::env(CHECK_BASE_DB)
    set block [ord::get_db_block]
    set channel [open $::env(CHECK_SNAPSHOT) w]
    puts $channel [list block [$block getName]]
    foreach inst [$block getInsts] {
      set name [$inst getName]
      puts $channel [list inst [plain $name] [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
      if {[string match spare_* $name]} {
        foreach iterm [$inst getITerms] {
          if {[$iterm isInputSignal] || [$iterm isOutputSignal]} {
            puts $channel [list pin [plain $name] [[$iterm getMTerm] getName] [net_name $iterm]]
          }
        }
      }
    }
    foreach net [$block getNets] {
      if {[string match eco_* [$net getName]]} {
        puts $channel [list net [plain [$net getName]]]
      }
    }

    # Pins that the patch names as signals, with their nets before the change
    lassign [read_patch $::env(CHECK_PATCH)] entries
    foreach entry $entries {
      lassign $entry number kind instance pins
      if {$kind ne "spare"} {
        continue
      }
      foreach signal [dict values $pins] {
        if {![regexp {^(.+)/(\w+)$} $signal -> source pin]} {
          continue
        }
        set inst [find_inst $block $source]
        set iterm [expr {$inst eq "NULL" ? "NULL" : [$inst findITerm $pin]}]
        puts $channel [list reference [plain $source]/$pin [expr {$iterm eq "NULL" ? "" : [net_name $iterm]}]]
      }
    }
    close $channel
  } message]} {
    puts stderr "base snapshot: $message"
    exit 1
  }
  exit 0
}

# A crash below ends in a FAIL line, never in a bare error
if {[catch {

  # ==========================================================================
  # Inputs
  # ==========================================================================

  foreach variable {CHECK_LEVEL CHECK_DB CHECK_BASE_DB CHECK_PATCH} {
    if {![info exists ::env($variable)] || $::env($variable) eq ""} {
      result inputs 0 "$variable not set"
      finish
    }
  }
  set level      $::env(CHECK_LEVEL)
  set db_file    $::env(CHECK_DB)
  set base_file  $::env(CHECK_BASE_DB)
  set patch_file $::env(CHECK_PATCH)
  set missing {}
  foreach file [list $db_file $base_file $patch_file] {
    if {![file readable $file]} {
      lappend missing $file
    }
  }
  if {[llength $missing]} {
    result inputs 0 "not found: [join $missing {, }]"
    finish
  }

  lassign [read_patch $patch_file] entries errors
  set spare_lines [llength [lsearch -all -index 1 $entries spare]]
  set load_lines  [llength [lsearch -all -index 1 $entries load]]
  result patch_syntax [expr {[llength $errors] == 0 && [llength $entries] > 0}] \
    "$spare_lines spare and $load_lines load lines in $patch_file, [llength $errors] unparsed[sample $errors]"
  if {[llength $errors] || ![llength $entries]} {
    finish
  }

  # Base snapshot from a second run
  close [file tempfile snapshot_file check_spares_eco.txt]
  set ::env(CHECK_SNAPSHOT) $snapshot_file
  set status [catch {exec [info nameofexecutable] [file normalize [info script]] << "" 2>@1} output]
  unset ::env(CHECK_SNAPSHOT)
  if {$status} {
    file delete $snapshot_file
    set reason [lsearch -inline [split $output \n] "base snapshot:*"]
    result base_database 0 "no snapshot of $base_file[expr {$reason eq {} ? {} : {, }}][string range $reason 15 end]"
    finish
  }
  set base_insts [dict create]
  set base_pins  [dict create]
  set base_references [dict create]
  set base_eco_nets {}
  set base_block ""
  set channel [open $snapshot_file]
  while {[gets $channel line] >= 0} {
    switch [lindex $line 0] {
      block     { set base_block [lindex $line 1] }
      inst      { dict set base_insts [lindex $line 1] [lrange $line 2 end] }
      pin       { dict set base_pins [lindex $line 1]/[lindex $line 2] [lindex $line 3] }
      reference { dict set base_references [lindex $line 1] [lindex $line 2] }
      net       { lappend base_eco_nets [lindex $line 1] }
    }
  }
  close $channel
  file delete $snapshot_file
  result base_database [expr {$base_block eq $level}] \
    "block $base_block in $base_file, [dict size $base_insts] instances"

  read_db $db_file
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  result database [expr {[$block getName] eq $level}] "block [$block getName] in $db_file, level $level"

  # ==========================================================================
  # Patch against the databases
  # ==========================================================================

  # expected: spare -> pin -> net, for every pin that the patch names
  # made: new net -> spare that drives it
  # moved: instance/pin -> net, for every load line
  # A signal written INSTANCE/PIN is the net on that pin in the base, even
  # where a load line moves the pin.
  set expected [dict create]
  set made     [dict create]
  set moved    [dict create]
  set loads    {}
  set problems {}
  foreach entry $entries {
    lassign $entry number kind instance
    set inst [find_inst $block $instance]
    if {$inst eq "NULL" || ![dict exists $base_insts $instance]} {
      lappend problems "line $number: no instance $instance in both databases"
      continue
    }

    if {$kind eq "load"} {
      lassign $entry number kind instance pin net
      set iterm [$inst findITerm $pin]
      if {$iterm eq "NULL" || ![$iterm isInputSignal]} {
        lappend problems "line $number: $instance has no input $pin"
      } elseif {[string match eco_* $net] && ![dict exists $made $net]} {
        lappend problems "line $number: $net is made by no earlier spare line"
      } elseif {![string match eco_* $net] && [find_net $block $net] eq "NULL"} {
        lappend problems "line $number: no net $net"
      } elseif {[dict exists $moved $instance/$pin]} {
        lappend problems "line $number: $instance/$pin moved twice"
      } elseif {[string match spare_* $instance]} {
        # A spare's own input is moved only after its spare line, as when a
        # spare flop takes its next state from a later gate
        if {![dict exists $expected $instance] || [dict exists $expected $instance $pin]} {
          lappend problems "line $number: $instance/$pin is not a free input of an earlier spare line"
        } else {
          dict set expected $instance $pin $net
          dict set moved $instance/$pin $net
        }
      } else {
        dict set moved $instance/$pin $net
        lappend loads [list $instance $pin $net]
      }
      continue
    }

    # Inputs first, so that a line can't feed its own output back
    set pins [lindex $entry 3]
    set outputs {}
    dict set expected $instance [dict create]
    dict for {pin signal} $pins {
      set iterm [$inst findITerm $pin]
      if {$iterm eq "NULL" || !([$iterm isInputSignal] || [$iterm isOutputSignal])} {
        lappend problems "line $number: $instance has no signal pin $pin"
      } elseif {[$iterm isOutputSignal]} {
        lappend outputs $pin
      } elseif {[string match eco_* $signal]} {
        if {[dict exists $made $signal]} {
          dict set expected $instance $pin $signal
        } else {
          lappend problems "line $number: $signal is made by no earlier spare line"
        }
      } elseif {[dict exists $base_references $signal] && [dict get $base_references $signal] ne ""} {
        dict set expected $instance $pin [dict get $base_references $signal]
      } else {
        lappend problems "line $number: $signal has no net in the base"
      }
    }
    if {[llength $outputs] != 1} {
      lappend problems "line $number: [llength $outputs] outputs named, one expected"
      continue
    }
    set pin [lindex $outputs 0]
    set net [dict get $pins $pin]
    if {![string match eco_* $net] || [dict exists $made $net] || $net in $base_eco_nets} {
      lappend problems "line $number: $pin=$net is no new eco_ net"
      continue
    }
    dict set made $net $instance
    dict set expected $instance $pin $net
  }
  result patch_names [expr {[llength $problems] == 0}] \
    "[dict size $expected] spares, [llength $loads] other pins, [llength $problems] lines not matching the databases[sample $problems]"

  # ==========================================================================
  # Instances against the base
  # ==========================================================================

  proc area_um2 {master} {
    global dbu
    return [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  }

  set clusters [dict create]
  set spare_area [dict create]
  set cell_area 0.0
  set seen [dict create]
  set changed [dict create spare {} other {}]
  set added   [dict create spare {} other {}]
  set counted [dict create spare 0 other 0]
  foreach inst [$block getInsts] {
    set name [plain [$inst getName]]
    set master [$inst getMaster]
    set kind [expr {[string match spare_* $name] ? "spare" : "other"}]
    dict incr counted $kind
    dict set seen $name 1
    if {![dict exists $base_insts $name]} {
      dict lappend added $kind $name
    } elseif {[dict get $base_insts $name] ne [list [$master getName] {*}[$inst getLocation] [$inst getOrient]]} {
      dict lappend changed $kind $name
    }
    if {[$master isBlock] || [$master getType] in {CORE_SPACER CORE_WELLTAP}} {
      continue
    }
    set cell_area [expr {$cell_area + [area_um2 $master]}]
    if {[regexp {^spare_(\d{3})_(\w+)$} $name -> number member]} {
      dict set clusters $number $member $inst
      dict set spare_area $name [area_um2 $master]
    }
  }
  set removed [dict create spare {} other {}]
  foreach name [dict keys $base_insts] {
    if {![dict exists $seen $name]} {
      dict lappend removed [expr {[string match spare_* $name] ? "spare" : "other"}] $name
    }
  }
  foreach kind {spare other} {
    set faults [concat [dict get $changed $kind] [dict get $added $kind] [dict get $removed $kind]]
    result ${kind}_cells [expr {[llength $faults] == 0 && [dict get $counted $kind] > 0}] \
      "[dict get $counted $kind] compared, [llength [dict get $changed $kind]] with another master, place or orientation, [llength [dict get $added $kind]] added, [llength [dict get $removed $kind]] removed[sample $faults]"
  }

  # ==========================================================================
  # Unused spares
  # ==========================================================================

  # The only driver must be a tie cell of the same cluster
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
  set unused 0
  dict for {number members} $clusters {
    dict for {member inst} $members {
      set name [$inst getName]
      if {[string match tie_* $member] || [dict exists $expected $name]} {
        continue
      }
      incr unused
      if {$member eq "flop"} {
        incr flops
        incr flops_tied [tied_in_cluster [$inst findITerm CLK] $number]
      } elseif {![$inst isDoNotTouch]} {
        lappend no_dont_touch $name
      }
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {[$iterm isInputSignal] && ![tied_in_cluster $iterm $number]} {
          lappend untied $name/[[$iterm getMTerm] getName]
        }
        if {[$iterm isOutputSignal] && $net ne "NULL" && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
          lappend loaded $name/[[$iterm getMTerm] getName]
        }
      }
    }
  }
  result unused_inputs_tied [expr {$unused > 0 && [llength $untied] == 0}] \
    "[llength $untied] inputs of $unused unused spares not on a tie of their cluster[sample $untied]"
  result unused_outputs_open [expr {[llength $loaded] == 0}] \
    "[llength $loaded] unused spare outputs with a load[sample $loaded]"
  result unused_flop_clocks [expr {$flops_tied == $flops}] "$flops_tied of $flops unused spare flop clock pins tied"
  result unused_dont_touch [expr {[llength $no_dont_touch] == 0}] \
    "[llength $no_dont_touch] unused combinational spares without it[sample $no_dont_touch]"

  # ==========================================================================
  # Used spares
  # ==========================================================================

  set wrong_inputs {}
  set untied {}
  set wrong_outputs {}
  set named_inputs 0
  set free_inputs 0
  dict for {name pins} $expected {
    set inst [find_inst $block $name]
    regexp {^spare_(\d{3})_} $name -> number
    foreach iterm [$inst getITerms] {
      set pin [[$iterm getMTerm] getName]
      set net [net_name $iterm]
      if {[$iterm isInputSignal]} {
        if {[dict exists $pins $pin]} {
          incr named_inputs
          if {$net ne [dict get $pins $pin]} {
            lappend wrong_inputs "$name/$pin on [expr {$net eq {} ? {no net} : $net}], not [dict get $pins $pin]"
          }
        } else {
          incr free_inputs
          if {![tied_in_cluster $iterm $number]} {
            lappend untied $name/$pin
          }
        }
        continue
      }
      if {![$iterm isOutputSignal]} {
        continue
      }

      # The named net has this pin as its only driver and at least one load
      set drivers 0
      set sinks 0
      if {$net ne ""} {
        foreach other [[$iterm getNet] getITerms] {
          incr drivers [$other isOutputSignal]
          incr sinks [$other isInputSignal]
        }
        foreach port [[$iterm getNet] getBTerms] {
          incr drivers [expr {[$port getIoType] ne "OUTPUT"}]
          incr sinks [expr {[$port getIoType] ne "INPUT"}]
        }
      }
      if {![dict exists $pins $pin] || $net ne [dict get $pins $pin] || $drivers != 1 || $sinks == 0} {
        lappend wrong_outputs "$name/$pin on [expr {$net eq {} ? {no net} : $net}] with $drivers drivers and $sinks loads"
      }
    }
  }
  result used_inputs [expr {[llength $wrong_inputs] == 0}] \
    "[llength $wrong_inputs] of $named_inputs inputs named by the patch not on their signal[sample $wrong_inputs]"
  result used_inputs_tied [expr {[llength $untied] == 0}] \
    "[llength $untied] of $free_inputs inputs of used spares not named by the patch and not on a tie of their cluster[sample $untied]"
  result used_outputs [expr {[llength $wrong_outputs] == 0}] \
    "[llength $wrong_outputs] of [dict size $expected] used spare outputs not driving their named net alone with a load[sample $wrong_outputs]"

  set misplaced {}
  foreach load $loads {
    lassign $load instance pin net
    set iterm [[find_inst $block $instance] findITerm $pin]
    if {[net_name $iterm] ne $net} {
      lappend misplaced "$instance/$pin on [net_name $iterm], not $net"
    }
  }
  result patch_loads [expr {[llength $misplaced] == 0}] \
    "[llength $misplaced] of [llength $loads] pins of load lines not on their net[sample $misplaced]"

  # ==========================================================================
  # Tie cells
  # ==========================================================================

  # Inputs cut from their ties, counted against the base and against the
  # inputs that the patch names
  set broken {}
  set ties 0
  set counts {}
  set mismatched {}
  set total_cut 0
  foreach name [lsort [dict keys $base_insts spare_*_tie_*]] {
    regexp {^spare_(\d{3})_tie_(\d)$} $name -> number index
    incr ties
    set inst [find_inst $block $name]
    if {$inst eq "NULL"} {
      lappend broken "$name missing"
      continue
    }
    set iterm [$inst findITerm L]
    set net [expr {$iterm eq "NULL" ? "" : [net_name $iterm]}]
    if {$net ne "spare_${number}_low_$index" || ![$inst isDoNotTouch]} {
      lappend broken "$name on [expr {$net eq {} ? {no net} : $net}], dont_touch [$inst isDoNotTouch]"
    }
    if {$index == 1} {
      continue
    }
    set tie_nets [list spare_${number}_low_0 spare_${number}_low_1]
    set base_tied 0
    set planned 0
    dict for {pin net} [dict filter $base_pins key spare_${number}_*] {
      if {$net in $tie_nets && ![string match *_tie_* $pin]} {
        incr base_tied
        lassign [split $pin /] spare spare_pin
        incr planned [dict exists $expected $spare $spare_pin]
      }
    }
    set now_tied 0
    if {[dict exists $clusters $number]} {
      dict for {member spare} [dict get $clusters $number] {
        foreach iterm [$spare getITerms] {
          incr now_tied [expr {[$iterm isInputSignal] && [tied_in_cluster $iterm $number]}]
        }
      }
    }
    set cut [expr {$base_tied - $now_tied}]
    incr total_cut $cut
    if {$cut != 0 || $planned != 0} {
      lappend counts "$number: $cut"
    }
    if {$cut != $planned} {
      lappend mismatched "cluster $number cut $cut, patch $planned"
    }
  }
  result ties [expr {$ties > 0 && [llength $broken] == 0}] \
    "[expr {$ties - [llength $broken]}] of $ties tie cells in place on their own net with dont_touch[sample $broken]"
  result tie_cuts [expr {[llength $mismatched] == 0}] \
    "$total_cut inputs cut in [llength $counts] clusters ([join $counts {, }]), [llength $mismatched] clusters differing from the patch[sample $mismatched]"

  # ==========================================================================
  # Share of spares left
  # ==========================================================================

  # Ties count as used when any gate of their cluster is used
  set left_area 0.0
  set used_area 0.0
  set used_clusters 0
  dict for {number members} $clusters {
    set cluster_used 0
    dict for {member inst} $members {
      incr cluster_used [dict exists $expected [$inst getName]]
    }
    incr used_clusters [expr {$cluster_used > 0}]
    dict for {member inst} $members {
      set area [dict get $spare_area [$inst getName]]
      if {[dict exists $expected [$inst getName]] || ([string match tie_* $member] && $cluster_used)} {
        set used_area [expr {$used_area + $area}]
      } else {
        set left_area [expr {$left_area + $area}]
      }
    }
  }
  set percent [expr {$cell_area > 0 ? 100.0 / $cell_area : 0.0}]
  note spare_share_left [format "%.3f%% (%.1f of %.1f um2 of standard cells), %d of %d clusters untouched" \
    [expr {$left_area * $percent}] $left_area $cell_area [expr {[dict size $clusters] - $used_clusters}] [dict size $clusters]]
  note spare_share_used [format "%.3f%% (%.1f um2), %d spares in %d clusters with their ties" \
    [expr {$used_area * $percent}] $used_area [dict size $expected] $used_clusters]
  foreach name [lsort [dict keys $expected]] {
    regexp {^spare_(\d{3})_} $name -> number
    set pins {}
    dict for {pin net} [dict get $expected $name] {
      lappend pins $pin=$net
    }
    note used_spare "$name cluster $number [join $pins { }]"
  }

} message]} {
  result run 0 "stopped on an error: [lindex [split $message \n] 0]"
}
finish
