// ============================================================================
// snoop_tag_pipe.sv : way macros, correction, compare and write-back
// ============================================================================

module snoop_tag_pipe
  import snoop_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   test_mode,
  input  logic                   scan_en,
  input  logic [LANE_CMD-1:0]    head_command,
  output logic                   issue,
  output logic                   swept,
  output logic [LR_ZERO_LSB-1:0] response
);

  localparam int WAY_WIDTH  = 3;
  localparam int DATA_WIDTH = ENTRY_DATA_WIDTH;

  // ==========================================================================
  // Slots and initialization sweep
  // ==========================================================================

  logic                 write_slot_q;
  logic                 sweeping_q;
  logic [SET_WIDTH-1:0] sweep_set_q;
  logic                 sweep_clk;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_slot_q <= 1'b0;
    end else begin
      write_slot_q <= !write_slot_q;
    end
  end

  // Every way is written at every edge of the sweep, 128 cycles in all.
  // The counter is clocked only in reset and while the sweep runs.
  snoop_clock_gate u_sweep_gate (
    .clk        (clk),
    .enable     (sweeping_q || !rst_n),
    .test_enable(scan_en),
    .gated_clk  (sweep_clk)
  );

  always_ff @(posedge sweep_clk) begin
    if (!rst_n) begin
      sweeping_q <= 1'b1;
      sweep_set_q <= '0;
    end else begin
      sweep_set_q <= sweep_set_q + 1'b1;
      if (sweep_set_q == SET_WIDTH'(LINE_SETS - 1)) begin
        sweeping_q <= 1'b0;
      end
    end
  end

  assign swept = !sweeping_q;

  // ==========================================================================
  // Issue (edge 6)
  // ==========================================================================

  logic [11:6]          stage_valid_q;
  logic [LANE_CMD-1:1]  read_item_q;
  logic [LANE_CMD-1:1]  compare_item_q;
  logic                 read_item_clk;
  logic                 compare_item_clk;

  logic                 head_valid;
  logic                 head_line_write;
  logic [SET_WIDTH-1:0] head_set;
  logic                 read_line_write;
  logic [SET_WIDTH-1:0] read_set;
  logic                 compare_line_write;
  logic [SET_WIDTH-1:0] compare_set;
  logic                 line_write_hazard;
  logic                 read_ways;

  assign head_valid = head_command[LC_VALID_BIT];
  assign head_line_write = head_command[LC_KIND_LSB +: 2] == KIND_LINE_WRITE;
  assign head_set = head_command[LC_SET_LSB +: SET_WIDTH];

  assign read_line_write = read_item_q[LC_KIND_LSB +: 2] == KIND_LINE_WRITE;
  assign read_set = read_item_q[LC_SET_LSB +: SET_WIDTH];
  assign compare_line_write = compare_item_q[LC_KIND_LSB +: 2] == KIND_LINE_WRITE;
  assign compare_set = compare_item_q[LC_SET_LSB +: SET_WIDTH];

  // A probe is held while a line write to its set, issued one or two read
  // slots earlier, has not been written, so it reads the written entry.
  assign line_write_hazard = !head_line_write && (
                               (stage_valid_q[7] && read_line_write && (read_set == head_set)) ||
                               (stage_valid_q[9] && compare_line_write && (compare_set == head_set)));

  assign issue = head_valid && swept && !write_slot_q && !line_write_hazard;
  assign read_ways = issue && !head_line_write;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stage_valid_q <= '0;
    end else begin
      stage_valid_q <= {stage_valid_q[10:6], issue};
    end
  end

  snoop_clock_gate u_read_item_gate (
    .clk        (clk),
    .enable     (issue),
    .test_enable(scan_en),
    .gated_clk  (read_item_clk)
  );

  always_ff @(posedge read_item_clk) begin
    read_item_q <= head_command[LANE_CMD-1:1];
  end

  snoop_clock_gate u_compare_item_gate (
    .clk        (clk),
    .enable     (stage_valid_q[7]),
    .test_enable(scan_en),
    .gated_clk  (compare_item_clk)
  );

  always_ff @(posedge compare_item_clk) begin
    compare_item_q <= read_item_q;
  end

  // ==========================================================================
  // Way macros
  // ==========================================================================

  logic                   writeback_write_q;
  logic                   writeback_probe_q;
  logic [WAY_WIDTH-1:0]   writeback_way_q;
  logic [SET_WIDTH-1:0]   writeback_set_q;
  logic [ENTRY_WIDTH-1:0] writeback_word_q;
  logic                   writeback_strobe;
  logic [SET_WIDTH-1:0]   macro_address;
  logic [ENTRY_WIDTH-1:0] read_data [NUM_WAYS];

  // Reads fall on read slots and write-backs on write slots
  assign writeback_strobe = stage_valid_q[10] && writeback_write_q;
  assign macro_address = sweeping_q   ? sweep_set_q :
                         write_slot_q ? writeback_set_q :
                                        head_set;

  // The sweep writes writeback_word_q, which reset clears and nothing loads
  // before the sweep ends.
  for (genvar way = 0; way < NUM_WAYS; way++) begin : g_way
    logic way_write;

    assign way_write = sweeping_q || (writeback_strobe && (writeback_way_q == WAY_WIDTH'(way)));

    snoop_sram_1p_128x64 u_sram (
      .clk       (clk),
      .test_mode (test_mode),
      .enable    (read_ways || way_write),
      .write     (way_write),
      .address   (macro_address),
      .write_data(writeback_word_q),
      .read_data (read_data[way])
    );
  end

  // ==========================================================================
  // Raw words (edge 7)
  // ==========================================================================

  logic [ENTRY_WIDTH-1:0] raw_word [NUM_WAYS];
  logic                   raw_load;
  logic                   compare_set_match_q;
  logic                   writeback_set_match_q;

  assign raw_load = stage_valid_q[6] && !read_line_write;

  // Set matches for forwarding, taken one cycle ahead of the correction
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      compare_set_match_q <= 1'b0;
      writeback_set_match_q <= 1'b0;
    end else begin
      compare_set_match_q <= read_set == compare_set;
      writeback_set_match_q <= read_set == writeback_set_q;
    end
  end

  for (genvar way = 0; way < NUM_WAYS; way++) begin : g_raw
    logic [ENTRY_WIDTH-1:0] raw_word_q;
    logic                   raw_clk;

    snoop_clock_gate u_gate (
      .clk        (clk),
      .enable     (raw_load),
      .test_enable(scan_en),
      .gated_clk  (raw_clk)
    );

    always_ff @(posedge raw_clk) begin
      raw_word_q <= read_data[way];
    end

    assign raw_word[way] = raw_word_q;
  end

  // ==========================================================================
  // Correction and forwarding (edge 8)
  // ==========================================================================

  logic [DATA_WIDTH-1:0]        line_data_q [NUM_WAYS];
  logic [NUM_WAYS-1:0]          uncorrectable_q;
  logic                         error_corrected_q;
  logic                         error_uncorrectable_q;
  logic [WAY_WIDTH-1:0]         error_way_q;
  logic [ENTRY_CHECK_WIDTH-1:0] error_syndrome_q;
  logic                         correct_clk;
  logic                         correct_load;

  logic [DATA_WIDTH-1:0]        decoded_data [NUM_WAYS];
  logic [ENTRY_CHECK_WIDTH-1:0] decoded_syndrome [NUM_WAYS];
  logic [NUM_WAYS-1:0]          decoded_corrected;
  logic [NUM_WAYS-1:0]          decoded_uncorrectable;
  logic [DATA_WIDTH-1:0]        merged_data [NUM_WAYS];
  logic [NUM_WAYS-1:0]          merged_corrected;
  logic [NUM_WAYS-1:0]          merged_uncorrectable;
  logic [NUM_WAYS-1:0]          forward_compare;
  logic [NUM_WAYS-1:0]          forward_writeback;
  logic                         compare_match;
  logic                         writeback_match;
  logic [NUM_WAYS-1:0]          hit_select_q;
  logic [1:0]                   new_state_q;
  logic                         change_q;
  logic [WAY_WIDTH-1:0]         error_way;
  logic [ENTRY_CHECK_WIDTH-1:0] error_syndrome;
  logic                         scrub;
  logic                         write_back;

  for (genvar way = 0; way < NUM_WAYS; way++) begin : g_decode
    snoop_secded_decode u_decode (
      .word         (raw_word[way]),
      .data         (decoded_data[way]),
      .syndrome     (decoded_syndrome[way]),
      .corrected    (decoded_corrected[way]),
      .uncorrectable(decoded_uncorrectable[way])
    );
  end

  // The probe in the compare stage was read one slot earlier and the one in
  // the write-back stage two slots earlier. Their written words replace the
  // words read for the ways they write, and the younger one wins. A
  // replaced way reports no error, since its stored word is overwritten.
  assign compare_match = stage_valid_q[9] && write_back && !compare_line_write && compare_set_match_q;
  assign writeback_match = stage_valid_q[11] && writeback_write_q && writeback_probe_q && writeback_set_match_q;

  always_comb begin
    for (int way = 0; way < NUM_WAYS; way++) begin
      forward_compare[way] = compare_match && hit_select_q[way];
      forward_writeback[way] = writeback_match && (writeback_way_q == WAY_WIDTH'(way));
      if (forward_compare[way]) begin
        merged_data[way] = line_data_q[way];
        merged_data[way][ENTRY_STATE_LSB +: 2] = new_state_q;
      end else if (forward_writeback[way]) begin
        merged_data[way] = writeback_word_q[DATA_WIDTH-1:0];
      end else begin
        merged_data[way] = decoded_data[way];
      end
      merged_corrected[way] = decoded_corrected[way] && !forward_compare[way] && !forward_writeback[way];
      merged_uncorrectable[way] = decoded_uncorrectable[way] && !forward_compare[way] && !forward_writeback[way];
    end
  end

  // Lowest way with an error
  always_comb begin
    error_way = '0;
    error_syndrome = '0;
    for (int way = NUM_WAYS - 1; way >= 0; way--) begin
      if (merged_corrected[way] || merged_uncorrectable[way]) begin
        error_way = WAY_WIDTH'(way);
        error_syndrome = decoded_syndrome[way];
      end
    end
  end

  assign correct_load = stage_valid_q[7] && !read_line_write;

  snoop_clock_gate u_correct_gate (
    .clk        (clk),
    .enable     (correct_load),
    .test_enable(scan_en),
    .gated_clk  (correct_clk)
  );

  always_ff @(posedge correct_clk) begin
    line_data_q <= merged_data;
    uncorrectable_q <= merged_uncorrectable;
    error_corrected_q <= |merged_corrected;
    error_uncorrectable_q <= |merged_uncorrectable;
    error_way_q <= error_way;
    error_syndrome_q <= error_syndrome;
  end

  // ==========================================================================
  // Compare, hit select and next state (edge 9)
  // ==========================================================================

  logic                     hit_q;
  logic [WAY_WIDTH-1:0]     hit_way_q;
  logic [1:0]               old_state_q;

  logic [NUM_WAYS-1:0]      way_hit;
  logic [NUM_WAYS-1:0]      hit_select;
  logic                     any_hit;
  logic [WAY_WIDTH-1:0]     hit_way;
  logic [1:0]               old_state;
  logic [1:0]               new_state;
  logic                     compare_kill;
  logic [CONTEXT_WIDTH-1:0] compare_context;
  logic [TAG_WIDTH-1:0]     compare_tag;

  assign compare_kill = compare_item_q[LC_KIND_LSB +: 2] == KIND_PROBE_KILL;
  assign compare_context = compare_item_q[LC_CONTEXT_LSB +: CONTEXT_WIDTH];
  assign compare_tag = compare_item_q[LC_TAG_LSB +: TAG_WIDTH];

  always_comb begin
    for (int way = 0; way < NUM_WAYS; way++) begin
      way_hit[way] = (line_data_q[way][ENTRY_STATE_LSB +: 2] != ST_I) &&
                     (line_data_q[way][ENTRY_CONTEXT_LSB +: CONTEXT_WIDTH] == compare_context) &&
                     (line_data_q[way][TAG_WIDTH-1:0] == compare_tag) &&
                     !uncorrectable_q[way];
    end
  end

  // Lowest hit way
  always_comb begin
    hit_select = '0;
    hit_way = '0;
    old_state = ST_I;
    for (int way = NUM_WAYS - 1; way >= 0; way--) begin
      if (way_hit[way]) begin
        hit_select = NUM_WAYS'(1) << way;
        hit_way = WAY_WIDTH'(way);
        old_state = line_data_q[way][ENTRY_STATE_LSB +: 2];
      end
    end
  end

  assign any_hit = |way_hit;

  // Next state
  always_comb begin
    if (compare_line_write) begin
      new_state = compare_item_q[LC_STATE_LSB +: 2];
    end else if (compare_kill) begin
      new_state = ST_I;
    end else begin
      new_state = ST_S;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      hit_q <= 1'b0;
      hit_select_q <= '0;
      hit_way_q <= '0;
      old_state_q <= ST_I;
      new_state_q <= ST_I;
      change_q <= 1'b0;
    end else begin
      hit_q <= any_hit && !compare_line_write;
      hit_select_q <= compare_line_write ? '0 : hit_select;
      hit_way_q <= compare_line_write ? compare_item_q[LC_WAY_LSB +: WAY_WIDTH] : hit_way;
      old_state_q <= old_state;
      new_state_q <= new_state;
      change_q <= compare_line_write || (any_hit && (new_state != old_state));
    end
  end

  // ==========================================================================
  // Scrub (edge 10)
  // ==========================================================================

  // A hit way that is also the logged error way holds a corrected error,
  // and is written back even when its state does not change. The condition
  // comes from registers, to keep it off the compare and hit-select path.
  assign scrub = hit_q && error_corrected_q && (hit_way_q == error_way_q);
  assign write_back = change_q || scrub;

  // ==========================================================================
  // Write-back word (edge 10), written at edge 11
  // ==========================================================================

  logic [DATA_WIDTH-1:0]        hit_data;
  logic [DATA_WIDTH-1:0]        written_data;
  logic [ENTRY_CHECK_WIDTH-1:0] written_check;
  logic [ENTRY_WIDTH-1:0]       written_word;
  logic [1:0]                   inject;
  logic                         line_write_kept;
  logic                         writeback_clk;

  // Probe data from the hit way, line-write data from the command
  always_comb begin
    hit_data = '0;
    for (int way = 0; way < NUM_WAYS; way++) begin
      hit_data |= line_data_q[way] & {DATA_WIDTH{hit_select_q[way]}};
    end
  end

  // A line write with state I stores the all-zero entry
  assign line_write_kept = compare_line_write && (new_state_q != ST_I);

  always_comb begin
    written_data = hit_data;
    if (line_write_kept) begin
      written_data[TAG_WIDTH-1:0] = compare_tag;
      written_data[ENTRY_CONTEXT_LSB +: CONTEXT_WIDTH] = compare_context;
    end
    written_data[ENTRY_STATE_LSB +: 2] = new_state_q;
  end

  snoop_secded_encode u_encode (
    .data (written_data),
    .check(written_check)
  );

  // Error injection flips stored bits after the check bits are computed
  assign inject = compare_line_write ? compare_item_q[LC_INJECT_LSB +: 2] : 2'd0;

  always_comb begin
    written_word = {written_check, written_data};
    if (inject == 2'd1) begin
      written_word[0] = !written_word[0];
    end
    if (inject == 2'd2) begin
      written_word[1:0] = ~written_word[1:0];
    end
  end

  // The gate opens in reset, so the synchronous reset reaches the bank.
  snoop_clock_gate u_writeback_gate (
    .clk        (clk),
    .enable     (stage_valid_q[9] || !rst_n),
    .test_enable(scan_en),
    .gated_clk  (writeback_clk)
  );

  always_ff @(posedge writeback_clk) begin
    if (!rst_n) begin
      writeback_write_q <= 1'b0;
      writeback_probe_q <= 1'b0;
      writeback_way_q <= '0;
      writeback_set_q <= '0;
      writeback_word_q <= '0;
    end else begin
      writeback_write_q <= write_back;
      writeback_probe_q <= !compare_line_write;
      writeback_way_q <= hit_way_q;
      writeback_set_q <= compare_set;
      writeback_word_q <= written_word;
    end
  end

  // ==========================================================================
  // Response fields (registered at edge 10 by the slice)
  // ==========================================================================

  logic result_valid;
  logic probe_result;
  logic probe_hit;
  logic probe_error;

  assign result_valid = stage_valid_q[9];
  assign probe_result = result_valid && !compare_line_write;
  assign probe_hit = probe_result && hit_q;
  assign probe_error = probe_result && (error_corrected_q || error_uncorrectable_q);

  always_comb begin
    response = '0;
    response[LR_VALID_BIT] = result_valid;
    response[LR_KIND_BIT] = result_valid && compare_line_write;
    if (probe_result) begin
      response[LR_ROB_LSB +: ROB_WIDTH] = compare_item_q[LC_ROB_LSB +: ROB_WIDTH];
      response[LR_CORRECTED_BIT] = error_corrected_q;
      response[LR_UNCORR_BIT] = error_uncorrectable_q;
    end
    if (probe_hit) begin
      response[LR_HIT_BIT] = 1'b1;
      response[LR_WAY_LSB +: WAY_WIDTH] = hit_way_q;
      response[LR_STATE_LSB +: 2] = old_state_q;
    end
    if (probe_error) begin
      response[LR_LOG_SET_LSB +: SET_WIDTH] = compare_set;
      response[LR_LOG_WAY_LSB +: WAY_WIDTH] = error_way_q;
      response[LR_LOG_SYN_LSB +: ENTRY_CHECK_WIDTH] = error_syndrome_q;
    end
  end

endmodule
