// ============================================================================
// snoop_reset_sync.sv : reset synchronizer with test bypass
// ============================================================================

module snoop_reset_sync (
  input  logic clk,
  input  logic rst_n,
  input  logic test_mode,
  output logic rst_sync_n
);

  logic [1:0] stage_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage_q <= 2'b00;
    end else begin
      stage_q <= {stage_q[0], 1'b1};
    end
  end

  // Scan takes the reset pin directly in test mode. The bypass is built from
  // kit cells, so that synthesis keeps it apart from the logic that reads the
  // reset and test_mode held at 0 blocks the raw reset.
  logic test_mode_n;

  INVx1_ASAP7_75t_R u_test_mode_inv (
    .A (test_mode),
    .Y (test_mode_n)
  );

  AO22x1_ASAP7_75t_R u_bypass (
    .A1 (test_mode),
    .A2 (rst_n),
    .B1 (test_mode_n),
    .B2 (stage_q[1]),
    .Y  (rst_sync_n)
  );

endmodule
