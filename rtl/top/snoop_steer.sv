// ============================================================================
// snoop_steer.sv : slice order, queue credits and launch registers
// ============================================================================

module snoop_steer
  import snoop_pkg::*;
(
  input  logic                           clk,
  input  logic                           rst_n,
  input  logic                           test_enable,

  // Reconcile stage
  input  logic                           recon_valid,
  input  command_t                       recon_command,
  input  logic [LINE_SEQ_WIDTH-1:0]      recon_fence,
  output logic                           recon_leave,

  // Line updates
  input  logic [LINE_SEQ_WIDTH-1:0]      line_arrival_count [NUM_SLICES],
  input  logic [LINE_SEQ_WIDTH-1:0]      line_send_count [NUM_SLICES],
  output logic                           line_request,
  output logic [1:0]                     line_request_slice,
  input  logic                           line_send,
  input  logic [6:0]                     line_set,
  input  logic [2:0]                     line_way,
  input  logic [1:0]                     line_state,
  input  logic [6:0]                     line_ctx,
  input  logic [47:0]                    line_tag,

  // Error injection
  input  logic [1:0]                     ecc_mode,
  output logic                           ecc_taken,

  // Credits and initialization
  input  logic [NUM_SLICES-1:0]          credit_return,
  input  logic                           sweep_done,
  output logic                           block_ready_q,

  // Rejected command complete
  output logic                           reject_done_q,
  output logic [ROB_WIDTH-1:0]           reject_slot_q,

  // Launch registers
  output logic [NUM_SLICES*LANE_CMD-1:0] launch_lanes
);

  localparam int CREDIT_WIDTH = $clog2(PROBE_DEPTH + 1);

  logic [CREDIT_WIDTH-1:0] credit_count_q [NUM_SLICES];
  logic [NUM_SLICES-1:0]   launch_valid_q;
  logic [1:0]              round_robin_q;

  logic [1:0]              target;
  logic [NUM_SLICES-1:0]   has_credit;
  logic [NUM_SLICES-1:0]   full_credit;
  logic [NUM_SLICES-1:0]   fence_reached;
  logic [NUM_SLICES-1:0]   probe_waiting;
  logic [NUM_SLICES-1:0]   line_eligible;
  logic [NUM_SLICES-1:0]   probe_go;
  logic [NUM_SLICES-1:0]   line_grant;
  logic [NUM_SLICES-1:0]   line_launch_q;
  logic                    command_go;
  logic [LANE_CMD-1:1]     probe_lane;
  logic [LANE_CMD-1:1]     line_lane;

  // --------------------------------------------------------------------------
  // Order against line updates
  // --------------------------------------------------------------------------

  assign target = recon_command.ea[8:7];

  // A line grant is charged to the count one edge late, through
  // line_launch_q, which keeps the grant's path from the pending table's
  // order head out of the counters. Until then the count still holds that
  // credit, so one is taken off wherever the count is read.
  for (genvar n = 0; n < NUM_SLICES; n++) begin : g_order
    assign has_credit[n]    = credit_count_q[n] > CREDIT_WIDTH'(line_launch_q[n]);
    assign full_credit[n]   = credit_count_q[n] == CREDIT_WIDTH'(PROBE_DEPTH) + CREDIT_WIDTH'(line_launch_q[n]);
    assign fence_reached[n] = line_send_count[n] == recon_fence;
    assign probe_waiting[n] = recon_valid && !recon_command.reject && target == n;

    // A line update younger than the waiting probe goes after it
    assign line_eligible[n] = line_send_count[n] != line_arrival_count[n] && has_credit[n] && !(probe_waiting[n] && fence_reached[n]);
  end

  // A line update granted at the last edge holds the lane at the next one
  assign command_go  = recon_valid && !recon_command.reject && has_credit[target] && fence_reached[target] && !line_launch_q[target];
  assign recon_leave = recon_valid && (recon_command.reject || command_go);

  // Round robin over slices for the one line update sent per cycle
  always_comb begin
    line_request       = 1'b0;
    line_request_slice = round_robin_q;
    for (int step = 0; step < NUM_SLICES; step++) begin
      if (!line_request && line_eligible[2'(round_robin_q + step)]) begin
        line_request       = 1'b1;
        line_request_slice = 2'(round_robin_q + step);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      round_robin_q <= 2'd0;
    end else if (line_send) begin
      round_robin_q <= line_request_slice + 2'd1;
    end
  end

  assign ecc_taken = |line_launch_q;

  // --------------------------------------------------------------------------
  // Lanes
  // --------------------------------------------------------------------------

  always_comb begin
    probe_lane                                 = '0;
    probe_lane[LC_SET_LSB-1:LC_KIND_LSB]       = recon_command.kill ? KIND_PROBE_KILL : KIND_PROBE_PUSH;
    probe_lane[LC_CONTEXT_LSB-1:LC_SET_LSB]    = recon_command.ea[15:9];
    probe_lane[LC_TAG_LSB-1:LC_CONTEXT_LSB]    = recon_command.ctx;
    probe_lane[LC_ROB_LSB-1:LC_TAG_LSB]        = recon_command.ea[63:16];
    probe_lane[LANE_CMD-1:LC_ROB_LSB]          = recon_command.rob;
  end

  always_comb begin
    line_lane                                  = '0;
    line_lane[LC_SET_LSB-1:LC_KIND_LSB]        = KIND_LINE_WRITE;
    line_lane[LC_CONTEXT_LSB-1:LC_SET_LSB]     = line_set;
    line_lane[LC_TAG_LSB-1:LC_CONTEXT_LSB]     = line_ctx;
    line_lane[LC_ROB_LSB-1:LC_TAG_LSB]         = line_tag;
    line_lane[LC_STATE_LSB-1:LC_WAY_LSB]       = line_way;
    line_lane[LC_INJECT_LSB-1:LC_STATE_LSB]    = line_state;
    line_lane[LANE_CMD-1:LC_INJECT_LSB]        = ecc_mode;
  end

  // --------------------------------------------------------------------------
  // Launch registers and credits
  // --------------------------------------------------------------------------

  for (genvar n = 0; n < NUM_SLICES; n++) begin : g_slice
    logic                gated_clk;
    logic [LANE_CMD-1:1] launch_data_q;

    assign probe_go[n] = command_go && target == n;
    assign line_grant[n] = line_send && line_request_slice == n;

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        line_launch_q[n]  <= 1'b0;
        launch_valid_q[n] <= 1'b0;
        credit_count_q[n] <= '0;
      end else begin
        line_launch_q[n]  <= line_grant[n];
        launch_valid_q[n] <= probe_go[n] || line_launch_q[n];
        credit_count_q[n] <= credit_count_q[n] - CREDIT_WIDTH'(probe_go[n] || line_launch_q[n]) + CREDIT_WIDTH'(credit_return[n]);
      end
    end

    // The lane holds its last item while idle, so the long bus does not toggle
    snoop_clock_gate u_gate (
      .clk         (clk),
      .enable      (probe_go[n] || line_launch_q[n]),
      .test_enable (test_enable),
      .gated_clk   (gated_clk)
    );

    always_ff @(posedge gated_clk) begin
      launch_data_q <= probe_go[n] ? probe_lane : line_lane;
    end

    assign launch_lanes[n*LANE_CMD +: LANE_CMD] = {launch_data_q, launch_valid_q[n]};
  end

  // --------------------------------------------------------------------------
  // Initialization and rejected commands
  // --------------------------------------------------------------------------

  // Ready once the top's sweep is over and every slice has returned its credits
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      block_ready_q <= 1'b0;
    end else if (sweep_done && (&full_credit)) begin
      block_ready_q <= 1'b1;
    end
  end

  // A rejected command completes the edge after it leaves, which is also the
  // edge after its reorder buffer word is written
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      reject_done_q <= 1'b0;
    end else begin
      reject_done_q <= recon_valid && recon_command.reject;
    end
  end

  always_ff @(posedge clk) begin
    reject_slot_q <= recon_command.rob;
  end

endmodule
