// ============================================================================
// held_slice_response.sv : slice response launch register against release 1.2
// ============================================================================

module held_slice_response
  import snoop_pkg::*;
(
  input logic                   clk,
  input logic                   rst_n,
  input logic [LR_ZERO_LSB-1:0] response,
  input logic                   credit,
  input logic [LR_ZERO_LSB-1:0] rsp_out_q
);

  logic [LR_ZERO_LSB-1:0] shadow_q;
  logic [LR_ZERO_LSB-1:0] control_mask;
  int unsigned            control_passes;
  int unsigned            field_passes;

  assign control_mask = (LR_ZERO_LSB'(1) << LR_VALID_BIT) | (LR_ZERO_LSB'(1) << LR_CREDIT_BIT);

  // Release 1.2 launch register
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      shadow_q <= '0;
    end else begin
      shadow_q <= response | (LR_ZERO_LSB'(credit) << LR_CREDIT_BIT);
    end
  end

  // The top's response station takes the fields with valid
  always @(posedge clk) begin
    slice_response_control: assert ((rsp_out_q & control_mask) === (shadow_q & control_mask))
      control_passes++;
    else
      $error("HELD FAIL slice_response_control held %h shadow %h", rsp_out_q, shadow_q);

    if (rsp_out_q[LR_VALID_BIT]) begin
      slice_response_fields: assert ((rsp_out_q & ~control_mask) === (shadow_q & ~control_mask))
        field_passes++;
      else
        $error("HELD FAIL slice_response_fields held %h shadow %h", rsp_out_q, shadow_q);
    end
  end

  final begin
    $display("HELD COUNT slice_response_control %0d %m", control_passes);
    $display("HELD COUNT slice_response_fields %0d %m", field_passes);
  end

endmodule
