# ============================================================================
# bus_report.tcl : routes, repeaters and delays of the top-slice buses
# ============================================================================

source flow/snoop_top/setup.tcl

proc setting {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $default
}

proc fail {message} {
  puts "BUS PLAN FAIL: $message"
  exit 1
}

# One session holds one database, so the report is made in three steps:
# timing on the flat netlist, then the wires of the slice and of the top.
set step    [setting BUS_STEP ""]
set out_dir [setting BUS_OUT build/bus_plan]
file mkdir $out_dir
if {$step ni {timing slice top}} {
  fail "BUS_STEP is '$step', not timing, slice or top"
}

proc require_files {args} {
  foreach file $args {
    if {![file exists $file]} {
      fail "missing input $file"
    }
  }
}

proc write_data {file name value} {
  set channel [open $file w]
  puts $channel [list set $name $value]
  close $channel
}

# ============================================================================
# Timing: the path of every bit through the flat netlist at SS
# ============================================================================

# Slice pins that one bit crosses, in the order of travel, as
# {slice entry exit}. The far slice has no exit (command) or no entry
# (response), because its register ends or starts the path there.
proc lane_crossings {direction target bit} {
  global slices command_width response_width
  set crossings {}
  if {$direction eq "command"} {
    for {set index 0} {$index <= $target} {incr index} {
      set slice [lindex $slices $index]
      set lane  [expr {$target - $index}]
      set entry "$slice/west_cmd_in\[[expr {$lane * $command_width + $bit}]\]"
      set exit  ""
      if {$lane > 0} {
        set exit "$slice/east_cmd_out\[[expr {($lane - 1) * $command_width + $bit}]\]"
      }
      lappend crossings [list $index $entry $exit]
    }
  } else {
    for {set index $target} {$index >= 0} {incr index -1} {
      set slice [lindex $slices $index]
      set lane  [expr {$target - $index}]
      set entry ""
      if {$lane > 0} {
        set entry "$slice/east_rsp_in\[[expr {($lane - 1) * $response_width + $bit}]\]"
      }
      set exit "$slice/west_rsp_out\[[expr {$lane * $response_width + $bit}]\]"
      lappend crossings [list $index $entry $exit]
    }
  }
  return $crossings
}

# Slice index of a leaf pin or instance name, or "" in the top
proc level_of {name} {
  set index 0
  foreach slice $::slices {
    if {[string first "$slice/" $name] == 0} {
      return $index
    }
    incr index
  }
  return ""
}

# The top segment next to a slice: channel k lies west of slice k, so a
# command leaving slice k enters channel k+1 and a response enters channel k.
proc channel_after {direction index} {
  if {$direction eq "command"} {
    return "channel [expr {$index + 1}]"
  }
  return "channel $index"
}

proc clock_arrival {instance} {
  foreach pin [get_pins -of_objects $instance] {
    if {[get_property $pin is_register_clock]} {
      return [get_property $pin arrival_max_rise]
    }
  }
  fail "[get_full_name $instance] has no register clock pin"
}

# Clock arrival at a clock gate's clock pin
proc gate_clock_arrival {name} {
  set pin [get_pins -quiet $name/CLK]
  if {[llength $pin] != 1} {
    fail "clock gate $name has no CLK pin"
  }
  return [get_property $pin arrival_max_rise]
}

proc cell_kind {instance} {
  if {[get_property $instance is_buffer] || [get_property $instance is_inverter]} {
    return repeater
  }
  return gate
}

# Points of a timing path as {pin arrival direction instance master kind net},
# with the clock arrival at the launching register
proc path_record {path} {
  set points {}
  foreach point [get_property $path points] {
    set pin      [get_property $point pin]
    set instance [get_property $pin instance]
    lappend points [list [get_full_name $pin] [get_property $point arrival] \
      [get_property $pin direction] [get_full_name $instance] [get_property $instance ref_name] \
      [cell_kind $instance] [get_full_name [get_nets -of_objects $pin]]]
  }
  set start [get_property [get_property [lindex [get_property $path points] 0] pin] instance]
  return [dict create points $points clock [clock_arrival $start] slack [get_property $path slack]]
}

