// ============================================================================
// held_response_station.sv : response station lanes against release 1.2
// ============================================================================

module held_response_station
  import snoop_pkg::*;
(
  input logic                           clk,
  input logic                           sweep_done,
  input logic [NUM_SLICES*LANE_RSP-1:0] slice_lanes,
  input logic [NUM_SLICES*LANE_RSP-1:0] station_lanes
);

  logic [NUM_SLICES*LANE_RSP-1:0] shadow_q;
  logic [LANE_RSP-1:0]            held;
  logic [LANE_RSP-1:0]            shadow;
  logic [LANE_RSP-1:0]            control_mask;
  int unsigned                    control_passes;
  int unsigned                    field_passes;
  int unsigned                    completion_passes;

  assign control_mask = (LANE_RSP'(1) << LR_VALID_BIT) | (LANE_RSP'(1) << LR_CREDIT_BIT);

  // Release 1.2 station
  always_ff @(posedge clk) begin
    shadow_q <= slice_lanes;
  end

  // The response register takes every field with valid, and the completion
  // array takes the probe result fields straight from the station
  always @(posedge clk) begin
    for (int lane = 0; lane < NUM_SLICES; lane++) begin
      held   = station_lanes[lane*LANE_RSP +: LANE_RSP];
      shadow = shadow_q[lane*LANE_RSP +: LANE_RSP];

      response_station_control: assert ((held & control_mask) === (shadow & control_mask))
        control_passes++;
      else
        $error("HELD FAIL response_station_control lane %0d held %h shadow %h", lane, held, shadow);

      if (held[LR_VALID_BIT]) begin
        response_station_fields: assert ((held & ~control_mask) === (shadow & ~control_mask))
          field_passes++;
        else
          $error("HELD FAIL response_station_fields lane %0d held %h shadow %h", lane, held, shadow);
      end

      if (sweep_done && held[LR_VALID_BIT] && !held[LR_KIND_BIT]) begin
        response_station_completion: assert (held[LR_UNCORR_BIT:LR_ROB_LSB] === shadow[LR_UNCORR_BIT:LR_ROB_LSB])
          completion_passes++;
        else
          $error("HELD FAIL response_station_completion lane %0d held %h shadow %h", lane, held, shadow);
      end
    end
  end

  final begin
    $display("HELD COUNT response_station_control %0d %m", control_passes);
    $display("HELD COUNT response_station_fields %0d %m", field_passes);
    $display("HELD COUNT response_station_completion %0d %m", completion_passes);
  end

endmodule
