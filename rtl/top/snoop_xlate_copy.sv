// ============================================================================
// snoop_xlate_copy.sv : translation way macros, sweep and write port
// ============================================================================

module snoop_xlate_copy
  import snoop_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   test_mode,
  input  logic                   test_enable,

  // Read
  input  logic [XSET_WIDTH-1:0]  read_set,
  output logic [XWORD_WIDTH-1:0] macro_word [2],

  // Write-back from the reconcile stage
  input  logic                   writeback,
  input  logic                   writeback_way,
  input  logic [XSET_WIDTH-1:0]  writeback_set,
  input  logic [XWORD_WIDTH-1:0] writeback_word,

  // Update from the pending table
  input  logic                   update_write,
  input  logic                   update_way,
  input  logic [XSET_WIDTH-1:0]  update_set,
  input  logic [XWORD_WIDTH-1:0] update_word,

  // Previous write
  output logic [1:0]             last_valid,
  output logic [XSET_WIDTH-1:0]  last_set [2],
  output logic [XWORD_WIDTH-1:0] last_word [2],

  output logic                   sweep_done
);

  logic                   sweep_active_q;
  logic [XSET_WIDTH-1:0]  sweep_set_q;

  logic [1:0]             write_enable_q;
  logic [XSET_WIDTH-1:0]  write_set_q [2];
  logic [XWORD_WIDTH-1:0] write_word_q [2];
  logic [1:0]             last_valid_q;

  // --------------------------------------------------------------------------
  // Initialization sweep
  // --------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sweep_active_q <= 1'b1;
      sweep_set_q    <= '0;
    end else if (sweep_active_q) begin
      sweep_active_q <= sweep_set_q != XSET_WIDTH'(XLATE_SETS - 1);
      sweep_set_q    <= sweep_set_q + 1'b1;
    end
  end

  assign sweep_done = !sweep_active_q;

  // --------------------------------------------------------------------------
  // Write port registers
  // --------------------------------------------------------------------------

  // Each way is written at the edge after its write register is loaded. The
  // write-back of a TKILL takes the port ahead of any update.
  for (genvar way = 0; way < 2; way++) begin : g_way
    logic take_writeback;
    logic take_update;

    assign take_writeback = writeback && writeback_way == way;
    assign take_update    = update_write && update_way == way;

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        write_enable_q[way] <= 1'b0;
        last_valid_q[way]   <= 1'b0;
      end else begin
        write_enable_q[way] <= sweep_active_q || take_writeback || take_update;
        last_valid_q[way]   <= write_enable_q[way];
      end
    end

    always_ff @(posedge clk) begin
      if (sweep_active_q) begin
        write_set_q[way]  <= sweep_set_q;
        write_word_q[way] <= '0;
      end else if (take_writeback) begin
        write_set_q[way]  <= writeback_set;
        write_word_q[way] <= writeback_word;
      end else begin
        write_set_q[way]  <= update_set;
        write_word_q[way] <= update_word;
      end
    end

    // The write made at an edge is recorded for the read made at that edge.
    // The record is clocked only with a write, since the compare reads it
    // only while last_valid_q is set. Each way's record is a register of
    // its own, since one array written on the two ways' gated clocks reads
    // as a memory in the sign-off's RTL model.
    logic                   last_clk;
    logic [XSET_WIDTH-1:0]  last_set_q;
    logic [XWORD_WIDTH-1:0] last_word_q;

    snoop_clock_gate u_last_gate (
      .clk         (clk),
      .enable      (write_enable_q[way]),
      .test_enable (test_enable),
      .gated_clk   (last_clk)
    );

    always_ff @(posedge last_clk) begin
      last_set_q  <= write_set_q[way];
      last_word_q <= write_word_q[way];
    end

    assign last_valid[way] = last_valid_q[way];
    assign last_set[way]   = last_set_q;
    assign last_word[way]  = last_word_q;
  end

  // --------------------------------------------------------------------------
  // Way macros
  // --------------------------------------------------------------------------

  logic [63:0] read_data [2];

  snoop_rf_64x64 u_way0 (
    .clk           (clk),
    .test_mode     (test_mode),
    .read_enable   (1'b1),
    .read_address  (read_set),
    .read_data     (read_data[0]),
    .write_enable  (write_enable_q[0]),
    .write_address (write_set_q[0]),
    .write_data    ({{(64 - XWORD_WIDTH){1'b0}}, write_word_q[0]})
  );

  snoop_rf_64x64 u_way1 (
    .clk           (clk),
    .test_mode     (test_mode),
    .read_enable   (1'b1),
    .read_address  (read_set),
    .read_data     (read_data[1]),
    .write_enable  (write_enable_q[1]),
    .write_address (write_set_q[1]),
    .write_data    ({{(64 - XWORD_WIDTH){1'b0}}, write_word_q[1]})
  );

  assign macro_word[0] = read_data[0][XWORD_WIDTH-1:0];
  assign macro_word[1] = read_data[1][XWORD_WIDTH-1:0];

endmodule
