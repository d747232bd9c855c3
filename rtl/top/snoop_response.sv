// ============================================================================
// snoop_response.sv : response register and lane decode
// ============================================================================

module snoop_response
  import snoop_pkg::*;
(
  input  logic                           clk,
  input  logic                           test_enable,
  input  logic                           enable,
  input  logic [NUM_SLICES*LANE_RSP-1:0] station_lanes,

  output logic [NUM_SLICES-1:0]          credit_return,
  output logic [NUM_SLICES-1:0]          line_done,

  // Error report of the lowest slice with an error
  output logic                           error_valid,
  output logic                           error_corrected,
  output logic                           error_uncorrectable,
  output logic [1:0]                     error_slice,
  output logic [6:0]                     error_set,
  output logic [2:0]                     error_way,
  output logic [6:0]                     error_syndrome
);

  logic [NUM_SLICES*LANE_RSP-1:0] register_lanes;
  logic [LANE_RSP-1:0]            response_q [NUM_SLICES];
  logic [NUM_SLICES-1:0]          probe_result;
  logic [NUM_SLICES-1:0]          corrected;
  logic [NUM_SLICES-1:0]          uncorrectable;
  logic [NUM_SLICES-1:0]          lane_error;

  // Response register. A lane's fields hold while its valid bit is low, and
  // every field below is read only with valid.
  snoop_lane_register #(
    .LANES      (NUM_SLICES),
    .LANE_WIDTH (LANE_RSP),
    .CREDIT_BIT (LR_CREDIT_BIT)
  ) u_register (
    .clk         (clk),
    .test_enable (test_enable),
    .data_in     (station_lanes),
    .data_out    (register_lanes)
  );

  for (genvar n = 0; n < NUM_SLICES; n++) begin : g_lane
    assign response_q[n] = register_lanes[n*LANE_RSP +: LANE_RSP];

    // Lane decode
    assign credit_return[n] = enable && response_q[n][LR_CREDIT_BIT];
    assign line_done[n]     = enable && response_q[n][LR_VALID_BIT] && response_q[n][LR_KIND_BIT];
    assign probe_result[n]  = enable && response_q[n][LR_VALID_BIT] && !response_q[n][LR_KIND_BIT];
    assign corrected[n]     = probe_result[n] && response_q[n][LR_CORRECTED_BIT];
    assign uncorrectable[n] = probe_result[n] && response_q[n][LR_UNCORR_BIT];
    assign lane_error[n]    = corrected[n] || uncorrectable[n];
  end

  // Error report
  always_comb begin
    error_slice    = 2'd0;
    error_set      = '0;
    error_way      = '0;
    error_syndrome = '0;
    for (int n = NUM_SLICES - 1; n >= 0; n--) begin
      if (lane_error[n]) begin
        error_slice    = 2'(n);
        error_set      = response_q[n][LR_LOG_WAY_LSB-1:LR_LOG_SET_LSB];
        error_way      = response_q[n][LR_LOG_SYN_LSB-1:LR_LOG_WAY_LSB];
        error_syndrome = response_q[n][LR_LOG_SYN_LSB+6:LR_LOG_SYN_LSB];
      end
    end
  end

  assign error_valid         = |lane_error;
  assign error_corrected     = |corrected;
  assign error_uncorrectable = |uncorrectable;

endmodule