proc local_name {name index} {
  if {$index eq ""} {
    return $name
  }
  return [string range $name [string length "[lindex $::slices $index]/"] end]
}

proc segment_add {segments_name segment field value} {
  upvar 1 $segments_name segments
  set values {}
  if {[dict exists $segments $segment $field]} {
    set values [dict get $segments $segment $field]
  }
  if {$value ni $values} {
    lappend values $value
  }
  dict set segments $segment $field $values
}

# Wire delay, register-to-register delay, and the nets and cells of each
# segment of one bit's path
proc bit_record {direction crossings record} {
  set points [dict get $record points]
  foreach crossing $crossings {
    lassign $crossing index entry exit
    set exit_pin($index) $exit
  }

  # Segment of every point
  set last_slice ""
  set places {}
  foreach point $points {
    set index [level_of [lindex $point 0]]
    if {$index ne ""} {
      lappend places [list "slice $index" $index]
      set last_slice $index
    } elseif {$last_slice eq ""} {
      lappend places [list "channel 0" ""]
    } else {
      lappend places [list [channel_after $direction $last_slice] ""]
    }
  }

  set segments {}
  set wire_delay 0.0
  set last [expr {[llength $points] - 1}]
  for {set i 0} {$i < $last} {incr i 2} {
    set driver [lindex $points $i]
    set load   [lindex $points [expr {$i + 1}]]
    if {[lindex $driver 2] ne "output" || [lindex $load 2] ne "input"} {
      fail "path point [lindex $driver 0] is not followed by a load pin"
    }
    set wire_delay [expr {$wire_delay + [lindex $load 1] - [lindex $driver 1]}]
    lassign [lindex $places $i] driver_segment driver_slice
    lassign [lindex $places [expr {$i + 1}]] load_segment load_slice
    segment_add segments $driver_segment nets [local_name [lindex $driver 6] $driver_slice]
    segment_add segments $load_segment nets [local_name [lindex $load 6] $load_slice]

    # From one slice straight into the next, the wire also runs on a strap
    # of the top, which neither leaf pin names
    if {$driver_slice ne "" && $load_slice ne "" && $driver_slice ne $load_slice} {
      set strap [get_full_name [get_nets -of_objects [get_pins $exit_pin($driver_slice)]]]
      segment_add segments [channel_after $direction $driver_slice] nets $strap
    }
  }

  for {set i 1} {$i < $last} {incr i 2} {
    lassign [lindex $points $i] pin arrival pin_direction instance master kind
    segment_add segments [lindex $places $i 0] cells [list $instance $master $kind]
  }

  return [dict create \
    start      [lindex $points 0 3] \
    end        [lindex $points end 3] \
    wire_delay $wire_delay \
    path_delay [expr {[lindex $points end 1] - [dict get $record clock]}] \
    slack      [dict get $record slack] \
    segments   $segments]
}

proc port_width {slice port} {
  return [llength [get_pins $slice/$port*]]
}

