// ============================================================================
// snoop_probe_queue.sv : probe and line-write queue with bypass
// ============================================================================

module snoop_probe_queue
  import snoop_pkg::*;
(
  input  logic                clk,
  input  logic                rst_n,
  input  logic                scan_en,
  input  logic                swept,
  input  logic [LANE_CMD-1:0] in_command,
  input  logic                issue,
  output logic [LANE_CMD-1:0] head_command,
  output logic                credit
);

  // Five bits cover every accepted PROBE_DEPTH (8 to 24).
  localparam int CREDIT_WIDTH = 5;

  logic [PROBE_DEPTH-1:0]  occupied_q;
  logic [PROBE_DEPTH-1:0]  write_pointer_q;
  logic [PROBE_DEPTH-1:0]  read_pointer_q;
  logic [LANE_CMD-1:1]     entry_read [PROBE_DEPTH];
  logic [LANE_CMD-1:1]     entry_head;
  logic [CREDIT_WIDTH-1:0] initial_credits_q;
  logic                    queued;
  logic                    push;
  logic                    pop;
  logic                    pointer_clk;
  logic                    initial_credit;

  // Head entry
  always_comb begin
    entry_head = '0;
    for (int i = 0; i < PROBE_DEPTH; i++) begin
      entry_head |= entry_read[i];
    end
  end

  assign queued = |(occupied_q & read_pointer_q);

  // Bypass when empty
  assign head_command = queued ? {entry_head, 1'b1} : in_command;

  assign pop = issue && queued;
  assign push = in_command[LC_VALID_BIT] && !(issue && !queued);

  // Pointers and occupancy
  // The gate opens on a valid input or any occupied entry, both straight
  // from registers, because push and pop lie on the slice's longest path.
  // Neither can be true while both are low.
  snoop_clock_gate u_pointer_gate (
    .clk        (clk),
    .enable     (in_command[LC_VALID_BIT] || (|occupied_q) || !rst_n),
    .test_enable(scan_en),
    .gated_clk  (pointer_clk)
  );

  always_ff @(posedge pointer_clk) begin
    if (!rst_n) begin
      occupied_q <= '0;
      write_pointer_q <= PROBE_DEPTH'(1);
      read_pointer_q <= PROBE_DEPTH'(1);
    end else begin
      occupied_q <= (occupied_q & ~({PROBE_DEPTH{pop}} & read_pointer_q)) | ({PROBE_DEPTH{push}} & write_pointer_q);
      if (push) begin
        write_pointer_q <= {write_pointer_q[PROBE_DEPTH-2:0], write_pointer_q[PROBE_DEPTH-1]};
      end
      if (pop) begin
        read_pointer_q <= {read_pointer_q[PROBE_DEPTH-2:0], read_pointer_q[PROBE_DEPTH-1]};
      end
    end
  end

  // Entry storage
  for (genvar i = 0; i < PROBE_DEPTH; i++) begin : g_entry
    logic [LANE_CMD-1:1] entry_q;
    logic                entry_clk;

    snoop_clock_gate u_gate (
      .clk        (clk),
      .enable     (push && write_pointer_q[i]),
      .test_enable(scan_en),
      .gated_clk  (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      entry_q <= in_command[LANE_CMD-1:1];
    end

    assign entry_read[i] = entry_q & {(LANE_CMD-1){read_pointer_q[i]}};
  end

  // Credits after the sweep
  assign initial_credit = swept && (initial_credits_q != CREDIT_WIDTH'(PROBE_DEPTH));

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      initial_credits_q <= '0;
    end else if (initial_credit) begin
      initial_credits_q <= initial_credits_q + 1'b1;
    end
  end

  assign credit = issue || initial_credit;

endmodule
