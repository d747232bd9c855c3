// ============================================================================
// held_command_station.sv : command station lanes against release 1.2
// ============================================================================

module held_command_station
  import snoop_pkg::*;
(
  input logic                           clk,
  input logic [NUM_SLICES*LANE_CMD-1:0] launch_lanes,
  input logic [NUM_SLICES*LANE_CMD-1:0] station_lanes
);

  logic [NUM_SLICES*LANE_CMD-1:0] shadow_q;
  int unsigned                    valid_passes;
  int unsigned                    field_passes;

  // Release 1.2 station
  always_ff @(posedge clk) begin
    shadow_q <= launch_lanes;
  end

  // Slice input register takes the fields with the lane's valid bit
  always @(posedge clk) begin
    for (int lane = 0; lane < NUM_SLICES; lane++) begin
      command_station_valid: assert (station_lanes[lane*LANE_CMD] === shadow_q[lane*LANE_CMD])
        valid_passes++;
      else
        $error("HELD FAIL command_station_valid lane %0d", lane);

      if (station_lanes[lane*LANE_CMD + LC_VALID_BIT]) begin
        command_station_fields: assert (station_lanes[lane*LANE_CMD + 1 +: LANE_CMD - 1] ===
                                        shadow_q[lane*LANE_CMD + 1 +: LANE_CMD - 1])
          field_passes++;
        else
          $error("HELD FAIL command_station_fields lane %0d held %h shadow %h", lane,
                 station_lanes[lane*LANE_CMD + 1 +: LANE_CMD - 1], shadow_q[lane*LANE_CMD + 1 +: LANE_CMD - 1]);
      end
    end
  end

  final begin
    $display("HELD COUNT command_station_valid %0d %m", valid_passes);
    $display("HELD COUNT command_station_fields %0d %m", field_passes);
  end

endmodule
