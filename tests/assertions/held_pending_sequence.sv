// ============================================================================
// held_pending_sequence.sv : pending table sequence numbers against release 1.2
// ============================================================================

module held_pending_sequence
  import snoop_pkg::*;
(
  input logic                      clk,
  input logic [PENDING_SIZE-1:0]   allocate,
  input logic [69:0]               upd_data,
  input logic [LINE_SEQ_WIDTH-1:0] line_arrival_count [NUM_SLICES],
  input logic [LINE_SEQ_WIDTH-1:0] sequence_q [PENDING_SIZE],
  input logic [PENDING_SIZE-1:0]   valid_q,
  input logic [PENDING_SIZE-1:0]   is_line
);

  logic [LINE_SEQ_WIDTH-1:0] shadow_q [PENDING_SIZE];
  int unsigned               sequence_passes;

  // Release 1.2 sequence numbers, loaded on allocation without a gate
  always_ff @(posedge clk) begin
    for (int entry = 0; entry < PENDING_SIZE; entry++) begin
      if (allocate[entry]) begin
        shadow_q[entry] <= line_arrival_count[upd_data[UPDL_SET_LSB-1:UPDL_SLICE_LSB]];
      end
    end
  end

  // The line head and finish compares read a valid line entry's number
  always @(posedge clk) begin
    for (int entry = 0; entry < PENDING_SIZE; entry++) begin
      if (valid_q[entry] && is_line[entry]) begin
        pending_sequence: assert (sequence_q[entry] === shadow_q[entry])
          sequence_passes++;
        else
          $error("HELD FAIL pending_sequence entry %0d held %0d shadow %0d", entry, sequence_q[entry],
                 shadow_q[entry]);
      end
    end
  end

  final begin
    $display("HELD COUNT pending_sequence %0d %m", sequence_passes);
  end

endmodule
