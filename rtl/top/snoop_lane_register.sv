// ============================================================================
// snoop_lane_register.sv : bus register with held idle lanes
// ============================================================================

module snoop_lane_register #(
  parameter int LANES      = 1,
  parameter int LANE_WIDTH = 2,
  parameter int CREDIT_BIT = 0
) (
  input  logic                        clk,
  input  logic                        test_enable,
  input  logic [LANES*LANE_WIDTH-1:0] data_in,
  output logic [LANES*LANE_WIDTH-1:0] data_out
);

  // Bit 0 of a lane is its valid bit. It loads at every edge, as does the
  // credit bit when CREDIT_BIT is not 0, and every other bit of the lane
  // loads only with a valid item, so an idle lane holds its last item.
  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
    logic [LANE_WIDTH-1:0] lane_in;
    logic [LANE_WIDTH-1:0] lane_out;
    logic                  field_clk;
    logic                  valid_q;

    assign lane_in = data_in[lane*LANE_WIDTH +: LANE_WIDTH];

    // The enable is the valid bit of the register upstream
    snoop_clock_gate u_gate (
      .clk         (clk),
      .enable      (lane_in[0]),
      .test_enable (test_enable),
      .gated_clk   (field_clk)
    );

    always_ff @(posedge clk) begin
      valid_q <= lane_in[0];
    end

    if (CREDIT_BIT == 0) begin : g_fields
      logic [LANE_WIDTH-1:1] field_q;

      always_ff @(posedge field_clk) begin
        field_q <= lane_in[LANE_WIDTH-1:1];
      end

      assign lane_out = {field_q, valid_q};
    end else begin : g_credit_fields
      logic                             credit_q;
      logic [CREDIT_BIT-1:1]            low_field_q;
      logic [LANE_WIDTH-1:CREDIT_BIT+1] high_field_q;

      always_ff @(posedge clk) begin
        credit_q <= lane_in[CREDIT_BIT];
      end

      always_ff @(posedge field_clk) begin
        low_field_q  <= lane_in[CREDIT_BIT-1:1];
        high_field_q <= lane_in[LANE_WIDTH-1:CREDIT_BIT+1];
      end

      assign lane_out = {high_field_q, credit_q, low_field_q, valid_q};
    end

    assign data_out[lane*LANE_WIDTH +: LANE_WIDTH] = lane_out;
  end

endmodule
