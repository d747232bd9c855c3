// ============================================================================
// snoop_slice.sv : slice partition with feedthrough lanes
// ============================================================================

module snoop_slice
  import snoop_pkg::*;
(
  input  logic                        clk,
  input  logic                        rst_n,
  input  logic                        test_mode,
  input  logic                        scan_en,
  input  logic [4*LANE_CMD-1:0]       west_cmd_in,
  output logic [3*LANE_CMD-1:0]       east_cmd_out,
  output logic [4*LANE_RSP-1:0]       west_rsp_out,
  input  logic [3*LANE_RSP-1:0]       east_rsp_in,
  input  logic [SCAN_CHAINS-1:0]      scan_in,
  output logic [SCAN_CHAINS-1:0]      scan_out
);

  logic [LANE_CMD-1:0]                  own_command;
  logic                                 own_valid;
  logic                                 cmd_valid_q;
  logic [LANE_CMD-1:1]                  cmd_field_q;
  logic                                 cmd_field_clk;
  logic [LANE_CMD-1:0]                  cmd_in_q;
  logic                                 rsp_valid_q;
  logic                                 rsp_credit_q;
  logic [LR_CREDIT_BIT-1:1]             rsp_result_q;
  logic [LR_ZERO_LSB-1:LR_CREDIT_BIT+1] rsp_log_q;
  logic                                 rsp_field_clk;
  logic [LR_ZERO_LSB-1:0]               rsp_out_q;
  logic [LANE_CMD-1:0]                  head_command;
  logic [LR_ZERO_LSB-1:0]               response;
  logic                                 issue;
  logic                                 swept;
  logic                                 credit;

  // Feedthrough lanes
  assign east_cmd_out = west_cmd_in[4*LANE_CMD-1:LANE_CMD];
  assign west_rsp_out[4*LANE_RSP-1:LANE_RSP] = east_rsp_in;

  // Chains are stitched in layout
  assign scan_out = scan_in;

  // Input register (edge 5)
  assign own_command = west_cmd_in[LANE_CMD-1:0];
  assign own_valid = own_command[LC_VALID_BIT] && (own_command[LC_KIND_LSB +: 2] != KIND_CONFIG);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cmd_valid_q <= 1'b0;
    end else begin
      cmd_valid_q <= own_valid;
    end
  end

  // The fields hold while the lane is idle. Every reader in the queue and
  // the tag pipe qualifies them with the valid bit.
  snoop_clock_gate u_cmd_gate (
    .clk         (clk),
    .enable      (own_command[LC_VALID_BIT]),
    .test_enable (scan_en),
    .gated_clk   (cmd_field_clk)
  );

  always_ff @(posedge cmd_field_clk) begin
    cmd_field_q <= own_command[LANE_CMD-1:1];
  end

  assign cmd_in_q = {cmd_field_q, cmd_valid_q};

  snoop_probe_queue u_queue (
    .clk         (clk),
    .rst_n       (rst_n),
    .scan_en     (scan_en),
    .swept       (swept),
    .in_command  (cmd_in_q),
    .issue       (issue),
    .head_command(head_command),
    .credit      (credit)
  );

  snoop_tag_pipe u_tag_pipe (
    .clk         (clk),
    .rst_n       (rst_n),
    .test_mode   (test_mode),
    .scan_en     (scan_en),
    .head_command(head_command),
    .issue       (issue),
    .swept       (swept),
    .response    (response)
  );

  // Response launch register (edge 10)
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rsp_valid_q  <= 1'b0;
      rsp_credit_q <= 1'b0;
    end else begin
      rsp_valid_q  <= response[LR_VALID_BIT];
      rsp_credit_q <= credit;
    end
  end

  // A credit is sent without a valid response, so only the result and log
  // fields hold while the lane is idle.
  snoop_clock_gate u_rsp_gate (
    .clk         (clk),
    .enable      (response[LR_VALID_BIT]),
    .test_enable (scan_en),
    .gated_clk   (rsp_field_clk)
  );

  always_ff @(posedge rsp_field_clk) begin
    rsp_result_q <= response[LR_CREDIT_BIT-1:1];
    rsp_log_q    <= response[LR_ZERO_LSB-1:LR_CREDIT_BIT+1];
  end

  assign rsp_out_q = {rsp_log_q, rsp_credit_q, rsp_result_q, rsp_valid_q};

  // Bits above the error syndrome are always zero
  assign west_rsp_out[LANE_RSP-1:0] = {{(LANE_RSP - LR_ZERO_LSB){1'b0}}, rsp_out_q};

endmodule
