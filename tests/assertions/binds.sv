// ============================================================================
// binds.sv : held-register checks bound into the design
// ============================================================================

// ============================================================================
// Top
// ============================================================================

bind snoop_top held_command_station u_held_command_station (
  .clk           (clk),
  .launch_lanes  (launch_lanes),
  .station_lanes (cmd_station_lanes)
);

bind snoop_top held_response_station u_held_response_station (
  .clk           (clk),
  .sweep_done    (sweep_done),
  .slice_lanes   (west_rsp[0]),
  .station_lanes (rsp_station_lanes)
);

bind snoop_response held_response_register u_held_response_register (
  .clk            (clk),
  .enable         (enable),
  .station_lanes  (station_lanes),
  .register_lanes (register_lanes),
  .probe_result   (probe_result),
  .lane_error     (lane_error)
);

bind snoop_pending_table held_pending_sequence u_held_pending_sequence (
  .clk                (clk),
  .allocate           (allocate),
  .upd_data           (upd_data),
  .line_arrival_count (line_arrival_count),
  .sequence_q         (sequence_q),
  .valid_q            (valid_q),
  .is_line            (is_line)
);

bind snoop_top held_register_block u_held_register_block (
  .clk              (clk),
  .hclk             (hclk),
  .rst_n            (link_rst_n),
  .take             (u_regs.take),
  .request_address  (ahb_address),
  .request_data     (ahb_write_data),
  .read_value       (u_regs.read_value),
  .read_data_q      (link_read_data),
  .read_take        (u_ahb_slave.read_take),
  .error_valid      (error_valid),
  .error_slice      (error_slice),
  .error_set        (error_set),
  .error_way        (error_way),
  .error_syndrome   (error_syndrome),
  .write_err_status (u_regs.write_err_status),
  .err_status_next  (u_regs.err_status_next),
  .err_log_q        (u_regs.err_log_q),
  .write_scratch    (u_regs.write_scratch),
  .scratch_q        (u_regs.scratch_q)
);

bind snoop_top held_ahb_slave u_held_ahb_slave (
  .clk           (clk),
  .hclk          (hclk),
  .address_phase (u_ahb_slave.address_phase),
  .ahb_haddr     (ahb_haddr),
  .ahb_hwrite    (ahb_hwrite),
  .write_take    (u_ahb_slave.write_take),
  .ahb_hwdata    (ahb_hwdata),
  .read_take     (u_ahb_slave.read_take),
  .read_data     (link_read_data),
  .address_q     (ahb_address),
  .write_q       (ahb_write),
  .write_data_q  (ahb_write_data),
  .read_data_q   (ahb_hrdata),
  .take          (u_regs.take),
  .read_done     (u_ahb_slave.state_q == u_ahb_slave.DONE)
);

// ============================================================================
// Slice
// ============================================================================

bind snoop_slice held_slice_input u_held_slice_input (
  .clk         (clk),
  .rst_n       (rst_n),
  .own_command (own_command),
  .own_valid   (own_valid),
  .cmd_in_q    (cmd_in_q),
  .push        (u_queue.push),
  .queued      (u_queue.queued),
  .issue       (issue)
);

bind snoop_slice held_slice_response u_held_slice_response (
  .clk       (clk),
  .rst_n     (rst_n),
  .response  (response),
  .credit    (credit),
  .rsp_out_q (rsp_out_q)
);

bind snoop_probe_queue held_probe_queue u_held_probe_queue (
  .clk             (clk),
  .rst_n           (rst_n),
  .push            (push),
  .pop             (pop),
  .occupied_q      (occupied_q),
  .write_pointer_q (write_pointer_q),
  .read_pointer_q  (read_pointer_q)
);

bind snoop_tag_pipe held_sweep_counter u_held_sweep_counter (
  .clk         (clk),
  .rst_n       (rst_n),
  .sweeping_q  (sweeping_q),
  .sweep_set_q (sweep_set_q)
);
