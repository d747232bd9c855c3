// ============================================================================
// snoop_intake.sv : command buffer, decode and same-set hold
// ============================================================================

module snoop_intake
  import snoop_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  test_enable,

  // Command port
  input  logic                  cmd_valid,
  input  logic [CMD_WIDTH-1:0]  cmd_data,
  output logic                  cmd_ready_q,

  // Block state
  input  logic                  block_ready,
  input  logic [ROB_WIDTH-1:0]  rob_slot,
  input  logic                  rob_room,
  output logic                  accept,
  output logic                  bad_command,

  // Read stage
  input  logic                  read_valid,
  input  logic                  read_lookup,
  input  logic [XSET_WIDTH-1:0] read_xset,
  input  logic                  read_free,
  output logic                  issue,
  output command_t              head
);

  command_t   entry_q [2];
  logic [1:0] entry_valid_q;
  logic       write_pointer_q;
  logic       read_pointer_q;

  command_t   incoming;
  logic       opcode_known;
  logic       head_valid;
  logic       same_set;
  logic [1:0] entry_valid_next;

  // --------------------------------------------------------------------------
  // Decode
  // --------------------------------------------------------------------------

  assign opcode_known = cmd_data[3:0] == OP_TKILL || cmd_data[3:0] == OP_CPUSH;

  assign incoming.kill   = cmd_data[3:0] == OP_TKILL;
  assign incoming.reject = !opcode_known || cmd_data[CMD_WIDTH-1:CMD_RESERVED_LSB] != '0;
  assign incoming.tag    = cmd_data[CMD_CONTEXT_LSB-1:CMD_TAG_LSB];
  assign incoming.ctx    = cmd_data[CMD_EA_LSB-1:CMD_CONTEXT_LSB];
  assign incoming.ea     = cmd_data[CMD_RESERVED_LSB-1:CMD_EA_LSB];
  assign incoming.rob    = rob_slot;

  assign accept      = cmd_valid && cmd_ready_q;
  assign bad_command = accept && incoming.reject;

  // --------------------------------------------------------------------------
  // Issue to the read stage
  // --------------------------------------------------------------------------

  assign head       = entry_q[read_pointer_q];
  assign head_valid = entry_valid_q[read_pointer_q];

  // A lookup in the set of the command in the read stage waits until that
  // command has left, so its write-back reaches this one through the
  // previous-write register rather than a same-edge macro read.
  assign same_set = read_valid && read_lookup && !head.reject && head.ea[21:16] == read_xset;

  assign issue = head_valid && !same_set && read_free;

  // --------------------------------------------------------------------------
  // Buffer
  // --------------------------------------------------------------------------

  always_comb begin
    entry_valid_next = entry_valid_q;
    if (issue) begin
      entry_valid_next[read_pointer_q] = 1'b0;
    end
    if (accept) begin
      entry_valid_next[write_pointer_q] = 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      entry_valid_q   <= 2'b00;
      write_pointer_q <= 1'b0;
      read_pointer_q  <= 1'b0;
      cmd_ready_q     <= 1'b0;
    end else begin
      entry_valid_q   <= entry_valid_next;
      write_pointer_q <= write_pointer_q ^ accept;
      read_pointer_q  <= read_pointer_q ^ issue;
      cmd_ready_q     <= block_ready && rob_room && !(&entry_valid_next);
    end
  end

  // Each entry is clocked only when a command is accepted into it. An entry
  // is a register of its own, because one array written on two gated clocks
  // reads as a memory in the sign-off's RTL model.
  for (genvar i = 0; i < 2; i++) begin : g_entry
    logic     entry_clk;
    command_t entry_data_q;

    snoop_clock_gate u_gate (
      .clk         (clk),
      .enable      (accept && write_pointer_q == 1'(i)),
      .test_enable (test_enable),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      entry_data_q <= incoming;
    end

    assign entry_q[i] = entry_data_q;
  end

endmodule
