// ============================================================================
// snoop_sync.sv : two-flop synchronizer
// ============================================================================

module snoop_sync (
  input  logic clk,
  input  logic data_in,
  output logic data_out
);

  logic [1:0] stage_q;

  // The stages have no reset. Their clock runs through each reset, so they
  // hold a sample of the other domain when the reset ends.
  always_ff @(posedge clk) begin
    stage_q <= {stage_q[0], data_in};
  end

  assign data_out = stage_q[1];

endmodule
