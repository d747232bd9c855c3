diff -ruN a/rtl/slice/snoop_tag_pipe.sv b/rtl/slice/snoop_tag_pipe.sv
--- a/rtl/slice/snoop_tag_pipe.sv	2026-12-23 05:37:05.000000000 +0000
+++ b/rtl/slice/snoop_tag_pipe.sv	2026-12-23 07:47:19.870991704 +0000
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
diff -ruN a/rtl/snoop_pkg.sv b/rtl/snoop_pkg.sv
--- a/rtl/snoop_pkg.sv	2026-12-23 05:37:05.000000000 +0000
+++ b/rtl/snoop_pkg.sv	2026-12-23 07:47:19.871176460 +0000
@@ -117,7 +117,7 @@
   localparam int LINE_SEQ_WIDTH    = 6;
   localparam int SLOT_RESULT_WIDTH = 8;
   localparam logic [15:0] ID_MAGIC   = 16'h534E;
-  localparam logic [7:0]  ID_VERSION = 8'h01;
+  localparam logic [7:0]  ID_VERSION = 8'h02;
 
   // Decoded command
   typedef struct packed {
