--- a/rtl/seq_top_regs.sv
+++ b/rtl/seq_top_regs.sv
@@ -34,7 +34,7 @@
 );
 
   localparam logic [31:0] ID_VALUE = {16'h5E0A, 8'(SLICES), 8'(STREAMS)};
-  localparam logic [3:0] REVISION = 4'd0;
+  localparam logic [3:0] REVISION = 4'd1;
   localparam int COUNTERS = 4;
 
   localparam logic [9:0] WORD_ID = 10'h000;
@@ -73,6 +73,8 @@
   (* keep *) logic                   restart_known;
   (* keep *) logic                   refused;
   (* keep *) logic                   write_gap_timeout;
+  logic                              restart_wide;
+  logic                              timeout_wide;
 
   // Bring the request into the core domain
   seq_sync u_req_sync (
@@ -108,6 +110,10 @@
   assign restart_slice = 3'(restart_stream >> LOCAL_BITS);
   assign restart_known = restart_stream < 8'(GLOBAL_STREAMS);
 
+  // Refuse writes with bits set above the field
+  assign restart_wide = |apb_wdata[31:8];
+  assign timeout_wide = |apb_wdata[31:16];
+
   // Revision code, one tie pair a bit
   for (genvar b = 0; b < 4; b++) begin : g_revision
     seq_tie #(
@@ -131,12 +137,13 @@
       end
       WORD_GAP_TIMEOUT: begin
         read_value = {16'b0, gap_timeout};
+        refused = apb_write & timeout_wide;
       end
       WORD_RESTART_SEQ: begin
         read_value = restart_seq;
       end
       WORD_RESTART: begin
-        refused = apb_write & ~restart_known;
+        refused = apb_write & (~restart_known | restart_wide);
       end
       WORD_UNKNOWN_DROPS: begin
         read_value = unknown_count;
@@ -162,9 +169,9 @@
 
   // Writes that take effect
   assign write_ctrl = perform & apb_write & (word == WORD_CTRL);
-  assign write_gap_timeout = perform & apb_write & (word == WORD_GAP_TIMEOUT);
+  assign write_gap_timeout = perform & apb_write & (word == WORD_GAP_TIMEOUT) & ~timeout_wide;
   assign write_restart_seq = perform & apb_write & (word == WORD_RESTART_SEQ);
-  assign write_restart = perform & apb_write & (word == WORD_RESTART) & restart_known;
+  assign write_restart = perform & apb_write & (word == WORD_RESTART) & restart_known & ~restart_wide;
   assign count_clear = write_ctrl & apb_wdata[1];
 
   // Handshake and response
--- a/tb/seq_tb.sv
+++ b/tb/seq_tb.sv
@@ -19,7 +19,7 @@
   localparam bit [11:0] DUPLICATES = 12'h108;
   localparam bit [11:0] RETRANSMITS = 12'h10C;
 
-  localparam bit [31:0] FUNCTION_REVISION = 32'd0;
+  localparam bit [31:0] FUNCTION_REVISION = 32'd1;
   localparam int LINK_CREDITS = 10;
   localparam int LATENCY_LIMIT = 13;
 
@@ -1127,14 +1127,14 @@
     base = now;
   endtask
 
-  // A RESTART write is refused for an unknown stream, and bits 31:8 are ignored
+  // A RESTART write is refused for an unknown stream or with any of bits 31:8 set
   function automatic bit restart_refused(bit [31:0] value);
-    return value[7:0] >= global_streams;
+    return value[31:8] != 0 || value[7:0] >= global_streams;
   endfunction
 
-  // A GAP_TIMEOUT write is never refused, and bits 31:16 are ignored
+  // A GAP_TIMEOUT write is refused with any of bits 31:16 set
   function automatic bit gap_timeout_refused(bit [31:0] value);
-    return 0;
+    return value[31:16] != 0;
   endfunction
 
   // Restart a stream through RESTART_SEQ and RESTART with nothing else in flight
