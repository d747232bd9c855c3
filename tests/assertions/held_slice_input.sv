// ============================================================================
// held_slice_input.sv : slice input register against release 1.2
// ============================================================================

module held_slice_input
  import snoop_pkg::*;
(
  input logic                clk,
  input logic                rst_n,
  input logic [LANE_CMD-1:0] own_command,
  input logic                own_valid,
  input logic [LANE_CMD-1:0] cmd_in_q,
  input logic                push,
  input logic                queued,
  input logic                issue
);

  logic [LANE_CMD-1:0] shadow_q;
  int unsigned         valid_passes;
  int unsigned         push_passes;
  int unsigned         bypass_passes;

  // Release 1.2 input register
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      shadow_q <= '0;
    end else begin
      shadow_q <= {own_command[LANE_CMD-1:1], own_valid};
    end
  end

  // A valid command is either written into the queue or, with the queue
  // empty, issued straight from this register (read item and way address)
  always @(posedge clk) begin
    slice_input_valid: assert (cmd_in_q[LC_VALID_BIT] === shadow_q[LC_VALID_BIT])
      valid_passes++;
    else
      $error("HELD FAIL slice_input_valid held %b shadow %b", cmd_in_q[LC_VALID_BIT], shadow_q[LC_VALID_BIT]);

    if (push) begin
      slice_input_push: assert (cmd_in_q[LANE_CMD-1:1] === shadow_q[LANE_CMD-1:1])
        push_passes++;
      else
        $error("HELD FAIL slice_input_push held %h shadow %h", cmd_in_q, shadow_q);
    end

    if (issue && !queued) begin
      slice_input_bypass: assert (cmd_in_q[LANE_CMD-1:1] === shadow_q[LANE_CMD-1:1])
        bypass_passes++;
      else
        $error("HELD FAIL slice_input_bypass held %h shadow %h", cmd_in_q, shadow_q);
    end
  end

  final begin
    $display("HELD COUNT slice_input_valid %0d %m", valid_passes);
    $display("HELD COUNT slice_input_push %0d %m", push_passes);
    $display("HELD COUNT slice_input_bypass %0d %m", bypass_passes);
  end

endmodule
