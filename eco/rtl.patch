--- a/rtl/aln.sv
+++ b/rtl/aln.sv
@@ -140,6 +140,8 @@
   logic [63:0] loop_res_data;
   logic        result_handoff;
   logic        result_taken;
+  logic        result_sink_wait;
+  logic        result_backlog;
 
   // Macro pins
   logic [63:0]  cand_rdata [2];
@@ -207,7 +209,9 @@
     .result_taken   (result_taken),
     .points_dropped (drop_count),
     .edge_dropped   (edge_dropped),
-    .busy           (busy)
+    .busy           (busy),
+    .sink_wait      (result_sink_wait),
+    .backlog        (result_backlog)
   );
 
   // Tile control
@@ -538,7 +542,9 @@
     .e_res_ready (e_res_ready),
     .e_res_data  (e_res_data),
     .handoff     (result_handoff),
-    .taken       (result_taken)
+    .taken       (result_taken),
+    .sink_wait   (result_sink_wait),
+    .backlog     (result_backlog)
   );
 
   // Tie the scan outputs until the chains are stitched after synthesis
--- a/rtl/aln_regs.sv
+++ b/rtl/aln_regs.sv
@@ -24,7 +24,9 @@
   input  logic        result_taken,
   input  logic [3:0]  points_dropped,
   input  logic        edge_dropped,
-  input  logic        busy
+  input  logic        busy,
+  input  logic        sink_wait,
+  input  logic        backlog
 );
 
   localparam logic [7:0]  AddrCtrl          = 8'h00;
@@ -37,6 +39,7 @@
   localparam logic [7:0]  AddrPointsDropped = 8'h0A;
   localparam logic [7:0]  AddrEdgesDropped  = 8'h0B;
   localparam logic [7:0]  AddrFramingErrors = 8'h0C;
+  localparam logic [7:0]  AddrEvents        = 8'h0D;
   localparam logic [7:0]  AddrId            = 8'h0F;
   localparam logic [31:0] BlockId           = 32'h414C_4E01;
 
@@ -65,6 +68,8 @@
   logic [31:0] edges_dropped_count_q;
   logic [31:0] framing_errors_q;
   logic [32:0] points_dropped_sum;
+  logic [1:0]  events_q;
+  logic [1:0]  events_clear;
 
   aln_sync u_request_sync (
     .clk (clk),
@@ -148,6 +153,7 @@
       AddrPointsDropped: read_value       = points_dropped_count_q;
       AddrEdgesDropped:  read_value       = edges_dropped_count_q;
       AddrFramingErrors: read_value       = framing_errors_q;
+      AddrEvents:        read_value[1:0]  = events_q;
       AddrId:            read_value       = BlockId;
       default:           read_value       = '0;
     endcase
@@ -207,6 +213,18 @@
     end
   end
 
+  // Record the sink events on the ungated clock
+  // The set wins over a clear in the same cycle, so no event is lost.
+  assign events_clear = command_wdata_q[1:0] & {2{write_strobe && command_addr_q == AddrEvents}};
+
+  always_ff @(posedge clk) begin
+    if (rst) begin
+      events_q <= '0;
+    end else begin
+      events_q <= (events_q & ~events_clear) | {backlog, sink_wait};
+    end
+  end
+
   assign ack           = ack_q;
   assign rdata         = rdata_q;
   assign enable        = enable_q;
--- a/rtl/aln_result_out.sv
+++ b/rtl/aln_result_out.sv
@@ -12,7 +12,9 @@
   input  logic        e_res_ready,
   output logic [63:0] e_res_data,
   output logic        handoff,
-  output logic        taken
+  output logic        taken,
+  output logic        sink_wait,
+  output logic        backlog
 );
 
   logic        valid_q;
@@ -24,6 +26,10 @@
   assign e_res_valid = valid_q && !rst;
   assign taken       = e_res_valid && e_res_ready;
 
+  // Events for the EVENTS register
+  assign sink_wait = e_res_valid && !e_res_ready;
+  assign backlog   = res_valid && !res_ready;
+
   always_ff @(posedge clk) begin
     if (rst) begin
       valid_q <= 1'b0;
