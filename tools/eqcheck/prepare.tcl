# =============================================================================
# prepare.tcl : inputs and job file of one eqcheck run
# =============================================================================

# Words of the form key=value are settings, the rest are RTL files
array set setting {libs {} boxes {} clocks clk resets {} constants {} remove_ports {} open_pins {} wall 1800}
set rtl {}
foreach word $argv {
  if {[regexp {^(\w+)=(.*)$} $word -> key value]} {
    set setting($key) $value
  } else {
    lappend rtl $word
  }
}
set top $setting(top)

# eqcheck refuses a path through a link and inputs in its own folder, so the
# job runs in the real folder and its inputs lie one folder below.
set work [file normalize $setting(work)]
set inputs $work/in
file delete -force $inputs
file mkdir $inputs

# Box pins given as instance/pin lose their connection, so that neither design
# drives them and they are no compare point
proc open_box_pins {text pins} {
  foreach pin $pins {
    lassign [split $pin /] instance port
    if {![regexp -indices "\\s$instance\\s*\\(" $text found]} {
      error "prepare: no instance $instance"
    }
    set start [lindex $found 1]
    set end [string first ");" $text $start]
    set body [string range $text $start $end]
    if {![regsub "\\.$port\\s*\\(\[^)\]*\\)" $body ".$port\()" body]} {
      error "prepare: no pin $port on $instance"
    }
    set text [string replace $text $start $end $body]
  }
  return $text
}

# =============================================================================
# Reference
# =============================================================================

set command [list gatesyn ref --top $top --threads 4 -o $inputs/reference.v --findings $work/findings.txt]
foreach lib $setting(libs) {
  lappend command --lib $lib
}
foreach box $setting(boxes) {
  lappend command --blackbox $box
}
foreach port $setting(remove_ports) {
  lappend command --remove-port $port
}
exec {*}$command {*}$rtl >@ stdout 2>@ stderr

set channel [open $inputs/reference.v]
set text [open_box_pins [read $channel] $setting(open_pins)]
close $channel
set channel [open $inputs/reference.v w]
puts -nonewline $channel $text
close $channel

# =============================================================================
# Candidate
# =============================================================================

set channel [open $setting(netlist)]
set text [read $channel]
close $channel

# Ports left out of the reference become plain wires of the copy
foreach port $setting(remove_ports) {
  set header_end [string first ";" $text]
  set header [string range $text 0 $header_end]
  regsub -all "(\[(,\]\\s*)$port\\s*," $header {\1} header
  regsub -all ",\\s*$port\\s*\\)" $header ")" header
  set text $header[string range $text $header_end+1 end]
  regsub -all -line "^(\\s*)output(\\s+(\\\[\[^\]\]*\\\]\\s*)?$port\\s*;)" $text {\1wire\2} text
}

set text [open_box_pins $text $setting(open_pins)]
set channel [open $inputs/netlist.v w]
puts -nonewline $channel $text
close $channel

file copy $setting(stages) $inputs/stages

# =============================================================================
# Job
# =============================================================================

set quoted_libs [join [lmap lib $setting(libs) { format "'%s'" $lib }] ", "]
set quoted_clocks [join [lmap clock $setting(clocks) { format "'%s'" $clock }] ", "]
set constant_map [join [lmap {name value} $setting(constants) { format "%s: %s" $name $value }] ", "]
set reset_map [join [lmap name $setting(resets) { format "%s: 0" $name }] ", "]

# Several clocks leave the glitch and crossing rule to the crossing check
set control_rule [expr {[llength $setting(clocks)] > 1 ? "off" : "on"}]

set channel [open [file dirname [info script]]/job.yaml.in]
set job [read $channel]
close $channel
set job [string map [list @TOP@ $top @LIBERTY@ $quoted_libs @CLOCKS@ $quoted_clocks \
  @CONSTANTS@ $constant_map @RESET@ $reset_map @CONTROL_RULE@ $control_rule @WALL@ $setting(wall)] $job]

set channel [open $work/job.yaml w]
puts -nonewline $channel $job
close $channel