if {$step eq "timing"} {
  file delete $out_dir/bus_table.rst
  require_files $slice_dir/final.v $slice_dir/final.spef $layout_dir/final.v $layout_dir/final.spef

  set way_macro fakeram7_128x64
  define_corners slow
  foreach lib [platform_libraries slow] {
    read_liberty -corner slow $lib
  }
  foreach macro [list $xlate_macro $rob_macro $way_macro] {
    read_liberty -corner slow $platform_dir/lib/NLDM/$macro.lib
  }
  read_verilog $slice_dir/final.v
  read_verilog $layout_dir/final.v
  link_design snoop_top

  set slices {}
  foreach instance [get_cells * -filter "ref_name == snoop_slice"] {
    lappend slices [get_full_name $instance]
  }
  set slices [lsort -dictionary $slices]
  if {[llength $slices] == 0} {
    fail "no snoop_slice instance in the top netlist"
  }

  read_spef $layout_dir/final.spef
  foreach slice $slices {
    read_spef -path $slice $slice_dir/final.spef
  }

  set ::SIGNOFF_MODE func
  set ::clock_tree_built 1
  read_sdc $block_sdc

  # Wire delays are given at the slow libraries alone, without OCV derates
  unset_timing_derate

  # --------------------------------------------------------------------------
  # Lanes
  # --------------------------------------------------------------------------

  # A slice has one lane more in than out on each bus, its own
  set first_slice    [lindex $slices 0]
  set command_width  [expr {[port_width $first_slice west_cmd_in] - [port_width $first_slice east_cmd_out]}]
  set response_width [expr {[port_width $first_slice west_rsp_out] - [port_width $first_slice east_rsp_in]}]
  foreach {port width} [list west_cmd_in $command_width west_rsp_out $response_width] {
    if {$width <= 0 || [port_width $first_slice $port] != [llength $slices] * $width} {
      fail "$first_slice/$port does not hold one lane for each of [llength $slices] slices"
    }
  }
  puts "bus plan: [llength $slices] slices, command lanes $command_width bits, response lanes $response_width bits"

  # --------------------------------------------------------------------------
  # Paths of every bit
  # --------------------------------------------------------------------------

  set buses {}
  foreach direction {command response} {
    set width [dict get [list command $command_width response $response_width] $direction]
    for {set target 0} {$target < [llength $slices]} {incr target} {
      set bus "$direction $target"
      set candidates {}
      set tied {}
      set gates {}
      for {set bit 0} {$bit < $width} {incr bit} {
        # A strap joins one slice's exit to the next one's entry, and both
        # stand for one pin of the timer, so each slice is passed on one pin
        set crossings [lane_crossings $direction $target $bit]
        set through {}
        foreach crossing $crossings {
          set pin [lindex $crossing [expr {$direction eq "command" ? 1 : 2}]]
          set pin_object [get_pins $pin]
          if {[llength $pin_object] != 1} {
            fail "$bus bit $bit: no pin $pin"
          }
          lappend through -through $pin_object
        }
        # A clock gate that the lane's valid bit opens is no register of the
        # lane. Its enable is listed apart, with the slack left after the
        # gate's own check at its earlier clock.
        set records {}
        foreach path [find_timing_paths {*}$through -path_delay max -group_path_count 1000 \
            -endpoint_path_count 1] {
          set record [path_record $path]
          set end_point [lindex [dict get $record points] end]
          if {[string match ICG* [lindex $end_point 4]]} {
            lappend gates [list $bit [lindex $end_point 3] [lindex $end_point 1] [dict get $record slack] \
              [gate_clock_arrival [lindex $end_point 3]]]
            continue
          }
          lappend records $record
        }
        if {[llength $records] > 0} {
          dict set candidates $bit $records
          continue
        }

        # A bit without a path must be a constant, driven by no register or port
        if {$direction eq "command"} {
          set source [lindex $crossings 0 1]
        } else {
          set source [lindex $crossings 0 2]
        }
        foreach pin [get_fanin -to [get_pins $source] -flat -startpoints_only] {
          if {[get_property $pin is_register_clock] || [get_property $pin is_port]} {
            fail "$bus bit $bit: no timing path, though [get_full_name $pin] drives it"
          }
        }
        lappend tied $bit
      }

      # The kind bits also reach the valid bit's register through its gate,
      # so a bit can reach two registers. Bits are matched to their far
      # register one to one, those with a single choice first.
      set far_index [expr {$direction eq "command" ? "end" : 0}]
      set claimed {}
      set matched {}
      set progress 1
      while {$progress && [dict size $candidates] > 0} {
        set progress 0
        dict for {bit records} $candidates {
          set open {}
          foreach record $records {
            set far [lindex [dict get $record points] $far_index 3]
            if {$far ni $claimed} {
              lappend open $record
            }
          }
          if {[llength $open] == 0} {
            fail "$bus bit $bit: every register it reaches belongs to another bit"
          }
          if {[llength $open] == 1} {
            dict set matched $bit [bit_record $direction [lane_crossings $direction $target $bit] \
              [lindex $open 0]]
            lappend claimed [lindex [dict get [lindex $open 0] points] $far_index 3]
            dict unset candidates $bit
            set progress 1
          }
        }
      }
      if {[dict size $candidates] > 0} {
        fail "$bus bits [dict keys $candidates]: no single register can be told apart"
      }

      # Segments in the order of travel, with the lanes that each slice carries
      set order {}
      set lanes {}
      foreach crossing [lane_crossings $direction $target 0] {
        lassign $crossing index entry exit
        set lane [expr {$target - $index}]
        if {$direction eq "command"} {
          lappend order "channel $index" "slice $index"
          if {$exit eq ""} {
            dict set lanes "slice $index" "west_cmd_in lane $lane to register"
          } else {
            dict set lanes "slice $index" \
              "west_cmd_in lane $lane to east_cmd_out lane [expr {$lane - 1}]"
          }
        } else {
          lappend order "slice $index" "channel $index"
          if {$entry eq ""} {
            dict set lanes "slice $index" "register to west_rsp_out lane $lane"
          } else {
            dict set lanes "slice $index" \
              "east_rsp_in lane [expr {$lane - 1}] to west_rsp_out lane $lane"
          }
        }
      }

      if {[llength $gates] == 0} {
        fail "$bus: no clock gate enable is reached over the bus"
      }
      dict set buses $bus [dict create width $width tied $tied order $order lanes $lanes bits $matched \
        gates $gates]
      puts "bus plan: $bus, [dict size $matched] bits timed, [llength $tied] tied"
    }
  }

  write_data $out_dir/timing.tcl timing [dict create slices $slices buses $buses]
  exit 0
}

