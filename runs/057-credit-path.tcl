# ============================================================================
# 057-credit-path.tcl : the top's credit-count paths at SS, run 057 record
# ============================================================================

# Reads a routed top (FLOW_LAYOUT_DIR, default build/snoop_top/layout) with
# its extracted wires and the slow corner alone, and reports the worst setup
# path into the steering unit's credit counters, the worst one from the
# pending table's order head, and that register's fanout. Run from a
# checkout's top folder with the layout tool.

source flow/snoop_top/setup.tcl

foreach lib [concat [platform_libraries slow] $block_liberty(slow)] {
  read_liberty $lib
}
read_db $layout_dir/final.odb
set ::clock_tree_built 1
read_sdc $block_sdc
set_platform_rc
read_spef $layout_dir/final.spef

set counters [get_cells -quiet {u_steer.credit_count_q*}]
set heads [get_cells -quiet {u_pending_table.order_head_q*}]
if {[llength $counters] == 0 || [llength $heads] == 0} {
  error "credit path: found [llength $counters] counter and [llength $heads] order-head registers"
}

# Worst path into any counter
puts "credit path: [llength $counters] counter registers"
report_checks -path_delay max -to $counters -format full_clock_expanded \
  -fields {fanout cap slew} -digits 1

# Order head to the counters, expected unconstrained
report_checks -path_delay max -from $heads -to $counters -digits 1 -unconstrained

# Fanout of the order head
foreach pin [get_pins -of_objects $heads -filter "direction == output"] {
  set net [get_nets -of_objects $pin]
  puts "credit path: [get_full_name $pin] drives \
    [llength [get_pins -of_objects $net -filter {direction == input}]] loads"
}

puts "credit path: worst setup slack [format %.1f [expr {[sta::worst_slack_cmd max] * 1e12}]] ps"
