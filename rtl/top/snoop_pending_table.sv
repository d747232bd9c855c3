// ============================================================================
// snoop_pending_table.sv : pending update CAM, age order and credits
// ============================================================================

module snoop_pending_table
  import snoop_pkg::*;
(
  input  logic                      clk,
  input  logic                      rst_n,
  input  logic                      test_enable,
  input  logic                      block_ready,

  // Update port
  input  logic                      upd_valid,
  input  logic [69:0]               upd_data,
  output logic                      credit_q,
  output logic                      update_dropped,

  // Reconcile
  input  logic [XSET_WIDTH-1:0]     read_xset,
  input  logic [XTAG_WIDTH-1:0]     read_xtag,
  input  logic [6:0]                read_ctx,
  output logic [1:0]                pending_present,
  output logic [1:0]                pending_hit,
  input  logic                      writeback,
  input  logic                      writeback_way,

  // Translation write
  output logic                      update_write,
  output logic                      update_way,
  output logic [XSET_WIDTH-1:0]     update_set,
  output logic [XWORD_WIDTH-1:0]    update_word,

  // Line updates
  output logic [LINE_SEQ_WIDTH-1:0] line_arrival_count [NUM_SLICES],
  output logic [LINE_SEQ_WIDTH-1:0] line_send_count [NUM_SLICES],
  input  logic                      line_request,
  input  logic [1:0]                line_request_slice,
  output logic                      line_send,
  output logic [6:0]                line_set,
  output logic [2:0]                line_way,
  output logic [1:0]                line_state,
  output logic [6:0]                line_ctx,
  output logic [47:0]               line_tag,
  input  logic [NUM_SLICES-1:0]     line_done
);

  localparam int N = PENDING_SIZE;

  // Entry state
  logic [69:0]               entry_q [N];
  logic [N-1:0]              valid_q;
  logic [N-1:0]              due_q;
  logic [N-1:0]              superseded_q;
  logic [N-1:0]              issued_q;
  logic [N-1:0]              dead_q;
  logic [N-1:0]              sent_q;
  logic [LINE_SEQ_WIDTH-1:0] sequence_q [N];

  // Arrival order of translation updates
  localparam int INDEX_WIDTH = $clog2(N);

  logic [INDEX_WIDTH-1:0]    order_q [N];
  logic [INDEX_WIDTH:0]      order_head_q;
  logic [INDEX_WIDTH:0]      order_tail_q;
  logic                      order_clk;

  // Last arrival
  logic [N-1:0]              arrived_q;
  logic                      arrived_xlate_q;
  logic [UPDX_WAY_BIT:UPDX_SET_LSB] arrived_key_q;

  // Per-slice line counts
  logic [LINE_SEQ_WIDTH-1:0] arrival_count_q [NUM_SLICES];
  logic [LINE_SEQ_WIDTH-1:0] send_count_q [NUM_SLICES];
  logic [LINE_SEQ_WIDTH-1:0] done_count_q [NUM_SLICES];
  logic                      line_turn_q;
  logic [N-1:0]              line_select_q;

  // Entry decode
  logic [N-1:0] is_line;
  logic [N-1:0] entry_way;
  logic [N-1:0] set_match;
  logic [N-1:0] entry_hit;
  logic [N-1:0] supersede;
  logic [N-1:0] retire;
  logic [N-1:0] line_head;
  logic [N-1:0] line_finished;
  logic [N-1:0] youngest [2];

  // Selection
  logic [N-1:0] free_clean;
  logic [N-1:0] allocate;
  logic [N-1:0] credit_pick;
  logic [N-1:0] update_select;
  logic [INDEX_WIDTH-1:0] allocate_index;
  logic [INDEX_WIDTH-1:0] head_index;
  logic [1:0]   arrived_match;
  logic [N-1:0] line_select;
  logic [N-1:0] out_select;
  logic [N-1:0] freed;
  logic [69:0]  out_data;

  logic accept;
  logic has_credit;
  logic credit_issue;
  logic update_candidate;
  logic head_present;
  logic head_dead;
  logic dead_pop;
  logic update_conflict;
  logic line_launch;
  logic [N-1:0] lowest_free;

  // --------------------------------------------------------------------------
  // Arrival and credits
  // --------------------------------------------------------------------------

  // Each clean free entry stands for one credit that the controller holds
  assign free_clean = ~valid_q & ~due_q;
  assign has_credit = |free_clean;

  assign accept         = upd_valid && block_ready && has_credit;
  assign update_dropped = upd_valid && block_ready && !has_credit;

  assign lowest_free = free_clean & (~free_clean + 1'b1);
  assign allocate    = accept ? lowest_free : '0;

  assign credit_issue = block_ready && (|due_q);
  assign credit_pick  = credit_issue ? (due_q & (~due_q + 1'b1)) : '0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      credit_q <= 1'b0;
    end else begin
      credit_q <= credit_issue;
    end
  end

  // --------------------------------------------------------------------------
  // Entries
  // --------------------------------------------------------------------------

  for (genvar i = 0; i < N; i++) begin : g_entry
    logic                      gated_clk;
    logic [69:0]               data_q;
    logic [LINE_SEQ_WIDTH-1:0] entry_sequence_q;
    logic [1:0]                slice;

    snoop_clock_gate u_gate (
      .clk         (clk),
      .enable      (allocate[i]),
      .test_enable (test_enable),
      .gated_clk   (gated_clk)
    );

    always_ff @(posedge gated_clk) begin
      data_q           <= upd_data;
      entry_sequence_q <= arrival_count_q[upd_data[UPDL_SET_LSB-1:UPDL_SLICE_LSB]];
    end

    // Each entry keeps its sequence number beside its data, because one
    // array written on 32 gated clocks reads as a memory in the sign-off's
    // RTL model, which cannot map it
    assign entry_q[i]    = data_q;
    assign sequence_q[i] = entry_sequence_q;

    // Translation fields
    assign is_line[i]   = entry_q[i][0];
    assign entry_way[i] = entry_q[i][UPDX_WAY_BIT];
    assign set_match[i] = valid_q[i] && !is_line[i] && !dead_q[i] && entry_q[i][UPDX_WAY_BIT-1:UPDX_SET_LSB] == read_xset;
    assign entry_hit[i] = entry_q[i][UPDX_VALID_BIT] && entry_q[i][UPDX_TAG_LSB-1:UPDX_CONTEXT_LSB] == read_ctx && entry_q[i][57:UPDX_TAG_LSB] == read_xtag;
    assign supersede[i] = arrived_xlate_q && valid_q[i] && !is_line[i] && !arrived_q[i] && entry_q[i][UPDX_WAY_BIT:UPDX_SET_LSB] == arrived_key_q;
    assign retire[i]    = writeback && set_match[i] && entry_way[i] == writeback_way;

    // Line fields
    assign slice            = entry_q[i][UPDL_SET_LSB-1:UPDL_SLICE_LSB];
    assign line_head[i]     = valid_q[i] && is_line[i] && !sent_q[i] && sequence_q[i] == send_count_q[slice];
    assign line_finished[i] = valid_q[i] && is_line[i] && sent_q[i] && sequence_q[i] == done_count_q[slice] && line_done[slice];
    assign line_select[i]   = line_head[i] && slice == line_request_slice;

    // State
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        valid_q[i] <= 1'b0;
        due_q[i]   <= 1'b1;
      end else begin
        valid_q[i] <= allocate[i] || (valid_q[i] && !freed[i]);
        due_q[i]   <= freed[i] || (due_q[i] && !credit_pick[i]);
      end
    end

    // A retired entry stays, marked dead, until it reaches the head of the
    // arrival order, so the order never holds a reused index
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        issued_q[i] <= 1'b0;
        dead_q[i]   <= 1'b0;
      end else begin
        issued_q[i] <= update_write && update_select[i];
        dead_q[i]   <= !allocate[i] && (dead_q[i] || retire[i]);
      end
    end

    always_ff @(posedge clk) begin
      if (allocate[i]) begin
        superseded_q[i] <= 1'b0;
        sent_q[i]       <= 1'b0;
      end else begin
        superseded_q[i] <= superseded_q[i] || supersede[i];
        sent_q[i]       <= sent_q[i] || (line_send && line_select[i]);
      end
    end
  end

  // An issued update is written at the next edge and leaves then
  assign freed = valid_q & (issued_q | (dead_pop ? update_select : '0) | line_finished);

  // --------------------------------------------------------------------------
  // Arrival order
  // --------------------------------------------------------------------------

  always_comb begin
    allocate_index = '0;
    for (int i = 0; i < N; i++) begin
      if (lowest_free[i]) begin
        allocate_index = INDEX_WIDTH'(i);
      end
    end
  end

  assign head_index   = order_q[order_head_q[INDEX_WIDTH-1:0]];
  assign head_present = order_head_q != order_tail_q;
  assign head_dead    = |(update_select & dead_q);
  assign dead_pop     = head_present && head_dead;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      order_head_q <= '0;
      order_tail_q <= '0;
    end else begin
      order_head_q <= order_head_q + (INDEX_WIDTH + 1)'(dead_pop || update_write);
      order_tail_q <= order_tail_q + (INDEX_WIDTH + 1)'(accept && !upd_data[0]);
    end
  end

  // The order is clocked only when a translation arrives
  snoop_clock_gate u_order_gate (
    .clk         (clk),
    .enable      (accept && !upd_data[0]),
    .test_enable (test_enable),
    .gated_clk   (order_clk)
  );

  always_ff @(posedge order_clk) begin
    order_q[order_tail_q[INDEX_WIDTH-1:0]] <= allocate_index;
  end

  // --------------------------------------------------------------------------
  // Last arrival
  // --------------------------------------------------------------------------

  // Older updates to the set and way of a new translation update are marked
  // superseded one edge after it arrives, which keeps the update port off
  // the compare. Until then the new entry is chosen directly.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      arrived_xlate_q <= 1'b0;
    end else begin
      arrived_xlate_q <= accept && !upd_data[0];
    end
  end

  always_ff @(posedge clk) begin
    arrived_q     <= allocate;
    arrived_key_q <= upd_data[UPDX_WAY_BIT:UPDX_SET_LSB];
  end

  // --------------------------------------------------------------------------
  // Merge lookup
  // --------------------------------------------------------------------------

  // A newer update to the same set and way marks the older ones superseded,
  // so at most one entry per way matches here
  for (genvar way = 0; way < 2; way++) begin : g_way
    logic [N-1:0] way_match;
    logic [N-1:0] current;

    assign way_match          = set_match & (way == 0 ? ~entry_way : entry_way);
    assign current            = way_match & ~superseded_q;
    assign arrived_match[way] = |(way_match & arrived_q);
    assign youngest[way]      = arrived_match[way] ? (way_match & arrived_q) : current;
  end

  assign pending_present[0] = |youngest[0];
  assign pending_present[1] = |youngest[1];
  assign pending_hit[0]     = |(youngest[0] & entry_hit);
  assign pending_hit[1]     = |(youngest[1] & entry_hit);

  // --------------------------------------------------------------------------
  // Write-out
  // --------------------------------------------------------------------------

  // Oldest translation update, at the head of the arrival order
  assign update_select    = head_present ? (N'(1) << head_index) : '0;
  assign update_candidate = head_present && !head_dead;
  assign update_way       = |(update_select & entry_way);

  // Translation updates and line updates share one read-out of the table
  // and take turns when both wait. A line update is granted one edge before
  // it is read out and launched.
  assign line_send       = line_request && (!update_candidate || line_turn_q);
  assign line_launch     = |line_select_q;
  assign update_conflict = writeback && writeback_way == update_way;
  assign update_write    = update_candidate && !line_launch && !update_conflict;

  assign out_select = line_launch ? line_select_q : update_select;

  always_comb begin
    out_data = '0;
    for (int i = 0; i < N; i++) begin
      out_data = out_data | (entry_q[i] & {70{out_select[i]}});
    end
  end

  assign update_set  = out_data[UPDX_WAY_BIT-1:UPDX_SET_LSB];
  assign update_word = out_data[57:UPDX_VALID_BIT];
  assign line_set    = out_data[UPDL_WAY_LSB-1:UPDL_SET_LSB];
  assign line_way    = out_data[UPDL_STATE_LSB-1:UPDL_WAY_LSB];
  assign line_state  = out_data[UPDL_CONTEXT_LSB-1:UPDL_STATE_LSB];
  assign line_ctx    = out_data[UPDL_TAG_LSB-1:UPDL_CONTEXT_LSB];
  assign line_tag    = out_data[69:UPDL_TAG_LSB];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      line_turn_q   <= 1'b0;
      line_select_q <= '0;
    end else begin
      line_select_q <= line_send ? line_select : '0;
      if (line_request && update_candidate) begin
        line_turn_q <= !line_send;
      end
    end
  end

  // --------------------------------------------------------------------------
  // Line counts
  // --------------------------------------------------------------------------

  for (genvar n = 0; n < NUM_SLICES; n++) begin : g_slice
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        arrival_count_q[n] <= '0;
        send_count_q[n]    <= '0;
        done_count_q[n]    <= '0;
      end else begin
        arrival_count_q[n] <= arrival_count_q[n] + LINE_SEQ_WIDTH'(accept && upd_data[0] && upd_data[UPDL_SET_LSB-1:UPDL_SLICE_LSB] == n);
        send_count_q[n]    <= send_count_q[n] + LINE_SEQ_WIDTH'(line_send && line_request_slice == n);
        done_count_q[n]    <= done_count_q[n] + LINE_SEQ_WIDTH'(line_done[n]);
      end
    end

    assign line_arrival_count[n] = arrival_count_q[n];
    assign line_send_count[n]    = send_count_q[n];
  end

endmodule