# ============================================================================
# Wires of the routed databases
# ============================================================================

# Database names escape the brackets that the timer's names leave bare
proc database_name {name} {
  return [string map {[ \\[ ] \\]} $name]
}

# Routed length of a net in um, by layer, and its length on M6 in the band
proc net_wire {block name band} {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    set net [$block findNet [database_name $name]]
  }
  if {$net eq "NULL"} {
    fail "no net $name in [$block getName]"
  }
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    fail "net $name of [$block getName] has no routed wire"
  }
  set dbu [$block getDbUnitsPerMicron]
  lassign $band band_low band_high
  set layers {}
  set in_band 0.0
  set shapes [odb::dbWireShapeItr]
  set shape  [odb::dbShape]
  $shapes begin $wire
  while {[$shapes next $shape]} {
    if {[$shape isVia]} {
      continue
    }
    set layer [[$shape getTechLayer] getName]
    set length [expr {[$shape getLength] / double($dbu)}]
    if {$layer eq "M6" && [$shape yMax] / double($dbu) > $band_low &&
        [$shape yMin] / double($dbu) < $band_high} {
      set in_band [expr {$in_band + $length}]
    }
    if {[dict exists $layers $layer]} {
      set length [expr {$length + [dict get $layers $layer]}]
    }
    dict set layers $layer $length
  }
  if {[dict size $layers] == 0} {
    fail "net $name of [$block getName] has no wire segment"
  }
  return [dict create layers $layers in_band $in_band]
}

proc segment_nets {timing level} {
  set nets {}
  dict for {bus data} [dict get $timing buses] {
    dict for {bit record} [dict get $data bits] {
      dict for {segment content} [dict get $record segments] {
        if {[string match "$level *" $segment] && [dict exists $content nets]} {
          foreach net [dict get $content nets] {
            dict set nets $net 1
          }
        }
      }
    }
  }
  return [dict keys $nets]
}

