// ============================================================================
// held_binds_netlist.sv : held-register checks bound into routed netlists
// ============================================================================

// A register name and q or d, joined by a colon in double braces, stands
// for the Q or D nets of that register's flip-flops, most significant bit
// first, and held_taps.py fills it in from the netlist. Alternative
// spellings are split by a bar. Each check matches one in held_binds.sv.

// ============================================================================
// Slice
// ============================================================================

// Input register
bind snoop_slice held_lanes #(
  .NAME       ("slice_input"),
  .LANES      (1),
  .LANE_WIDTH (72)
) u_held_input (
  .clk   (clk),
  .rst_n (rst_n),
  .d     ({{(cmd_field_q[71:1],cmd_valid_q):d}}),
  .q     ({{(cmd_field_q[71:1],cmd_valid_q):q}})
);

// Response launch register
bind snoop_slice held_lanes #(
  .NAME       ("slice_response"),
  .LANES      (1),
  .LANE_WIDTH (35),
  .CREDIT_BIT (17)
) u_held_response (
  .clk   (clk),
  .rst_n (rst_n),
  .d     ({{(rsp_log_q[34:18],rsp_credit_q,rsp_result_q[16:1],rsp_valid_q):d}}),
  .q     ({{(rsp_log_q[34:18],rsp_credit_q,rsp_result_q[16:1],rsp_valid_q):q}})
);

// Probe queue pointers and occupancy
bind snoop_slice held_register #(
  .NAME  ("probe_queue_pointers"),
  .WIDTH (72)
) u_held_pointers (
  .clk   (clk),
  .rst_n (rst_n),
  .load  (1'b1),
  .read  (1'b1),
  .d     ({{u_queue.(occupied_q,write_pointer_q,read_pointer_q)[23:0]:d}}),
  .q     ({{u_queue.(occupied_q,write_pointer_q,read_pointer_q)[23:0]:q}})
);

// Sweep counter
bind snoop_slice held_register #(
  .NAME  ("sweep_state")
) u_held_sweep_state (
  .clk   (clk),
  .rst_n (rst_n),
  .load  (1'b1),
  .read  (1'b1),
  .d     ({{u_tag_pipe.sweeping_q:d}}),
  .q     ({{u_tag_pipe.sweeping_q:q}})
);

bind snoop_slice held_register #(
  .NAME  ("sweep_set"),
  .WIDTH (7)
) u_held_sweep_set (
  .clk   (clk),
  .rst_n (rst_n),
  .load  (1'b1),
  .read  ({{u_tag_pipe.sweeping_q:q}}),
  .d     ({{u_tag_pipe.sweep_set_q[6:0]:d}}),
  .q     ({{u_tag_pipe.sweep_set_q[6:0]:q}})
);

// Edge-9 compare registers, with the item's kind from the compare item
bind snoop_slice held_register #(
  .NAME  ("compare_probe_registers"),
  .WIDTH (17)
) u_held_compare_probe (
  .clk   (clk),
  .rst_n (rst_n),
  .load  (1'b1),
  .read  ({{u_tag_pipe.stage_valid_q[9]:q}} && {{u_tag_pipe.compare_item_q[2:1]:q}} != 2'd2),
  .d     ({{u_tag_pipe.(hit_q,hit_select_q[7:0],hit_way_q[2:0],old_state_q[1:0],new_state_q[1:0],change_q):d}}),
  .q     ({{u_tag_pipe.(hit_q,hit_select_q[7:0],hit_way_q[2:0],old_state_q[1:0],new_state_q[1:0],change_q):q}})
);

bind snoop_slice held_register #(
  .NAME  ("compare_line_write_registers"),
  .WIDTH (17)
) u_held_compare_line_write (
  .clk   (clk),
  .rst_n (rst_n),
  .load  (1'b1),
  .read  ({{u_tag_pipe.stage_valid_q[9]:q}} && {{u_tag_pipe.compare_item_q[2:1]:q}} == 2'd2),
  .d     ({{u_tag_pipe.(hit_q,hit_select_q[7:0],hit_way_q[2:0],old_state_q[1:0],new_state_q[1:0],change_q):d}}),
  .q     ({{u_tag_pipe.(hit_q,hit_select_q[7:0],hit_way_q[2:0],old_state_q[1:0],new_state_q[1:0],change_q):q}})
);

// ============================================================================
// Top
// ============================================================================

// Bus stations and the response register
bind snoop_top held_lanes #(
  .NAME       ("command_station"),
  .LANES      (4),
  .LANE_WIDTH (72)
) u_held_command_station (
  .clk   (clk),
  .rst_n (rst_n),
  .d     ({{u_cmd_station.g_lane[3:0].(g_fields.field_q[71:1],valid_q):d}}),
  .q     ({{u_cmd_station.g_lane[3:0].(g_fields.field_q[71:1],valid_q):q}})
);

bind snoop_top held_lanes #(
  .NAME       ("response_station"),
  .LANES      (4),
  .LANE_WIDTH (40),
  .CREDIT_BIT (17)
) u_held_response_station (
  .clk   (clk),
  .rst_n (rst_n),
  .d     ({{u_rsp_station.g_lane[3:0].(g_credit_fields.high_field_q[39:18],g_credit_fields.credit_q,g_credit_fields.low_field_q[16:1],valid_q):d}}),
  .q     ({{u_rsp_station.g_lane[3:0].(g_credit_fields.high_field_q[39:18],g_credit_fields.credit_q,g_credit_fields.low_field_q[16:1],valid_q):q}})
);

bind snoop_top held_lanes #(
  .NAME       ("response_register"),
  .LANES      (4),
  .LANE_WIDTH (40),
  .CREDIT_BIT (17)
) u_held_response_register (
  .clk   (clk),
  .rst_n (rst_n),
  .d     ({{u_response.u_register.g_lane[3:0].(g_credit_fields.high_field_q[39:18],g_credit_fields.credit_q,g_credit_fields.low_field_q[16:1],valid_q):d}}),
  .q     ({{u_response.u_register.g_lane[3:0].(g_credit_fields.high_field_q[39:18],g_credit_fields.credit_q,g_credit_fields.low_field_q[16:1],valid_q):q}})
);

// Intake entries. An entry is written only when its valid bit rises.
bind snoop_top held_table #(
  .NAME    ("intake_entry"),
  .ENTRIES (2),
  .WIDTH   (89)
) u_held_entries (
  .clk   (clk),
  .rst_n (rst_n),
  .load  (~{{u_intake.entry_valid_q[1:0]:q}} & {{u_intake.entry_valid_q[1:0]:d}}),
  .read  ({{u_intake.entry_valid_q[1:0]:q}}),
  .d     ({{u_intake.g_entry[1:0].entry_data_q[88:0]:d}}),
  .q     ({{u_intake.g_entry[1:0].entry_data_q[88:0]:q}})
);

// Pending table. An entry is allocated only when its valid bit rises, and
// the arrival order is written where its tail pointer steps.
bind snoop_top held_table #(
  .NAME    ("pending_sequence"),
  .ENTRIES (32),
  .WIDTH   (6)
) u_held_sequence (
  .clk   (clk),
  .rst_n (rst_n),
  .load  (~{{u_pending_table.valid_q[31:0]:q}} & {{u_pending_table.valid_q[31:0]:d}}),
  .read  ({{u_pending_table.valid_q[31:0]:q}} & {{u_pending_table.g_entry[31:0].data_q[0]:q}}),
  .d     ({{u_pending_table.g_entry[31:0].entry_sequence_q[5:0]:d}}),
  .q     ({{u_pending_table.g_entry[31:0].entry_sequence_q[5:0]:q}})
);

