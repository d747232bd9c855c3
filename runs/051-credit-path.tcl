# ============================================================================
# 051-credit-path.tcl : the top's credit-count path at SS, run 051 record
# ============================================================================

# Reads a routed top (FLOW_LAYOUT_DIR, default build/snoop_top/layout) with
# its extracted wires and the slow corner alone, and reports the worst setup
# path from the pending table's order head to the steering unit's credit
# count, with both clock paths expanded, and the fanout of the launching
# register's output in the routed netlist. Run from a checkout's top folder
# with the layout tool; the record compares release 1.0 and 1.1 with it.

source flow/snoop_top/setup.tcl

foreach lib [concat [platform_libraries slow] $block_liberty(slow)] {
  read_liberty $lib
}
read_db $layout_dir/final.odb
set ::clock_tree_built 1
read_sdc $block_sdc
set_platform_rc
read_spef $layout_dir/final.spef

set launch [get_cells -quiet {u_pending_table.order_head_q[4]*}]
set capture [get_cells -quiet {u_steer.credit_count_q[0][4]*}]
if {[llength $launch] != 1 || [llength $capture] != 1} {
  error "credit path: expected one launching and one capturing register, found [llength $launch] and [llength $capture]"
}

puts "credit path: launch [get_full_name $launch], capture [get_full_name $capture]"
report_checks -path_delay max -from $launch -to $capture \
  -format full_clock_expanded -fields {fanout cap slew} -digits 1

# Fanout of the launching register's outputs
foreach pin [get_pins -of_objects $launch -filter "direction == output"] {
  set net [get_nets -of_objects $pin]
  puts "credit path: [get_full_name $pin] drives [get_full_name $net], \
    [llength [get_pins -of_objects $net -filter {direction == input}]] loads"
}

# Worst setup slack of the level
puts "credit path: worst setup slack [format %.1f [expr {[sta::worst_slack_cmd max] * 1e12}]] ps"