# The reserved band is the M6 obstruction across the whole width that holds
# the middle of the height
proc reserved_band {block} {
  set dbu    [$block getDbUnitsPerMicron]
  set die    [$block getDieArea]
  set middle [expr {([$die yMin] + [$die yMax]) / 2}]
  foreach obstruction [$block getObstructions] {
    set box [$obstruction getBBox]
    if {[[$box getTechLayer] getName] eq "M6" && [$box xMin] <= [$die xMin] &&
        [$box xMax] >= [$die xMax] && [$box yMin] < $middle && [$box yMax] > $middle} {
      return [list [expr {[$box yMin] / double($dbu)}] [expr {[$box yMax] / double($dbu)}]]
    }
  }
  fail "no M6 obstruction across [$block getName] at mid-height"
}

if {$step eq "slice"} {
  require_files $out_dir/timing.tcl $slice_dir/final.odb
  source $out_dir/timing.tcl
  read_db $slice_dir/final.odb
  set block [ord::get_db_block]
  set dbu   [$block getDbUnitsPerMicron]
  set band  [reserved_band $block]

  set wires {}
  foreach net [segment_nets $timing slice] {
    dict set wires $net [net_wire $block $net $band]
  }

  set die [$block getDieArea]
  set figures [dict create \
    width  [expr {[$die dx] / double($dbu)}] \
    height [expr {[$die dy] / double($dbu)}] \
    band   $band]
  write_data $out_dir/slice.tcl slice [dict create wires $wires figures $figures]
  puts "bus plan: [dict size $wires] slice nets measured"
  exit 0
}

# ============================================================================
# Top: wires, layout figures and the tables
# ============================================================================

require_files $out_dir/timing.tcl $out_dir/slice.tcl $layout_dir/final.odb
source $out_dir/timing.tcl
source $out_dir/slice.tcl
read_db $layout_dir/final.odb
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

proc um {value} {
  return [expr {$value / double($::dbu)}]
}

# Slices west to east must be in the order that the timing step took
set placed {}
foreach instance [$block getInsts] {
  if {[[$instance getMaster] getName] eq "snoop_slice"} {
    lappend placed [list [$instance getName] [[$instance getBBox] xMin] [[$instance getBBox] xMax]]
  }
}
set placed [lsort -integer -index 1 $placed]
set slices [dict get $timing slices]
if {[lmap entry $placed {lindex $entry 0}] ne $slices} {
  fail "slices west to east are [lmap entry $placed {lindex $entry 0}], not $slices"
}

set pitches  {}
set channels {}
for {set index 1} {$index < [llength $placed]} {incr index} {
  lappend pitches  [expr {[lindex $placed $index 1] - [lindex $placed [expr {$index - 1}] 1]}]
  lappend channels [expr {[lindex $placed $index 1] - [lindex $placed [expr {$index - 1}] 2]}]
}
if {[llength [lsort -unique $pitches]] != 1 || [llength [lsort -unique $channels]] != 1} {
  fail "slice pitches $pitches and channels $channels are not uniform"
}
set pitch        [um [lindex $pitches 0]]
set channel      [um [lindex $channels 0]]
set region_edge  [expr {[um [lindex $placed 0 1]] - $channel}]
set top_band     [reserved_band $block]
set slice_figure [dict get $slice figures]

set top_wires {}
foreach net [segment_nets $timing channel] {
  dict set top_wires $net [net_wire $block $net $top_band]
}
puts "bus plan: [dict size $top_wires] top nets measured"

# ----------------------------------------------------------------------------
# Figures of each bus
# ----------------------------------------------------------------------------

proc add_layers {total_name layers} {
  upvar 1 $total_name total
  dict for {layer length} $layers {
    if {[dict exists $total $layer]} {
      set length [expr {$length + [dict get $total $layer]}]
    }
    dict set total $layer $length
  }
}

proc sum_layers {layers} {
  set sum 0.0
  dict for {layer length} $layers {
    set sum [expr {$sum + $length}]
  }
  return $sum
}

# Masters by falling count, without the kit's infix
proc count_text {counts} {
  if {[dict size $counts] == 0} {
    return "none"
  }
  set pairs {}
  dict for {master count} $counts {
    lappend pairs [list [string map {_ASAP7_75t ""} $master] $count]
  }
  set parts {}
  foreach pair [lsort -integer -decreasing -index 1 [lsort -dictionary -index 0 $pairs]] {
    lappend parts [join $pair " "]
  }
  return [join $parts ", "]
}