bind snoop_top held_table #(
  .NAME    ("pending_order"),
  .ENTRIES (32),
  .WIDTH   (5)
) u_held_order (
  .clk   (clk),
  .rst_n (rst_n),
  .load  ({32{{{u_pending_table.order_tail_q[5:0]:d}} == {{u_pending_table.order_tail_q[5:0]:q}} + 6'd1}} &
          (32'd1 << {{u_pending_table.order_tail_q[4:0]:q}})),
  .read  ({32{{{u_pending_table.order_head_q[5:0]:q}} != {{u_pending_table.order_tail_q[5:0]:q}}}} &
          (32'd1 << {{u_pending_table.order_head_q[4:0]:q}})),
  .d     ({{u_pending_table.order_q[31:0][4:0]:d}}),
  .q     ({{u_pending_table.order_q[31:0][4:0]:q}})
);

// Order entries written only when a translation update takes the tail
bind snoop_top held_idle #(
  .NAME    ("pending_order_idle"),
  .ENTRIES (32),
  .WIDTH   (5)
) u_held_order_idle (
  .clk   (clk),
  .rst_n (rst_n),
  .load  ({32{{{u_pending_table.order_tail_q[5:0]:d}} == {{u_pending_table.order_tail_q[5:0]:q}} + 6'd1}} &
          (32'd1 << {{u_pending_table.order_tail_q[4:0]:q}})),
  .q     ({{u_pending_table.order_q[31:0][4:0]:q}})
);

// Error log
bind snoop_top held_register #(
  .NAME  ("error_log"),
  .WIDTH (21)
) u_held_log (
  .clk   (clk),
  .rst_n (rst_n),
  .load  (1'b1),
  .read  (1'b1),
  .d     ({{u_regs.err_log_q[20:0]:d}}),
  .q     ({{u_regs.err_log_q[20:0]:q}})
);

// Translation copy's record of the last write. Older netlists hold it as
// one array for both ways.
bind snoop_top held_table #(
  .NAME    ("xlate_last_write"),
  .ENTRIES (2),
  .WIDTH   (56)
) u_held_last_write (
  .clk   (clk),
  .rst_n (rst_n),
  .load  (2'b11),
  .read  ({{u_xlate_copy.last_valid_q[1:0]:q}}),
  .d     ({{{u_xlate_copy.g_way[1].last_set_q[5:0] | u_xlate_copy.last_set_q[1][5:0]:d}},
           {{u_xlate_copy.g_way[1].last_word_q[49:0] | u_xlate_copy.last_word_q[1][49:0]:d}},
           {{u_xlate_copy.g_way[0].last_set_q[5:0] | u_xlate_copy.last_set_q[0][5:0]:d}},
           {{u_xlate_copy.g_way[0].last_word_q[49:0] | u_xlate_copy.last_word_q[0][49:0]:d}}}),
  .q     ({{{u_xlate_copy.g_way[1].last_set_q[5:0] | u_xlate_copy.last_set_q[1][5:0]:q}},
           {{u_xlate_copy.g_way[1].last_word_q[49:0] | u_xlate_copy.last_word_q[1][49:0]:q}},
           {{u_xlate_copy.g_way[0].last_set_q[5:0] | u_xlate_copy.last_set_q[0][5:0]:q}},
           {{u_xlate_copy.g_way[0].last_word_q[49:0] | u_xlate_copy.last_word_q[0][49:0]:q}}})
);
