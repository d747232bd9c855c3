// ============================================================================
// held_response_register.sv : top response register against release 1.2
// ============================================================================

module held_response_register
  import snoop_pkg::*;
(
  input logic                           clk,
  input logic                           enable,
  input logic [NUM_SLICES*LANE_RSP-1:0] station_lanes,
  input logic [NUM_SLICES*LANE_RSP-1:0] register_lanes,
  input logic [NUM_SLICES-1:0]          probe_result,
  input logic [NUM_SLICES-1:0]          lane_error
);

  logic [NUM_SLICES*LANE_RSP-1:0] shadow_q;
  logic [LANE_RSP-1:0]            held;
  logic [LANE_RSP-1:0]            shadow;
  int unsigned                    control_passes;
  int unsigned                    kind_passes;
  int unsigned                    flag_passes;
  int unsigned                    log_passes;

  // Release 1.2 response register
  always_ff @(posedge clk) begin
    shadow_q <= station_lanes;
  end

  // Lane decode. The result, hit, way and state fields of this register
  // have no reader, since the completion array takes them from the station.
  always @(posedge clk) begin
    for (int lane = 0; lane < NUM_SLICES; lane++) begin
      held   = register_lanes[lane*LANE_RSP +: LANE_RSP];
      shadow = shadow_q[lane*LANE_RSP +: LANE_RSP];

      response_register_control: assert ({held[LR_CREDIT_BIT], held[LR_VALID_BIT]} ===
                                          {shadow[LR_CREDIT_BIT], shadow[LR_VALID_BIT]})
        control_passes++;
      else
        $error("HELD FAIL response_register_control lane %0d held %h shadow %h", lane, held, shadow);

      if (enable && held[LR_VALID_BIT]) begin
        response_register_kind: assert (held[LR_KIND_BIT] === shadow[LR_KIND_BIT])
          kind_passes++;
        else
          $error("HELD FAIL response_register_kind lane %0d held %h shadow %h", lane, held, shadow);
      end

      if (probe_result[lane]) begin
        response_register_flags: assert ({held[LR_UNCORR_BIT], held[LR_CORRECTED_BIT]} ===
                                         {shadow[LR_UNCORR_BIT], shadow[LR_CORRECTED_BIT]})
          flag_passes++;
        else
          $error("HELD FAIL response_register_flags lane %0d held %h shadow %h", lane, held, shadow);
      end

      if (lane_error[lane]) begin
        response_register_log: assert (held[LR_ZERO_LSB-1:LR_LOG_SET_LSB] === shadow[LR_ZERO_LSB-1:LR_LOG_SET_LSB])
          log_passes++;
        else
          $error("HELD FAIL response_register_log lane %0d held %h shadow %h", lane, held, shadow);
      end
    end
  end

  final begin
    $display("HELD COUNT response_register_control %0d %m", control_passes);
    $display("HELD COUNT response_register_kind %0d %m", kind_passes);
    $display("HELD COUNT response_register_flags %0d %m", flag_passes);
    $display("HELD COUNT response_register_log %0d %m", log_passes);
  end

endmodule