proc range_text {values format} {
  set values [lsort -real $values]
  set low  [format $format [lindex $values 0]]
  set high [format $format [lindex $values end]]
  if {$low eq $high} {
    return $low
  }
  return "$low to $high"
}

# Layers by falling length, with the share in percent when asked
proc layer_text {layers with_share} {
  set total [sum_layers $layers]
  set pairs {}
  dict for {layer length} $layers {
    lappend pairs [list $layer $length]
  }
  set parts {}
  foreach pair [lsort -real -decreasing -index 1 $pairs] {
    lassign $pair layer length
    set share [expr {round(100.0 * $length / $total)}]
    if {!$with_share} {
      lappend parts $layer
    } elseif {$share > 0} {
      lappend parts "$layer $share %"
    }
  }
  return [join $parts ", "]
}

# Registers as their name with the bit range, such as u_slice1/cmd_in_q[71:0]
proc register_text {names} {
  set stems {}
  foreach name $names {
    if {[regexp {^(.*)\[([0-9]+)\](\$.*)?$} $name -> stem index]} {
      dict lappend stems $stem $index
    } else {
      dict lappend stems $name ""
    }
  }
  set parts {}
  dict for {stem indices} $stems {
    set indices [lsort -integer -unique [lsearch -all -inline -not -exact $indices ""]]
    if {[llength $indices] == 0} {
      lappend parts $stem
    } elseif {[llength $indices] == 1} {
      lappend parts "$stem\[[lindex $indices 0]\]"
    } else {
      lappend parts "$stem\[[lindex $indices end]:[lindex $indices 0]\]"
    }
  }
  return [join $parts ", "]
}

proc bus_name {bus} {
  lassign $bus direction target
  if {$direction eq "command"} {
    return "command to slice $target"
  }
  return "response from slice $target"
}

proc channel_text {direction index} {
  if {$direction eq "command"} {
    if {$index == 0} {
      return "station to slice 0"
    }
    return "slice [expr {$index - 1}] to slice $index"
  }
  if {$index == 0} {
    return "slice 0 to station"
  }
  return "slice $index to slice [expr {$index - 1}]"
}

