// ============================================================================
// snoop_top.sv : snoop-invalidate responder top level
// ============================================================================

module snoop_top
  import snoop_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst_n,

  // Command
  input  logic                   cmd_valid,
  output logic                   cmd_ready,
  input  logic [CMD_WIDTH-1:0]   cmd_data,

  // Acknowledgment
  output logic                   ack_valid,
  input  logic                   ack_ready,
  output logic [ACK_WIDTH-1:0]   ack_data,

  // Update
  input  logic                   upd_valid,
  input  logic [UPD_WIDTH-1:0]   upd_data,
  output logic                   upd_credit,

  // AHB-Lite
  input  logic                   hclk,
  input  logic                   hresetn,
  input  logic                   ahb_hsel,
  input  logic [11:0]            ahb_haddr,
  input  logic [1:0]             ahb_htrans,
  input  logic                   ahb_hwrite,
  input  logic [31:0]            ahb_hwdata,
  input  logic                   ahb_hready,
  output logic [31:0]            ahb_hrdata,
  output logic                   ahb_hreadyout,
  output logic                   ahb_hresp,

  // Test
  input  logic                   test_mode,
  input  logic                   scan_en,
  input  logic [SCAN_CHAINS-1:0] scan_in,
  output logic [SCAN_CHAINS-1:0] scan_out
);

  localparam int CMD_BUS = NUM_SLICES * LANE_CMD;
  localparam int RSP_BUS = NUM_SLICES * LANE_RSP;

  // ==========================================================================
  // Resets
  // ==========================================================================

  logic link_rst_n;
  logic ahb_rst_n;

  snoop_reset_sync u_link_reset_sync (
    .clk        (clk),
    .rst_n      (rst_n),
    .test_mode  (test_mode),
    .rst_sync_n (link_rst_n)
  );

  snoop_reset_sync u_ahb_reset_sync (
    .clk        (hclk),
    .rst_n      (hresetn),
    .test_mode  (test_mode),
    .rst_sync_n (ahb_rst_n)
  );

  // ==========================================================================
  // Command path
  // ==========================================================================

  command_t                  head;
  command_t                  recon_command;
  logic                      cmd_ready_q;
  logic                      accept;
  logic                      bad_command;
  logic                      issue;
  logic                      read_valid;
  logic                      read_lookup;
  logic                      read_free;
  logic [XSET_WIDTH-1:0]     read_xset;
  logic [XTAG_WIDTH-1:0]     read_xtag;
  logic [6:0]                read_ctx;
  logic [ROB_WIDTH-1:0]      rob_slot;
  logic                      rob_room;
  logic                      block_ready;
  logic                      sweep_done;

  logic [XSET_WIDTH-1:0]     macro_read_set;
  logic [XWORD_WIDTH-1:0]    macro_word [2];
  logic [1:0]                last_valid;
  logic [XSET_WIDTH-1:0]     last_set [2];
  logic [XWORD_WIDTH-1:0]    last_word [2];
  logic [1:0]                pending_present;
  logic [1:0]                pending_hit;
  logic                      writeback;
  logic                      writeback_way;
  logic [XWORD_WIDTH-1:0]    writeback_word;

  logic                      recon_leave;
  logic                      recon_valid;
  logic                      recon_new;
  logic                      recon_xhit;
  logic                      recon_xway;
  logic [LINE_SEQ_WIDTH-1:0] recon_fence;
  logic                      update_write;
  logic                      update_way;
  logic [XSET_WIDTH-1:0]     update_set;
  logic [XWORD_WIDTH-1:0]    update_word;
  logic [LINE_SEQ_WIDTH-1:0] line_arrival_count [NUM_SLICES];

  snoop_intake u_intake (
    .clk         (clk),
    .rst_n       (link_rst_n),
    .test_enable (scan_en),
    .cmd_valid   (cmd_valid),
    .cmd_data    (cmd_data),
    .cmd_ready_q (cmd_ready_q),
    .block_ready (block_ready),
    .rob_slot    (rob_slot),
    .rob_room    (rob_room),
    .accept      (accept),
    .bad_command (bad_command),
    .read_valid  (read_valid),
    .read_lookup (read_lookup),
    .read_xset   (read_xset),
    .read_free   (read_free),
    .issue       (issue),
    .head        (head)
  );

  snoop_xlate_copy u_xlate_copy (
    .clk            (clk),
    .rst_n          (link_rst_n),
    .test_mode      (test_mode),
    .test_enable    (scan_en),
    .read_set       (macro_read_set),
    .macro_word     (macro_word),
    .writeback      (writeback),
    .writeback_way  (writeback_way),
    .writeback_set  (read_xset),
    .writeback_word (writeback_word),
    .update_write   (update_write),
    .update_way     (update_way),
    .update_set     (update_set),
    .update_word    (update_word),
    .last_valid     (last_valid),
    .last_set       (last_set),
    .last_word      (last_word),
    .sweep_done     (sweep_done)
  );

  snoop_reconcile u_reconcile (
    .clk                (clk),
    .rst_n              (link_rst_n),
    .issue              (issue),
    .head               (head),
    .read_valid         (read_valid),
    .read_lookup        (read_lookup),
    .read_xset          (read_xset),
    .read_xtag          (read_xtag),
    .read_ctx           (read_ctx),
    .read_free          (read_free),
    .macro_read_set     (macro_read_set),
    .macro_word         (macro_word),
    .last_valid         (last_valid),
    .last_set           (last_set),
    .last_word          (last_word),
    .pending_present    (pending_present),
    .pending_hit        (pending_hit),
    .line_arrival_count (line_arrival_count),
    .writeback          (writeback),
    .writeback_way      (writeback_way),
    .writeback_word     (writeback_word),
    .recon_leave        (recon_leave),
    .recon_valid_q      (recon_valid),
    .recon_new_q        (recon_new),
    .recon_q            (recon_command),
    .recon_xhit_q       (recon_xhit),
    .recon_xway_q       (recon_xway),
    .recon_fence_q      (recon_fence)
  );

  // ==========================================================================
  // Pending table
  // ==========================================================================

  logic                      credit_q;
  logic                      update_dropped;
  logic [LINE_SEQ_WIDTH-1:0] line_send_count [NUM_SLICES];
  logic                      line_request;
  logic [1:0]                line_request_slice;
  logic                      line_send;
  logic [6:0]                line_set;
  logic [2:0]                line_way;
  logic [1:0]                line_state;
  logic [6:0]                line_ctx;
  logic [47:0]               line_tag;
  logic [NUM_SLICES-1:0]     line_done;

  snoop_pending_table u_pending_table (
    .clk                (clk),
    .rst_n              (link_rst_n),
    .test_enable        (scan_en),
    .block_ready        (block_ready),
    .upd_valid          (upd_valid),
    .upd_data           (upd_data[69:0]),
    .credit_q           (credit_q),
    .update_dropped     (update_dropped),
    .read_xset          (read_xset),
    .read_xtag          (read_xtag),
    .read_ctx           (read_ctx),
    .pending_present    (pending_present),
    .pending_hit        (pending_hit),
    .writeback          (writeback),
    .writeback_way      (writeback_way),
    .update_write       (update_write),
    .update_way         (update_way),
    .update_set         (update_set),
    .update_word        (update_word),
    .line_arrival_count (line_arrival_count),
    .line_send_count    (line_send_count),
    .line_request       (line_request),
    .line_request_slice (line_request_slice),
    .line_send          (line_send),
    .line_set           (line_set),
    .line_way           (line_way),
    .line_state         (line_state),
    .line_ctx           (line_ctx),
    .line_tag           (line_tag),
    .line_done          (line_done)
  );

  // ==========================================================================
  // Steer and top-slice buses
  // ==========================================================================

  logic [1:0]            ecc_mode;
  logic                  ecc_taken;
  logic [NUM_SLICES-1:0] credit_return;
  logic                  reject_done;
  logic [ROB_WIDTH-1:0]  reject_slot;
  logic [CMD_BUS-1:0]    launch_lanes;
  logic [CMD_BUS-1:0]    cmd_station_lanes;
  logic [RSP_BUS-1:0]    rsp_station_lanes;

  snoop_steer u_steer (
    .clk                (clk),
    .rst_n              (link_rst_n),
    .test_enable        (scan_en),
    .recon_valid        (recon_valid),
    .recon_command      (recon_command),
    .recon_fence        (recon_fence),
    .recon_leave        (recon_leave),
    .line_arrival_count (line_arrival_count),
    .line_send_count    (line_send_count),
    .line_request       (line_request),
    .line_request_slice (line_request_slice),
    .line_send          (line_send),
    .line_set           (line_set),
    .line_way           (line_way),
    .line_state         (line_state),
    .line_ctx           (line_ctx),
    .line_tag           (line_tag),
    .ecc_mode           (ecc_mode),
    .ecc_taken          (ecc_taken),
    .credit_return      (credit_return),
    .sweep_done         (sweep_done),
    .block_ready_q      (block_ready),
    .reject_done_q      (reject_done),
    .reject_slot_q      (reject_slot),
    .launch_lanes       (launch_lanes)
  );

  // Command station at the east edge of the top region, lane n for slice n
  snoop_lane_register #(
    .LANES      (NUM_SLICES),
    .LANE_WIDTH (LANE_CMD)
  ) u_cmd_station (
    .clk         (clk),
    .test_enable (scan_en),
    .data_in     (launch_lanes),
    .data_out    (cmd_station_lanes)
  );

  // ==========================================================================
  // Slices
  // ==========================================================================

  logic [NUM_SLICES-1:0]  slice_rst_n;
  logic [CMD_BUS-1:0]     west_cmd [NUM_SLICES];
  logic [CMD_BUS-LANE_CMD-1:0] east_cmd [NUM_SLICES];
  logic [RSP_BUS-1:0]     west_rsp [NUM_SLICES];
  logic [RSP_BUS-LANE_RSP-1:0] east_rsp [NUM_SLICES];
  logic [SCAN_CHAINS-1:0] slice_scan_in [NUM_SLICES];
  logic [SCAN_CHAINS-1:0] slice_scan_out [NUM_SLICES];

  // Reset station in the channel west of each slice
  snoop_bus_station u_reset_station0 (
    .clk      (clk),
    .data_in  (link_rst_n),
    .data_out (slice_rst_n[0])
  );

  snoop_bus_station u_reset_station1 (
    .clk      (clk),
    .data_in  (link_rst_n),
    .data_out (slice_rst_n[1])
  );

  snoop_bus_station u_reset_station2 (
    .clk      (clk),
    .data_in  (link_rst_n),
    .data_out (slice_rst_n[2])
  );

  snoop_bus_station u_reset_station3 (
    .clk      (clk),
    .data_in  (link_rst_n),
    .data_out (slice_rst_n[3])
  );

  // Lane chaining, with the unused lanes east of slice 3 tied low
  assign west_cmd[0]      = cmd_station_lanes;
  assign west_cmd[1]      = {{LANE_CMD{1'b0}}, east_cmd[0]};
  assign west_cmd[2]      = {{LANE_CMD{1'b0}}, east_cmd[1]};
  assign west_cmd[3]      = {{LANE_CMD{1'b0}}, east_cmd[2]};
  assign east_rsp[0]      = west_rsp[1][RSP_BUS-LANE_RSP-1:0];
  assign east_rsp[1]      = west_rsp[2][RSP_BUS-LANE_RSP-1:0];
  assign east_rsp[2]      = west_rsp[3][RSP_BUS-LANE_RSP-1:0];
  assign east_rsp[3]      = '0;
  assign slice_scan_in[0] = scan_in;
  assign slice_scan_in[1] = slice_scan_out[0];
  assign slice_scan_in[2] = slice_scan_out[1];
  assign slice_scan_in[3] = slice_scan_out[2];
  assign scan_out         = slice_scan_out[3];

  snoop_slice u_slice0 (
    .clk          (clk),
    .rst_n        (slice_rst_n[0]),
    .test_mode    (test_mode),
    .scan_en      (scan_en),
    .west_cmd_in  (west_cmd[0]),
    .east_cmd_out (east_cmd[0]),
    .west_rsp_out (west_rsp[0]),
    .east_rsp_in  (east_rsp[0]),
    .scan_in      (slice_scan_in[0]),
    .scan_out     (slice_scan_out[0])
  );

  snoop_slice u_slice1 (
    .clk          (clk),
    .rst_n        (slice_rst_n[1]),
    .test_mode    (test_mode),
    .scan_en      (scan_en),
    .west_cmd_in  (west_cmd[1]),
    .east_cmd_out (east_cmd[1]),
    .west_rsp_out (west_rsp[1]),
    .east_rsp_in  (east_rsp[1]),
    .scan_in      (slice_scan_in[1]),
    .scan_out     (slice_scan_out[1])
  );

  snoop_slice u_slice2 (
    .clk          (clk),
    .rst_n        (slice_rst_n[2]),
    .test_mode    (test_mode),
    .scan_en      (scan_en),
    .west_cmd_in  (west_cmd[2]),
    .east_cmd_out (east_cmd[2]),
    .west_rsp_out (west_rsp[2]),
    .east_rsp_in  (east_rsp[2]),
    .scan_in      (slice_scan_in[2]),
    .scan_out     (slice_scan_out[2])
  );

  snoop_slice u_slice3 (
    .clk          (clk),
    .rst_n        (slice_rst_n[3]),
    .test_mode    (test_mode),
    .scan_en      (scan_en),
    .west_cmd_in  (west_cmd[3]),
    .east_cmd_out (east_cmd[3]),
    .west_rsp_out (west_rsp[3]),
    .east_rsp_in  (east_rsp[3]),
    .scan_in      (slice_scan_in[3]),
    .scan_out     (slice_scan_out[3])
  );

  // Response station at the east edge of the top region
  snoop_lane_register #(
    .LANES      (NUM_SLICES),
    .LANE_WIDTH (LANE_RSP),
    .CREDIT_BIT (LR_CREDIT_BIT)
  ) u_rsp_station (
    .clk         (clk),
    .test_enable (scan_en),
    .data_in     (west_rsp[0]),
    .data_out    (rsp_station_lanes)
  );

  // ==========================================================================
  // Responses, reorder buffer and registers
  // ==========================================================================

  logic       error_valid;
  logic       error_corrected;
  logic       error_uncorrectable;
  logic [1:0] error_slice;
  logic [6:0] error_set;
  logic [2:0] error_way;
  logic [6:0] error_syndrome;
  logic       ack_valid_q;

  // Responses are ignored during the top's sweep, while the stations still
  // carry what the slices drove before their reset
  snoop_response u_response (
    .clk                 (clk),
    .test_enable         (scan_en),
    .enable              (sweep_done),
    .station_lanes       (rsp_station_lanes),
    .credit_return       (credit_return),
    .line_done           (line_done),
    .error_valid         (error_valid),
    .error_corrected     (error_corrected),
    .error_uncorrectable (error_uncorrectable),
    .error_slice         (error_slice),
    .error_set           (error_set),
    .error_way           (error_way),
    .error_syndrome      (error_syndrome)
  );

  snoop_rob u_rob (
    .clk            (clk),
    .rst_n          (link_rst_n),
    .test_mode      (test_mode),
    .test_enable    (scan_en),
    .accept         (accept),
    .tail_slot      (rob_slot),
    .room           (rob_room),
    .entry_write    (recon_valid && recon_new),
    .entry_slot     (recon_command.rob),
    .entry_tag      (recon_command.tag),
    .entry_reject   (recon_command.reject),
    .entry_xhit     (recon_xhit),
    .entry_xway     (recon_xway),
    .reject_done    (reject_done),
    .reject_slot    (reject_slot),
    .station_enable (sweep_done),
    .station_lanes  (rsp_station_lanes),
    .ack_ready      (ack_ready),
    .ack_valid_q    (ack_valid_q),
    .ack_data_q     (ack_data)
  );

  logic        ahb_request;
  logic [9:0]  ahb_address;
  logic        ahb_write;
  logic [31:0] ahb_write_data;
  logic        link_acknowledge;
  logic [31:0] link_read_data;
  logic        link_busy;

  snoop_regs u_regs (
    .clk                 (clk),
    .rst_n               (link_rst_n),
    .test_enable         (scan_en),
    .block_ready         (block_ready),
    .update_dropped      (update_dropped),
    .bad_command         (bad_command),
    .error_valid         (error_valid),
    .error_corrected     (error_corrected),
    .error_uncorrectable (error_uncorrectable),
    .error_slice         (error_slice),
    .error_set           (error_set),
    .error_way           (error_way),
    .error_syndrome      (error_syndrome),
    .ecc_taken           (ecc_taken),
    .ecc_mode_q          (ecc_mode),
    .request             (ahb_request),
    .request_address     (ahb_address),
    .request_write       (ahb_write),
    .request_data        (ahb_write_data),
    .acknowledge_q       (link_acknowledge),
    .read_data_q         (link_read_data),
    .busy_q              (link_busy)
  );

  snoop_ahb_slave u_ahb_slave (
    .hclk          (hclk),
    .rst_n         (ahb_rst_n),
    .ahb_hsel      (ahb_hsel),
    .ahb_haddr     (ahb_haddr),
    .ahb_htrans    (ahb_htrans),
    .ahb_hwrite    (ahb_hwrite),
    .ahb_hwdata    (ahb_hwdata),
    .ahb_hready    (ahb_hready),
    .ahb_hrdata    (ahb_hrdata),
    .ahb_hreadyout (ahb_hreadyout),
    .ahb_hresp     (ahb_hresp),
    .request_q     (ahb_request),
    .address_q     (ahb_address),
    .write_q       (ahb_write),
    .write_data_q  (ahb_write_data),
    .acknowledge   (link_acknowledge),
    .read_data     (link_read_data),
    .link_busy     (link_busy)
  );

  // ==========================================================================
  // Port handshakes
  // ==========================================================================

  // The synchronizer output is asserted without waiting for an edge, so no
  // transfer completes at an edge where rst_n is low
  assign cmd_ready  = cmd_ready_q && link_rst_n;
  assign ack_valid  = ack_valid_q && link_rst_n;
  assign upd_credit = credit_q && link_rst_n;

endmodule
