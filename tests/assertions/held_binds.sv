// ============================================================================
// held_binds.sv : held-register checks bound into the RTL
// ============================================================================

// Each check compares a held register with a reference register that loads
// whenever the ungated register would, and does so while the register is
// read. The netlist binds (held_binds_netlist.sv) name the same checks.

// ============================================================================
// Slice
// ============================================================================

// Input register
bind snoop_slice held_lanes #(
  .NAME       ("slice_input"),
  .LANES      (1),
  .LANE_WIDTH (LANE_CMD)
) u_held_input (
  .clk   (clk),
  .rst_n (rst_n),
  .d     ({own_command[LANE_CMD-1:1], rst_n && own_valid}),
  .q     (cmd_in_q)
);

// Response launch register
bind snoop_slice held_lanes #(
  .NAME       ("slice_response"),
  .LANES      (1),
  .LANE_WIDTH (LR_ZERO_LSB),
  .CREDIT_BIT (LR_CREDIT_BIT)
) u_held_response (
  .clk   (clk),
  .rst_n (rst_n),
  .d     ({response[LR_ZERO_LSB-1:LR_CREDIT_BIT+1], rst_n && credit,
           response[LR_CREDIT_BIT-1:1], rst_n && response[LR_VALID_BIT]}),
  .q     (rsp_out_q)
);