set gate_rows    {}
set station_rows {}
set summary_rows {}
set channel_rows {}
set lane_rows    {}
set in_band      0.0
dict for {bus data} [dict get $timing buses] {
  lassign $bus direction target
  set bits       [dict get $data bits]
  set lengths    {}
  set repeaters  {}
  set bus_layers {}
  set worst_wire ""
  set worst_path ""
  set stations   {}
  set registers  {}
  array unset part
  foreach segment [dict get $data order] {
    foreach field {lengths repeaters cells gates layers} {
      set part($segment,$field) {}
    }
  }

  dict for {bit record} $bits {
    set bit_length 0.0
    set bit_repeaters 0
    dict for {segment content} [dict get $record segments] {
      if {![info exists part($segment,lengths)]} {
        fail "[bus_name $bus] bit $bit: the path runs through $segment, off its lanes"
      }
      if {[string match "slice *" $segment]} {
        set wires [dict get $slice wires]
      } else {
        set wires $top_wires
      }
      set segment_layers {}
      if {[dict exists $content nets]} {
        foreach net [dict get $content nets] {
          add_layers segment_layers [dict get $wires $net layers]
          set in_band [expr {$in_band + [dict get $wires $net in_band]}]
        }
      }
      add_layers part($segment,layers) $segment_layers
      add_layers bus_layers $segment_layers
      set length [sum_layers $segment_layers]
      lappend part($segment,lengths) $length
      set bit_length [expr {$bit_length + $length}]

      set count 0
      if {[dict exists $content cells]} {
        foreach cell [dict get $content cells] {
          lassign $cell instance master kind
          if {$kind eq "repeater"} {
            incr count
            dict incr part($segment,cells) $master
          } else {
            dict incr part($segment,gates) $master
          }
        }
      }
      lappend part($segment,repeaters) $count
      incr bit_repeaters $count
    }
    lappend lengths $bit_length
    lappend repeaters $bit_repeaters

    set wire_delay [dict get $record wire_delay]
    set path_delay [dict get $record path_delay]
    if {$worst_wire eq "" || $wire_delay > [lindex $worst_wire 0]} {
      set worst_wire [list $wire_delay $bit]
    }
    if {$worst_path eq "" || $path_delay > [lindex $worst_path 0]} {
      set worst_path [list $path_delay $bit]
    }
    if {$direction eq "command"} {
      lappend stations  [dict get $record start]
      lappend registers [dict get $record end]
    } else {
      lappend stations  [dict get $record end]
      lappend registers [dict get $record start]
    }
  }

  # A segment that some bits miss would leave its figures short
  foreach segment [dict get $data order] {
    if {[llength $part($segment,lengths)] != [dict size $bits]} {
      fail "[bus_name $bus]: $segment holds [llength $part($segment,lengths)] of [dict size $bits] bits"
    }
  }

  set station_x {}
  foreach name $stations {
    set instance [$block findInst [database_name $name]]
    if {$instance eq "NULL"} {
      set instance [$block findInst $name]
    }
    if {$instance eq "NULL"} {
      fail "station register $name is not in the top database"
    }
    lappend station_x [um [[$instance getBBox] xMin]] [um [[$instance getBBox] xMax]]
  }

  set crossed "none"
  if {$target == 1} {
    set crossed "slice 0"
  } elseif {$target > 1} {
    set crossed "slices 0 to [expr {$target - 1}]"
  }
  set live "[dict size $bits] of [dict get $data width]"
  set tied [dict get $data tied]
  if {[llength $tied] > 0} {
    set live "$live, [range_text $tied %d] tied"
  }

  # Gate enables beside the lane's worst data slack
  set data_slack {}
  dict for {bit record} $bits {
    lappend data_slack [dict get $record slack]
  }
  set data_slack [lindex [lsort -real $data_slack] 0]
  set by_gate {}
  foreach entry [dict get $data gates] {
    lassign $entry bit gate arrival slack clock
    dict lappend by_gate $gate [list $bit $arrival $slack $clock]
  }
  dict for {gate entries} $by_gate {
    set worst [lindex [lsort -real -index 2 $entries] 0]
    lassign $worst bit arrival slack clock
    set gate_bits [lsort -integer -unique [lmap entry $entries {lindex $entry 0}]]
    lappend gate_rows [list [bus_name $bus] [string map {.u_icg ""} $gate] [range_text $gate_bits %d] \
      [format %.1f $clock] [format %.1f $arrival] [format %.1f $slack] [format %.1f $data_slack]]
  }

  lappend station_rows [list [bus_name $bus] $live [register_text $stations] \
    [range_text $station_x %.3f] [register_text $registers]]
  lappend summary_rows [list [bus_name $bus] $crossed [range_text $lengths %.1f] \
    [range_text $repeaters %d] [layer_text $bus_layers 1] \
    [format "%.1f (bit %d)" {*}$worst_wire] [format "%.1f (bit %d)" {*}$worst_path]]

  # Every slice is the same master, so a pair of lanes has the same wires
  # and cells in each slice and is listed once, with the buses it carries
  foreach segment [dict get $data order] {
    set figures [list [range_text $part($segment,lengths) %.1f] \
      [range_text $part($segment,repeaters) %d] [count_text $part($segment,cells)]]
    lassign $segment kind index
    if {$kind eq "channel"} {
      lappend channel_rows [list [bus_name $bus] "channel $index" [channel_text $direction $index] \
        {*}$figures [layer_text $part($segment,layers) 0]]
      continue
    }
    set lanes [dict get $data lanes $segment]
    if {![dict exists $lane_rows $lanes]} {
      dict set lane_rows $lanes [list $lanes {} {*}$figures [count_text $part($segment,gates)] \
        [layer_text $part($segment,layers) 0]]
    }
    set row [dict get $lane_rows $lanes]
    lset row 1 [concat [lindex $row 1] $target]
    dict set lane_rows $lanes $row
  }
}

