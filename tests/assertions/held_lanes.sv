// ============================================================================
// held_lanes.sv : bus lane register checks, one set per lane
// ============================================================================

module held_lanes #(
  parameter string NAME       = "lanes",
  parameter int    LANES      = 1,
  parameter int    LANE_WIDTH = 2,
  parameter int    CREDIT_BIT = 0
) (
  input logic                        clk,
  input logic                        rst_n,
  input logic [LANES*LANE_WIDTH-1:0] d,
  input logic [LANES*LANE_WIDTH-1:0] q
);

  // Bit 0 of a lane is its valid bit, and CREDIT_BIT (when not 0) its
  // credit bit. Both load at every edge, and the other fields are read only
  // with the valid bit.
  localparam logic [LANE_WIDTH-1:0] CONTROL = (CREDIT_BIT == 0) ? LANE_WIDTH'(1) :
                                              (LANE_WIDTH'(1) | (LANE_WIDTH'(1) << CREDIT_BIT));

  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
    logic [LANE_WIDTH-1:0] lane_d;
    logic [LANE_WIDTH-1:0] lane_q;

    assign lane_d = d[lane*LANE_WIDTH +: LANE_WIDTH];
    assign lane_q = q[lane*LANE_WIDTH +: LANE_WIDTH];

    held_register #(.NAME({NAME, "_valid"})) u_valid (
      .clk   (clk),
      .rst_n (rst_n),
      .load  (1'b1),
      .read  (1'b1),
      .d     (lane_d[0]),
      .q     (lane_q[0])
    );

    if (CREDIT_BIT != 0) begin : g_credit
      held_register #(.NAME({NAME, "_credit"})) u_credit (
        .clk   (clk),
        .rst_n (rst_n),
        .load  (1'b1),
        .read  (1'b1),
        .d     (lane_d[CREDIT_BIT]),
        .q     (lane_q[CREDIT_BIT])
      );
    end

    held_register #(.NAME({NAME, "_fields"}), .WIDTH(LANE_WIDTH)) u_fields (
      .clk   (clk),
      .rst_n (rst_n),
      .load  (1'b1),
      .read  (lane_q[0]),
      .d     (lane_d & ~CONTROL),
      .q     (lane_q & ~CONTROL)
    );
  end

endmodule
