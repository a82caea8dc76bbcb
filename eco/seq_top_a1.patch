--- a/rtl/seq_top_regs.sv
+++ b/rtl/seq_top_regs.sv
@@ -31,7 +31,7 @@
 );
 
   localparam logic [31:0] ID_VALUE = {16'h5E0A, 8'(SLICES), 8'(STREAMS)};
-  localparam logic [3:0] REVISION = 4'd0;
+  localparam logic [3:0] REVISION = 4'd1;
   localparam int COUNTERS = 4;
 
   localparam logic [9:0] WORD_ID = 10'h000;
@@ -69,6 +69,8 @@
   (* keep *) logic                   restart_known;
   (* keep *) logic                   refused;
   (* keep *) logic                   write_gap_timeout;
+  logic                              restart_wide;
+  logic                              timeout_wide;
 
   // Bring the request into the core domain
   seq_sync u_req_sync (
@@ -90,6 +92,10 @@
   assign restart_slice = 3'(restart_stream >> LOCAL_BITS);
   assign restart_known = restart_stream < 8'(GLOBAL_STREAMS);
 
+  // Refuse writes with bits set above the field
+  assign restart_wide = |apb_wdata[31:8];
+  assign timeout_wide = |apb_wdata[31:16];
+
   // Revision code, one tie pair a bit
   for (genvar b = 0; b < 4; b++) begin : g_revision
     seq_tie #(
@@ -113,12 +119,13 @@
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
@@ -144,9 +151,9 @@
 
   // Writes that take effect
   assign write_ctrl = perform & apb_write & (word == WORD_CTRL);
-  assign write_gap_timeout = perform & apb_write & (word == WORD_GAP_TIMEOUT);
+  assign write_gap_timeout = perform & apb_write & (word == WORD_GAP_TIMEOUT) & ~timeout_wide;
   assign write_restart_seq = perform & apb_write & (word == WORD_RESTART_SEQ);
-  assign write_restart = perform & apb_write & (word == WORD_RESTART) & restart_known;
+  assign write_restart = perform & apb_write & (word == WORD_RESTART) & restart_known & ~restart_wide;
   assign count_clear = write_ctrl & apb_wdata[1];
 
   // Handshake and response