# ----------------------------------------------------------------------------
# Table
# ----------------------------------------------------------------------------

proc rst_table {channel header rows} {
  set widths {}
  foreach cell $header {
    lappend widths [string length $cell]
  }
  foreach row $rows {
    set column 0
    foreach cell $row {
      if {[string length $cell] > [lindex $widths $column]} {
        lset widths $column [string length $cell]
      }
      incr column
    }
  }
  set rule [join [lmap width $widths {string repeat = $width}] " "]
  set line_format [join [lmap width $widths {format "%%-%ds" $width}] " "]
  puts $channel $rule
  puts $channel [string trimright [format $line_format {*}$header]]
  puts $channel $rule
  foreach row $rows {
    puts $channel [string trimright [format $line_format {*}$row]]
  }
  puts $channel $rule
  puts $channel ""
}

set lane_table {}
foreach row [dict values $lane_rows] {
  set targets [lindex $row 1]
  set noun [expr {[llength $targets] > 1 ? "slices" : "slice"}]
  if {[string match "west_cmd_in*" [lindex $row 0]]} {
    lset row 1 "to $noun [range_text $targets %d]"
  } else {
    lset row 1 "from $noun [range_text $targets %d]"
  }
  lappend lane_table $row
}

set run [setting BUS_RUN "the current"]
set table_file $out_dir/bus_table.rst
set table [open $table_file.new w]
puts $table ".. Generated by scripts/bus_report.tcl (make bus-plan) from the $run databases."
puts $table ""

puts $table "The layout figures below are read from the routed databases (um)."
puts $table ""
rst_table $table {Figure Value} [list \
  [list "slice outline" [format "%.3f x %.3f" [dict get $slice_figure width] [dict get $slice_figure height]]] \
  [list "slice pitch" [format %.3f $pitch]] \
  [list "channel width" [format %.3f $channel]] \
  [list "east edge of the top region" [format %.3f $region_edge]] \
  [list "reserved band in the slice" [format "y %.3f to %.3f" {*}[dict get $slice_figure band]]] \
  [list "reserved band in the top" [format "y %.3f to %.3f" {*}$top_band]] \
  [list "bus wire on M6 in the band" [format %.1f $in_band]]]

puts $table "Each bus has the station and slice registers listed below (x in um)."
puts $table ""
rst_table $table {Bus {Bits timed} Station {Station x} {Slice register}} $station_rows

puts $table "Each bus is measured from its station to its slice register, bit by bit."
puts $table ""
rst_table $table {Bus {Slices crossed} {Length (um)} {Repeaters per bit} {Layers by length} \
  {Wire delay (ps)} {Path delay (ps)}} $summary_rows

puts $table "Each clock gate whose enable is reached over a bus is listed below with the bus's"
puts $table "bits that reach it, at SS. Its slack counts the gate's own check at the clock"
puts $table "arrival shown, beside the worst slack of the bus's data bits (ps)."
puts $table ""
rst_table $table {Bus {Clock gate} Bits {Gate clock} {Enable arrival} {Enable slack} {Data slack}} $gate_rows

puts $table "Inside the slices, each pair of lanes has the figures below for each bit."
puts $table ""
rst_table $table {Lanes Buses {Length (um)} Repeaters {Repeater cells} {Other cells} Layers} $lane_table

puts $table "In the top, each bus has the figures below for each bit in each channel."
puts $table ""
rst_table $table {Bus Channel Route {Length (um)} Repeaters {Repeater cells} Layers} $channel_rows
puts $table ".. End of the table generated by scripts/bus_report.tcl."
close $table
file rename -force $table_file.new $table_file

set report [open $table_file]
puts [read $report]
close $report
puts "BUS PLAN PASS: $table_file"
exit 0