// Probe queue pointers and occupancy
bind snoop_probe_queue held_register #(
  .NAME  ("probe_queue_pointers"),
  .WIDTH (3*PROBE_DEPTH)
) u_held_pointers (
  .clk   (clk),
  .rst_n (rst_n),
  .load  (1'b1),
  .read  (1'b1),
  .d     (!rst_n ? {{PROBE_DEPTH{1'b0}}, PROBE_DEPTH'(1), PROBE_DEPTH'(1)} :
                   {(occupied_q & ~({PROBE_DEPTH{pop}} & read_pointer_q)) | ({PROBE_DEPTH{push}} & write_pointer_q),
                    push ? {write_pointer_q[PROBE_DEPTH-2:0], write_pointer_q[PROBE_DEPTH-1]} : write_pointer_q,
                    pop  ? {read_pointer_q[PROBE_DEPTH-2:0], read_pointer_q[PROBE_DEPTH-1]}   : read_pointer_q}),
  .q     ({occupied_q, write_pointer_q, read_pointer_q})
);

// Sweep counter
bind snoop_tag_pipe held_register #(
  .NAME  ("sweep_state")
) u_held_sweep_state (
  .clk   (clk),
  .rst_n (rst_n),
  .load  (1'b1),
  .read  (1'b1),
  .d     (!rst_n || (sweeping_q && sweep_set_q != SET_WIDTH'(LINE_SETS - 1))),
  .q     (sweeping_q)
);

bind snoop_tag_pipe held_register #(
  .NAME  ("sweep_set"),
  .WIDTH (SET_WIDTH)
) u_held_sweep_set (
  .clk   (clk),
  .rst_n (rst_n),
  .load  (1'b1),
  .read  (sweeping_q),
  .d     (rst_n ? sweep_set_q + 1'b1 : '0),
  .q     (sweep_set_q)
);

// Edge-9 compare registers, read by scrub, write-back and the response.
// A line write passes its way, state and write flag through them.
bind snoop_tag_pipe held_register #(
  .NAME  ("compare_probe_registers"),
  .WIDTH (17)
) u_held_compare_probe (
  .clk   (clk),
  .rst_n (rst_n),
  .load  (1'b1),
  .read  (stage_valid_q[9] && !compare_line_write),
  .d     (!rst_n ? '0 :
                   {any_hit && !compare_line_write, compare_line_write ? '0 : hit_select,
                    compare_line_write ? compare_item_q[LC_WAY_LSB +: 3] : hit_way,
                    old_state, new_state, compare_line_write || (any_hit && (new_state != old_state))}),
  .q     ({hit_q, hit_select_q, hit_way_q, old_state_q, new_state_q, change_q})
);

bind snoop_tag_pipe held_register #(
  .NAME  ("compare_line_write_registers"),
  .WIDTH (17)
) u_held_compare_line_write (
  .clk   (clk),
  .rst_n (rst_n),
  .load  (1'b1),
  .read  (stage_valid_q[9] && compare_line_write),
  .d     (!rst_n ? '0 :
                   {any_hit && !compare_line_write, compare_line_write ? '0 : hit_select,
                    compare_line_write ? compare_item_q[LC_WAY_LSB +: 3] : hit_way,
                    old_state, new_state, compare_line_write || (any_hit && (new_state != old_state))}),
  .q     ({hit_q, hit_select_q, hit_way_q, old_state_q, new_state_q, change_q})
);

// ============================================================================
// Top
// ============================================================================

// Bus stations and the response register
bind snoop_top held_lanes #(
  .NAME       ("command_station"),
  .LANES      (NUM_SLICES),
  .LANE_WIDTH (LANE_CMD)
) u_held_command_station (
  .clk   (clk),
  .rst_n (rst_n),
  .d     (launch_lanes),
  .q     (cmd_station_lanes)
);

bind snoop_top held_lanes #(
  .NAME       ("response_station"),
  .LANES      (NUM_SLICES),
  .LANE_WIDTH (LANE_RSP),
  .CREDIT_BIT (LR_CREDIT_BIT)
) u_held_response_station (
  .clk   (clk),
  .rst_n (rst_n),
  .d     (u_rsp_station.data_in),
  .q     (rsp_station_lanes)
);

bind snoop_top held_lanes #(
  .NAME       ("response_register"),
  .LANES      (NUM_SLICES),
  .LANE_WIDTH (LANE_RSP),
  .CREDIT_BIT (LR_CREDIT_BIT)
) u_held_response_register (
  .clk   (clk),
  .rst_n (rst_n),
  .d     (rsp_station_lanes),
  .q     (u_response.register_lanes)
);

// Intake entries, read while valid
bind snoop_intake held_table #(
  .NAME    ("intake_entry"),
  .ENTRIES (2),
  .WIDTH   ($bits(command_t))
) u_held_entries (
  .clk   (clk),
  .rst_n (rst_n),
  .load  (~entry_valid_q & entry_valid_next & {2{rst_n}}),
  .read  (entry_valid_q),
  .d     ({incoming, incoming}),
  .q     ({g_entry[1].entry_data_q, g_entry[0].entry_data_q})
);

// Pending table: a line update's sequence number, and the arrival order
// of translation updates, read at its head
bind snoop_pending_table held_table #(
  .NAME    ("pending_sequence"),
  .ENTRIES (N),
  .WIDTH   (LINE_SEQ_WIDTH)
) u_held_sequence (
  .clk   (clk),
  .rst_n (rst_n),
  .load  (allocate & {N{rst_n}}),
  .read  (valid_q & is_line),
  .d     ({N{arrival_count_q[upd_data[UPDL_SET_LSB-1:UPDL_SLICE_LSB]]}}),
  .q     ({<<LINE_SEQ_WIDTH{sequence_q}})
);

bind snoop_pending_table held_table #(
  .NAME    ("pending_order"),
  .ENTRIES (N),
  .WIDTH   (INDEX_WIDTH)
) u_held_order (
  .clk   (clk),
  .rst_n (rst_n),
  .load  ({N{rst_n && accept && !upd_data[0]}} & (N'(1) << order_tail_q[INDEX_WIDTH-1:0])),
  .read  ({N{order_head_q != order_tail_q}} & (N'(1) << order_head_q[INDEX_WIDTH-1:0])),
  .d     ({N{allocate_index}}),
  .q     ({<<INDEX_WIDTH{order_q}})
);

// Order entries written only when a translation update takes the tail
bind snoop_pending_table held_idle #(
  .NAME    ("pending_order_idle"),
  .ENTRIES (N),
  .WIDTH   (INDEX_WIDTH)
) u_held_order_idle (
  .clk   (clk),
  .rst_n (rst_n),
  .load  ({N{rst_n && accept && !upd_data[0]}} & (N'(1) << order_tail_q[INDEX_WIDTH-1:0])),
  .q     ({<<INDEX_WIDTH{order_q}})
);

// Error log, read by the register block at any time
bind snoop_regs held_register #(
  .NAME  ("error_log"),
  .WIDTH (21)
) u_held_log (
  .clk   (clk),
  .rst_n (rst_n),
  .load  (1'b1),
  .read  (1'b1),
  .d     (!rst_n ? '0 :
          error_valid ? {error_syndrome, error_way, error_set, error_slice,
                         !error_syndrome[6] && error_syndrome[5:0] != '0, 1'b1} :
          (write_err_status && err_status_next[3:2] == 2'b00) ? {err_log_q[20:1], 1'b0} :
                                                                err_log_q),
  .q     (err_log_q)
);

// Translation copy's record of the last write, read while last_valid_q
bind snoop_xlate_copy held_table #(
  .NAME    ("xlate_last_write"),
  .ENTRIES (2),
  .WIDTH   (XSET_WIDTH + XWORD_WIDTH)
) u_held_last_write (
  .clk   (clk),
  .rst_n (rst_n),
  .load  (2'b11),
  .read  (last_valid_q),
  .d     ({write_set_q[1], write_word_q[1], write_set_q[0], write_word_q[0]}),
  .q     ({g_way[1].last_set_q, g_way[1].last_word_q, g_way[0].last_set_q, g_way[0].last_word_q})
);
