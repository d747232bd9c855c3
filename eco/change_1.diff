diff -ruN -x .patched a/rtl/slice/snoop_tag_pipe.sv b/rtl/slice/snoop_tag_pipe.sv
--- a/rtl/slice/snoop_tag_pipe.sv
+++ b/rtl/slice/snoop_tag_pipe.sv
@@ -223,6 +223,8 @@
   logic                         change_q;
   logic [WAY_WIDTH-1:0]         error_way;
   logic [ENTRY_CHECK_WIDTH-1:0] error_syndrome;
+  logic                         scrub;
+  logic                         write_back;
 
   for (genvar way = 0; way < NUM_WAYS; way++) begin : g_decode
     snoop_secded_decode u_decode (
@@ -238,7 +240,7 @@
   // the write-back stage two slots earlier. Their written words replace the
   // words read for the ways they write, and the younger one wins. A
   // replaced way reports no error, since its stored word is overwritten.
-  assign compare_match = stage_valid_q[9] && change_q && !compare_line_write && compare_set_match_q;
+  assign compare_match = stage_valid_q[9] && write_back && !compare_line_write && compare_set_match_q;
   assign writeback_match = stage_valid_q[11] && writeback_write_q && writeback_probe_q && writeback_set_match_q;
 
   always_comb begin
@@ -365,6 +367,16 @@
   end
 
   // ==========================================================================
+  // Scrub (edge 10)
+  // ==========================================================================
+
+  // A hit way that is also the logged error way holds a corrected error,
+  // and is written back even when its state does not change. The condition
+  // comes from registers, to keep it off the compare and hit-select path.
+  assign scrub = hit_q && error_corrected_q && (hit_way_q == error_way_q);
+  assign write_back = change_q || scrub;
+
+  // ==========================================================================
   // Write-back word (edge 10), written at edge 11
   // ==========================================================================
 
@@ -430,7 +442,7 @@
       writeback_set_q <= '0;
       writeback_word_q <= '0;
     end else begin
-      writeback_write_q <= change_q;
+      writeback_write_q <= write_back;
       writeback_probe_q <= !compare_line_write;
       writeback_way_q <= hit_way_q;
       writeback_set_q <= compare_set;
diff -ruN -x .patched a/rtl/snoop_pkg.sv b/rtl/snoop_pkg.sv
--- a/rtl/snoop_pkg.sv
+++ b/rtl/snoop_pkg.sv
@@ -117,7 +117,7 @@
   localparam int LINE_SEQ_WIDTH    = 6;
   localparam int SLOT_RESULT_WIDTH = 8;
   localparam logic [15:0] ID_MAGIC   = 16'h534E;
-  localparam logic [7:0]  ID_VERSION = 8'h01;
+  localparam logic [7:0]  ID_VERSION = 8'h02;
 
   // Decoded command
   typedef struct packed {
diff -ruN -x .patched a/tb/snoop_ref_pkg.sv b/tb/snoop_ref_pkg.sv
--- a/tb/snoop_ref_pkg.sv
+++ b/tb/snoop_ref_pkg.sv
@@ -28,6 +28,9 @@
   localparam logic [11:0] REG_ECC_INJECT = 12'h010;
   localparam logic [11:0] REG_SCRATCH    = 12'h014;
 
+  localparam logic [15:0] ID_MAGIC    = 16'h534E;
+  localparam logic [7:0]  ID_REVISION = 8'h02;
+
   // ==========================================================================
   // Word builders
   // ==========================================================================
@@ -230,6 +233,8 @@
       logic        corrected;
       logic        uncorrectable;
       logic        logged;
+      logic [2:0]  logged_way;
+      logic        scrub;
       decode_t     decoded [8];
 
       opcode     = word[3:0];
@@ -265,6 +270,7 @@
       corrected     = 1'b0;
       uncorrectable = 1'b0;
       logged        = 1'b0;
+      logged_way    = '0;
       for (int way = 0; way < 8; way++) begin
         decoded[way] = secded_decode(line[slice][line_set][way]);
         corrected     |= decoded[way].single_error;
@@ -278,9 +284,10 @@
           old_state = decoded[way].data[49:48];
         end
         if (!logged && (decoded[way].single_error || decoded[way].double_error)) begin
-          logged  = 1'b1;
-          err_log = {decoded[way].syndrome, 3'(way), line_set, slice,
-                     decoded[way].double_error, 1'b1};
+          logged     = 1'b1;
+          logged_way = 3'(way);
+          err_log    = {decoded[way].syndrome, 3'(way), line_set, slice,
+                        decoded[way].double_error, 1'b1};
         end
       end
       if (corrected)
@@ -288,10 +295,12 @@
       if (uncorrectable)
         err_status[3] = 1'b1;
 
-      // Next state and write-back
+      // Next state and write-back. A hit way that is also the logged way
+      // holds a corrected single error, and is scrubbed by the same write.
       if (line_hit) begin
         new_state = (opcode == OPCODE_TKILL) ? STATE_I : STATE_S;
-        if (new_state != old_state)
+        scrub     = logged && logged_way == line_way;
+        if (new_state != old_state || scrub)
           line[slice][line_set][line_way] =
             secded_encode({decoded[line_way].data[56:50], new_state, decoded[line_way].data[47:0]});
       end
@@ -336,7 +345,7 @@
 
     function logic [31:0] read_register(logic [11:0] address, int probe_depth, bit ready);
       case ({address[11:2], 2'b00})
-        REG_ID:         return {16'h534E, 8'h01, 8'(probe_depth)};
+        REG_ID:         return {ID_MAGIC, ID_REVISION, 8'(probe_depth)};
         REG_STATUS:     return {31'd0, ready};
         REG_ERR_STATUS: return {28'd0, err_status};
         REG_ERR_LOG:    return {11'd0, err_log};
diff -ruN -x .patched a/tb/snoop_tb.sv b/tb/snoop_tb.sv
--- a/tb/snoop_tb.sv
+++ b/tb/snoop_tb.sv
@@ -178,6 +178,7 @@
   int              status_count [4] = '{default: 0};
   int              xlate_hit_count = 0;
   bit              record_accepts = 1'b0;
+  logic [31:0]     ack_history [$];
 
   int              ack_ready_mode = 0;
   int              ack_ready_percent = 50;
@@ -382,6 +383,7 @@
       line_set_busy[slice][line_set]--;
       acknowledged_count++;
       status_count[ack_data[17:16]]++;
+      ack_history.push_back(ack_data);
       if (ack_data[18])
         xlate_hit_count++;
       if (manual) begin
@@ -694,7 +696,9 @@
     wait_ready();
     ahb_read(REG_ID, id);
     probe_depth = int'(id[7:0]);
-    if (id[31:8] != 24'h534E01 || probe_depth < 8 || probe_depth > 24)
+
+    // The revision is left to the tests that compare ID with the model
+    if (id[31:16] != ID_MAGIC || probe_depth < 8 || probe_depth > 24)
       fail($sformatf("ID reads %08h", id));
     if (ready_cycle - release_cycle < 128 + probe_depth)
       fail($sformatf("cmd_ready rose %0d cycles after reset release", ready_cycle - release_cycle));
@@ -1551,7 +1555,8 @@
       ahb_write(REG_ERR_STATUS, 32'h8);
       ahb_check_errors();
 
-      // A push to S writes nothing, so its error stays
+      // A push to S scrubs way 1, the lowest way in error, so the second
+      // push reports only the double error of way 6
       probe_and_check(command_for(OPCODE_CPUSH, 42'h502, 6'd2, 7'd9, 2'(slice), line_set));
       probe_and_check(command_for(OPCODE_CPUSH, 42'h502, 6'd2, 7'd9, 2'(slice), line_set));
 
@@ -1620,6 +1625,434 @@
   endtask
 
   // ==========================================================================
+  // Line scrub
+  // ==========================================================================
+
+  localparam logic [6:0] SCRUB_CONTEXT = 7'd11;
+
+  // Lines of the scrub cases share translation set 21
+  function automatic logic [95:0] scrub_command(input logic [3:0] opcode, input int page, input logic [1:0] slice,
+                                                input logic [6:0] line_set);
+    return command_for(opcode, 42'h5A0 + 42'(page), 6'd21, SCRUB_CONTEXT, slice, line_set);
+  endfunction
+
+  function automatic logic [79:0] scrub_line(input int page, input logic [1:0] slice, input logic [6:0] line_set,
+                                             input logic [2:0] way, input logic [1:0] state);
+    return line_for(42'h5A0 + 42'(page), 6'd21, SCRUB_CONTEXT, slice, line_set, way, state);
+  endfunction
+
+  // A push that misses, each in a translation set of its own, so that it
+  // takes one read slot of the slice and holds no later command
+  function automatic logic [95:0] scrub_filler(input logic [1:0] slice, input int index);
+    return command_for(OPCODE_CPUSH, 42'h5F0 + 42'(index), 6'(24 + index % 8), SCRUB_CONTEXT, slice,
+                       7'(124 + index % 4));
+  endfunction
+
+  task automatic expect_ack(input string label, input int index, input logic [1:0] status, input logic [2:0] way,
+                            input logic [1:0] old_state, input logic corrected, input logic uncorrectable);
+    logic [31:0] ack;
+    if (index >= ack_history.size())
+      fail($sformatf("%s: acknowledgment %0d missing", label, index));
+    ack = ack_history[index];
+    if (ack[17:16] !== status || ack[22:20] !== way || ack[24:23] !== old_state || ack[25] !== corrected ||
+        ack[26] !== uncorrectable)
+      fail($sformatf("%s: acknowledgment %0d is %08h, expected status %0d way %0d old state %0d corrected %b uncorrectable %b",
+                     label, index, ack, status, way, old_state, corrected, uncorrectable));
+  endtask
+
+  task automatic expect_hit(input string label, input int index, input logic [2:0] way, input logic [1:0] old_state,
+                            input logic corrected, input logic uncorrectable = 1'b0);
+    expect_ack(label, index, STATUS_HIT, way, old_state, corrected, uncorrectable);
+  endtask
+
+  task automatic expect_miss(input string label, input int index, input logic corrected);
+    expect_ack(label, index, STATUS_MISS, 3'd0, STATE_I, corrected, 1'b0);
+  endtask
+
+  // Inverts bits of a stored word at the next edge that does not write its
+  // macro. The fault is disarmed as soon as it has acted, because a write
+  // that restores the word would otherwise be inverted again.
+  task automatic flip_stored_bit(input logic [6:0] line_set, input logic [63:0] word, input logic [63:0] flip);
+    int waited;
+    fakeram7_fault_pkg::fault_address[0] = line_set;
+    fakeram7_fault_pkg::fault_match[0]   = word;
+    fakeram7_fault_pkg::fault_flip[0]    = flip;
+    fakeram7_fault_pkg::fault_applied[0] = 0;
+    fakeram7_fault_pkg::fault_count      = 1;
+    waited = 0;
+    while (fakeram7_fault_pkg::fault_applied[0] == 0 && waited < 8) begin
+      @(tick);
+      waited++;
+    end
+    fakeram7_fault_pkg::fault_count = 0;
+    if (fakeram7_fault_pkg::fault_applied[0] != 1)
+      fail($sformatf("bench: flip in line set %0d applied %0d times", line_set,
+                     fakeram7_fault_pkg::fault_applied[0]));
+  endtask
+
+  // Pushes of a line in S whose way holds a corrected error. The second push
+  // comes one to four read cycles after the first, the third right behind
+  // it and the fourth from the macro. Only the first reports the error.
+  task automatic scrub_push();
+    logic [1:0]  slice;
+    logic [2:0]  way;
+    logic [6:0]  line_set;
+    logic [95:0] push;
+    int          gap;
+    string       label;
+    for (int round = 0; round < 11; round++) begin
+      slice    = (round < 8) ? 2'd0 : 2'(round - 7);
+      way      = 3'(round);
+      gap      = round % 4;
+      line_set = 7'(100 + round % 8);
+      label    = $sformatf("scrub, slice %0d way %0d gap %0d", slice, way, gap);
+      push     = scrub_command(OPCODE_CPUSH, round, slice, line_set);
+      clear_line_set(slice, line_set);
+      install_with_error(2'd1, scrub_line(round, slice, line_set, way, STATE_S));
+      ahb_write(REG_ERR_STATUS, 32'hF);
+
+      ack_history.delete();
+      send_command(push);
+      for (int index = 0; index < gap; index++)
+        send_command(scrub_filler(slice, index));
+      send_command(push);
+      send_command(push);
+      wait_idle();
+      send_command(push);
+      wait_idle();
+      expect_hit(label, 0, way, STATE_S, 1'b1);
+      for (int index = gap + 1; index <= gap + 3; index++)
+        expect_hit(label, index, way, STATE_S, 1'b0);
+      wait_cycles(4);
+      ahb_check_errors();
+    end
+  endtask
+
+  // The hit way holds a corrected error and a lower way holds a single
+  // error in a valid line, a double error, or a single error in an invalid
+  // entry. The lower way is logged, so nothing is scrubbed and every push
+  // reports the error. Once the lower way is clean, the next push scrubs.
+  task automatic scrub_lower();
+    logic [1:0]  slice;
+    logic [2:0]  lower;
+    logic [2:0]  upper;
+    logic [6:0]  line_set;
+    logic [95:0] push;
+    int          kind;
+    string       label;
+    for (int round = 0; round < 6; round++) begin
+      kind     = round % 3;
+      slice    = (round < 3) ? 2'd0 : 2'(round - 2);
+      lower    = 3'(round % 4);
+      upper    = 3'(2 * (round % 4) + 1);
+      line_set = 7'(108 + round);
+      label    = $sformatf("lower error, kind %0d, slice %0d ways %0d and %0d", kind, slice, lower, upper);
+      push     = scrub_command(OPCODE_CPUSH, 16 + round, slice, line_set);
+      clear_line_set(slice, line_set);
+      install_with_error((kind == 1) ? 2'd2 : 2'd1,
+                         scrub_line(24 + round, slice, line_set, lower, (kind == 2) ? STATE_I : STATE_M));
+      install_with_error(2'd1, scrub_line(16 + round, slice, line_set, upper, STATE_S));
+      ahb_write(REG_ERR_STATUS, 32'hF);
+
+      ack_history.delete();
+      send_command(push);
+      send_command(push);
+      send_command(scrub_filler(slice, round));
+      send_command(push);
+      wait_idle();
+      send_command(push);
+      wait_idle();
+      for (int index = 0; index < 5; index++)
+        if (index != 2)
+          expect_hit(label, index, upper, STATE_S, 1'b1, kind == 1);
+      wait_cycles(4);
+      ahb_check_errors();
+
+      // Lower way made clean by a kill of its line or by a line update
+      if (kind == 0)
+        send_command(scrub_command(OPCODE_TKILL, 24 + round, slice, line_set));
+      else
+        send_update(scrub_line(24 + round, slice, line_set, lower, STATE_I));
+      wait_idle();
+      ack_history.delete();
+      send_command(push);
+      send_command(push);
+      wait_idle();
+      send_command(push);
+      wait_idle();
+      expect_hit(label, 0, upper, STATE_S, 1'b1);
+      expect_hit(label, 1, upper, STATE_S, 1'b0);
+      expect_hit(label, 2, upper, STATE_S, 1'b0);
+      wait_cycles(4);
+      ahb_check_errors();
+    end
+  endtask
+
+  // A clean hit in way 0 writes nothing. One stored bit of the hit word is
+  // inverted at a sweep of edges from the push's acceptance on. A flip that
+  // lands before the read turns the push into a scrub. One that lands after
+  // the read must still be stored afterwards, since no write may follow.
+  task automatic scrub_clean();
+    localparam logic [1:0] SLICE    = 2'd0;
+    localparam logic [6:0] LINE_SET = 7'd114;
+    logic [95:0] push;
+    logic [95:0] other;
+    logic [95:0] kill;
+    logic [63:0] word;
+    logic [63:0] flip;
+    logic [31:0] expected;
+    snoop_model  trial;
+    longint      base;
+    bit          before_read;
+    int          before_count;
+    int          after_count;
+    string       label;
+
+    push         = scrub_command(OPCODE_CPUSH, 32, SLICE, LINE_SET);
+    before_count = 0;
+    after_count  = 0;
+    for (int offset = 0; offset < 16; offset++) begin
+      label = $sformatf("clean hit, flip %0d edges after acceptance", offset);
+      clear_line_set(SLICE, LINE_SET);
+      send_update(scrub_line(32, SLICE, LINE_SET, 3'd0, STATE_S));
+      window_begin();
+      word = window_start.line[SLICE][LINE_SET][0];
+      flip = 64'd1 << codeword_bit(3 + offset);
+      base = cycle + 8;
+      send_command(push, base, 1'b1);
+      while (cycle < base + offset)
+        @(tick);
+      flip_stored_bit(LINE_SET, word, flip);
+      wait_idle();
+      manual = 1'b0;
+
+      // Replay with the flip on the side of the read that the push saw
+      if (window_acks.size() != 1)
+        fail($sformatf("%s: %0d acknowledgments", label, window_acks.size()));
+      before_read = window_acks[0][25];
+      trial       = window_start.clone();
+      if (before_read)
+        trial.line[SLICE][LINE_SET][0] ^= flip;
+      expected = trial.command(push);
+      if (!before_read)
+        trial.line[SLICE][LINE_SET][0] ^= flip;
+      if (window_acks[0] !== expected)
+        fail($sformatf("%s: acknowledgment %08h, expected %08h", label, window_acks[0], expected));
+      model.copy_from(trial);
+      if (before_read)
+        before_count++;
+      else
+        after_count++;
+
+      ack_history.delete();
+      send_command(push);
+      send_command(push);
+      wait_idle();
+      expect_hit(label, 0, 3'd0, STATE_S, !before_read);
+      expect_hit(label, 1, 3'd0, STATE_S, 1'b0);
+      wait_cycles(4);
+      ahb_check_errors();
+      ahb_write(REG_ERR_STATUS, 32'hF);
+    end
+    $display("clean hit: flip before the read in %0d cases, after it in %0d", before_count, after_count);
+    if (before_count == 0 || after_count == 0)
+      fail("bench: the flips do not fall on both sides of the read");
+
+    // A corrected error in a way that does not hit stays until its own
+    // line is pushed
+    label = "error in a way that does not hit";
+    other = scrub_command(OPCODE_CPUSH, 33, SLICE, LINE_SET);
+    clear_line_set(SLICE, LINE_SET);
+    send_update(scrub_line(32, SLICE, LINE_SET, 3'd0, STATE_S));
+    install_with_error(2'd1, scrub_line(33, SLICE, LINE_SET, 3'd5, STATE_S));
+    ack_history.delete();
+    send_command(push);
+    send_command(push);
+    wait_idle();
+    send_command(push);
+    send_command(other);
+    send_command(push);
+    wait_idle();
+    for (int index = 0; index < 3; index++)
+      expect_hit(label, index, 3'd0, STATE_S, 1'b1);
+    expect_hit(label, 3, 3'd5, STATE_S, 1'b1);
+    expect_hit(label, 4, 3'd0, STATE_S, 1'b0);
+    wait_cycles(4);
+    ahb_check_errors();
+
+    // One line in two ways, clean in way 1 and with an error in way 6. Way
+    // 1 hits and way 6 is logged, until a kill leaves way 6 to hit.
+    label = "line in two ways";
+    kill  = scrub_command(OPCODE_TKILL, 34, SLICE, LINE_SET + 1);
+    clear_line_set(SLICE, LINE_SET + 1);
+    send_update(scrub_line(34, SLICE, LINE_SET + 1, 3'd1, STATE_S));
+    install_with_error(2'd1, scrub_line(34, SLICE, LINE_SET + 1, 3'd6, STATE_S));
+    ack_history.delete();
+    send_command(scrub_command(OPCODE_CPUSH, 34, SLICE, LINE_SET + 1));
+    send_command(scrub_command(OPCODE_CPUSH, 34, SLICE, LINE_SET + 1));
+    wait_idle();
+    send_command(kill);
+    send_command(scrub_command(OPCODE_CPUSH, 34, SLICE, LINE_SET + 1));
+    send_command(scrub_command(OPCODE_CPUSH, 34, SLICE, LINE_SET + 1));
+    wait_idle();
+    expect_hit(label, 0, 3'd1, STATE_S, 1'b1);
+    expect_hit(label, 1, 3'd1, STATE_S, 1'b1);
+    expect_hit(label, 2, 3'd1, STATE_S, 1'b1);
+    expect_hit(label, 3, 3'd6, STATE_S, 1'b1);
+    expect_hit(label, 4, 3'd6, STATE_S, 1'b0);
+    wait_cycles(4);
+    ahb_check_errors();
+
+    // A miss beside a corrected error in way 0 writes nothing
+    label = "miss beside an error in way 0";
+    clear_line_set(SLICE, LINE_SET);
+    install_with_error(2'd1, scrub_line(35, SLICE, LINE_SET, 3'd0, STATE_S));
+    ack_history.delete();
+    send_command(scrub_command(OPCODE_CPUSH, 36, SLICE, LINE_SET));
+    send_command(scrub_command(OPCODE_CPUSH, 36, SLICE, LINE_SET));
+    send_command(scrub_command(OPCODE_TKILL, 36, SLICE, LINE_SET));
+    wait_idle();
+    send_command(scrub_command(OPCODE_CPUSH, 35, SLICE, LINE_SET));
+    send_command(scrub_command(OPCODE_CPUSH, 35, SLICE, LINE_SET));
+    wait_idle();
+    for (int index = 0; index < 3; index++)
+      expect_miss(label, index, 1'b1);
+    expect_hit(label, 3, 3'd0, STATE_S, 1'b1);
+    expect_hit(label, 4, 3'd0, STATE_S, 1'b0);
+    wait_cycles(4);
+    ahb_check_errors();
+  endtask
+
+  // A scrub, then a line update of its set at a sweep of edges: the same
+  // line in the same way, another line in the same way, or another line in
+  // another way. The younger of the two words stays in the macro.
+  task automatic scrub_update();
+    localparam logic [1:0] SLICE = 2'd0;
+    logic [6:0]  line_set;
+    logic [79:0] update;
+    logic [95:0] push;
+    logic [95:0] other;
+    longint      base;
+    string       label;
+    for (int variant = 0; variant < 3; variant++)
+      for (int offset = -1; offset <= 10; offset++) begin
+        line_set = 7'(116 + variant);
+        label    = $sformatf("scrub and update, variant %0d, update %0d edges after the push", variant, offset);
+        push     = scrub_command(OPCODE_CPUSH, 40, SLICE, line_set);
+        other    = scrub_command(OPCODE_CPUSH, 41, SLICE, line_set);
+        case (variant)
+          0:       update = scrub_line(40, SLICE, line_set, 3'd2, STATE_M);
+          1:       update = scrub_line(41, SLICE, line_set, 3'd2, STATE_M);
+          default: update = scrub_line(41, SLICE, line_set, 3'd6, STATE_E);
+        endcase
+        clear_line_set(SLICE, line_set);
+        install_with_error(2'd1, scrub_line(40, SLICE, line_set, 3'd2, STATE_S));
+        send_spacer();
+        wait_idle();
+
+        ack_history.delete();
+        base = cycle + 8;
+        send_command(push, base, 1'b1);
+        send_update(update, base + offset, 1'b1);
+        wait_idle();
+        send_command(push);
+        send_command(other);
+        wait_idle();
+
+        // An update at the reconcile edge or later is ordered after the push
+        if (offset >= 2) begin
+          expect_hit(label, 0, 3'd2, STATE_S, 1'b1);
+          case (variant)
+            0: begin
+              expect_hit(label, 1, 3'd2, STATE_M, 1'b0);
+              expect_miss(label, 2, 1'b0);
+            end
+            1: begin
+              expect_miss(label, 1, 1'b0);
+              expect_hit(label, 2, 3'd2, STATE_M, 1'b0);
+            end
+            default: begin
+              expect_hit(label, 1, 3'd2, STATE_S, 1'b0);
+              expect_hit(label, 2, 3'd6, STATE_E, 1'b0);
+            end
+          endcase
+        end
+      end
+  endtask
+
+  // A kill that hits a corrected error writes the line invalid and clean in
+  // one write. A kill one read cycle after a scrubbing push takes the
+  // scrubbed word. A push of E or M scrubs in its own state change.
+  task automatic scrub_kill();
+    logic [1:0]  slice;
+    logic [1:0]  state;
+    logic [2:0]  way;
+    logic [6:0]  line_set;
+    logic [95:0] push;
+    logic [95:0] kill;
+    string       label;
+    for (int round = 0; round < 6; round++) begin
+      slice    = (round < 3) ? 2'd0 : 2'(round - 2);
+      state    = 2'(1 + round % 3);
+      way      = 3'(7 - round);
+      line_set = 7'(119 + round % 3);
+      label    = $sformatf("kill on an error, slice %0d way %0d state %0d", slice, way, state);
+      push     = scrub_command(OPCODE_CPUSH, 48 + round, slice, line_set);
+      kill     = scrub_command(OPCODE_TKILL, 48 + round, slice, line_set);
+      clear_line_set(slice, line_set);
+      install_with_error(2'd1, scrub_line(48 + round, slice, line_set, way, state));
+      ack_history.delete();
+      send_command(kill);
+      send_command(push);
+      wait_idle();
+      send_command(push);
+      wait_idle();
+      expect_hit(label, 0, way, state, 1'b1);
+      expect_miss(label, 1, 1'b0);
+      expect_miss(label, 2, 1'b0);
+
+      // Push, then a kill and a push in the next read cycles
+      install_with_error(2'd1, scrub_line(48 + round, slice, line_set, way, state));
+      ack_history.delete();
+      send_command(push);
+      send_command(kill);
+      send_command(push);
+      wait_idle();
+      expect_hit(label, 0, way, state, 1'b1);
+      expect_hit(label, 1, way, STATE_S, 1'b0);
+      expect_miss(label, 2, 1'b0);
+      wait_cycles(4);
+      ahb_check_errors();
+    end
+  endtask
+
+  // ==========================================================================
+  // Revision
+  // ==========================================================================
+
+  // Revision 0x02 and a probe queue depth of 24
+  task automatic check_revision();
+    logic [31:0] id;
+    ahb_read(REG_ID, id);
+    if (id !== 32'h534E_0218)
+      fail($sformatf("ID reads %08h, expected 534e0218", id));
+    ahb_check(REG_ID);
+    ahb_write(REG_ID, ~id);
+    ahb_check(REG_ID);
+  endtask
+
+  // Every case of engineering change 1 in one run
+  task automatic test_change_1();
+    check_revision();
+    scrub_push();
+    scrub_lower();
+    scrub_clean();
+    scrub_update();
+    scrub_kill();
+    finish_pass();
+  endtask
+
+  // ==========================================================================
   // Random pool updates
   // ==========================================================================
 
@@ -2192,6 +2625,13 @@
       "link_reset":   test_link_reset();
       "ahb_reset":    test_ahb_reset();
       "random":       test_random();
+      "revision":     begin check_revision(); finish_pass(); end
+      "scrub_push":   begin scrub_push(); finish_pass(); end
+      "scrub_lower":  begin scrub_lower(); finish_pass(); end
+      "scrub_clean":  begin scrub_clean(); finish_pass(); end
+      "scrub_update": begin scrub_update(); finish_pass(); end
+      "scrub_kill":   begin scrub_kill(); finish_pass(); end
+      "change_1":     test_change_1();
       default:        fail($sformatf("unknown test %s", test_name));
     endcase
   end
