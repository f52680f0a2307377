--- a/tb/aln_tb.sv
+++ b/tb/aln_tb.sv
@@ -32,6 +32,7 @@
   localparam logic [7:0] ADDR_POINTS_DROPPED = 8'h0A;
   localparam logic [7:0] ADDR_EDGES_DROPPED = 8'h0B;
   localparam logic [7:0] ADDR_FRAMING_ERRORS = 8'h0C;
+  localparam logic [7:0] ADDR_EVENTS = 8'h0D;
   localparam logic [7:0] ADDR_ID = 8'h0F;
   localparam logic [31:0] BLOCK_ID = 32'h414C4E01;
   localparam logic [31:0] RESET_MAG_THRESHOLD = 32'd256;
@@ -39,6 +40,11 @@
   localparam logic [31:0] RESET_CAPTURE = 32'd128;
   localparam logic [31:0] RESET_K = 32'd12;
 
+  // EVENTS bits and the result bound
+  localparam logic [31:0] EVENT_SINK_WAIT = 32'h1;
+  localparam logic [31:0] EVENT_BACKLOG = 32'h2;
+  localparam int RESULT_BOUND = 3000;
+
   // Result fields
   localparam int BIT_CONVERGED = 52;
   localparam int BIT_SINGULAR = 53;
@@ -695,6 +701,88 @@
       abort_run($sformatf("watchdog: run longer than %0d cycles", cycle_limit));
   end
 
+  // Result latency and sink events
+  logic w_pix_last_s;
+  logic n_edge_last_s;
+  longint unsigned tile_end_cycle [$];
+  longint unsigned edge_set_cycle [$];
+  longint unsigned offer_cycle [$];
+  longint unsigned transfer_cycle [$];
+  int beats_in_tile = 0;
+  bit offer_open = 1'b0;
+  bit latency_clean = 1'b1;
+  longint unsigned latency_largest = 0;
+  int latency_samples = 0;
+  bit sink_wait_model = 1'b0;
+
+  always @(negedge core_clk) begin
+    w_pix_last_s = w_pix_last;
+    n_edge_last_s = n_edge_last;
+  end
+
+  // Count tiles, edge sets and results since the last core reset. A latency
+  // counts only while tiles, edge sets and results pair up in order, so the
+  // count stops at a framing error until the next reset.
+  always @(core_sampled) begin
+    longint unsigned start;
+    int index;
+    if (in_reset) begin
+      tile_end_cycle.delete();
+      edge_set_cycle.delete();
+      offer_cycle.delete();
+      transfer_cycle.delete();
+      beats_in_tile = 0;
+      offer_open = 1'b0;
+      latency_clean = 1'b1;
+      sink_wait_model = 1'b0;
+    end else begin
+      if (pixel_fire) begin
+        beats_in_tile++;
+        if (w_pix_last_s || beats_in_tile == TILE_BEATS) begin
+          tile_end_cycle.push_back(cycle);
+          beats_in_tile = 0;
+        end
+      end
+      if (edge_fire && n_edge_last_s)
+        edge_set_cycle.push_back(cycle);
+
+      // Take the latency of a result offered behind an empty output register
+      if (reset_acted && e_res_valid_s && !offer_open) begin
+        offer_open = 1'b1;
+        index = offer_cycle.size();
+        offer_cycle.push_back(cycle);
+        if (e_res_data_s[BIT_FRAMING_ERROR])
+          latency_clean = 1'b0;
+        if (latency_clean && index < tile_end_cycle.size() && index < edge_set_cycle.size()) begin
+          start = tile_end_cycle[index];
+          if (edge_set_cycle[index] > start)
+            start = edge_set_cycle[index];
+          if (index == 0 || transfer_cycle[index - 1] <= start) begin
+            latency_samples++;
+            if (cycle - start > latency_largest)
+              latency_largest = cycle - start;
+          end
+        end
+      end
+      if (result_fire) begin
+        transfer_cycle.push_back(cycle);
+        offer_open = 1'b0;
+      end
+
+      // Follow SINK_WAIT
+      if (reset_acted && e_res_valid_s && !e_res_ready_s)
+        sink_wait_model = 1'b1;
+    end
+  end
+
+  task automatic report_latency();
+    if (latency_samples == 0)
+      $display("[%0d] no result latency measured", cycle);
+    else
+      $display("[%0d] largest result latency %0d cycles over %0d results, from the last beat (or edge set, if later) to the result offered; bound %0d",
+               cycle, latency_largest, latency_samples, RESULT_BOUND);
+  endtask
+
   // Edge source
   int edge_index = 0;
   int edge_total = 0;
@@ -1093,6 +1181,10 @@
       queue_read(ADDR_CTRL, 32'hFFFF_FFFF, {31'h0, frame_enable}, "CTRL at the end");
     end
     queue_read(ADDR_ID, 32'hFFFF_FFFF, BLOCK_ID, "ID");
+    if (ready_pct == 100)
+      queue_read(ADDR_EVENTS, 32'hFFFF_FFFF, 32'h0, "EVENTS with a sink that is always ready");
+    else
+      queue_read(ADDR_EVENTS, ~EVENT_BACKLOG, {31'h0, sink_wait_model}, "EVENTS.SINK_WAIT under random ready");
     drain_queue();
     check_drop_counters();
     check_stalls();
@@ -1108,6 +1200,7 @@
     if (results_received != expect_count)
       report_error($sformatf("%0d results received, %0d expected", results_received, expect_count));
     $display("[%0d] case %s done", cycle, name);
+    report_latency();
   endtask
 
   // A compared drop flag needs a count behind it
@@ -1150,6 +1243,7 @@
     queue_read(ADDR_POINTS_DROPPED, 32'hFFFF_FFFF, 32'h0, "POINTS_DROPPED reset");
     queue_read(ADDR_EDGES_DROPPED, 32'hFFFF_FFFF, 32'h0, "EDGES_DROPPED reset");
     queue_read(ADDR_FRAMING_ERRORS, 32'hFFFF_FFFF, 32'h0, "FRAMING_ERRORS reset");
+    queue_read(ADDR_EVENTS, 32'hFFFF_FFFF, 32'h0, "EVENTS reset");
     queue_read(8'h05, 32'hFFFF_FFFF, 32'h0, "unlisted 0x05");
 
     // Write every bit and read back the implemented ones
@@ -1162,6 +1256,7 @@
     queue_write(ADDR_STATUS, 32'hFFFF_FFFF, "STATUS write");
     queue_write(8'h0E, 32'hFFFF_FFFF, "unlisted 0x0E write");
     queue_write(8'hFF, 32'hFFFF_FFFF, "unlisted 0xFF write");
+    queue_write(ADDR_EVENTS, 32'hFFFF_FFFF, "EVENTS ones");
     queue_read(ADDR_MAG_THRESHOLD, 32'hFFFF_FFFF, 32'h1FFF, "MAG_THRESHOLD width");
     queue_read(ADDR_WEIGHT_SCALE, 32'hFFFF_FFFF, 32'hFF, "WEIGHT_SCALE width");
     queue_read(ADDR_CAPTURE, 32'hFFFF_FFFF, 32'h1FF, "CAPTURE width");
@@ -1171,6 +1266,7 @@
     queue_read(ADDR_STATUS, 32'hFFFF_FFFF, 32'h0, "STATUS read only");
     queue_read(8'h0E, 32'hFFFF_FFFF, 32'h0, "unlisted 0x0E");
     queue_read(8'hFF, 32'hFFFF_FFFF, 32'h0, "unlisted 0xFF");
+    queue_read(ADDR_EVENTS, 32'hFFFF_FFFF, 32'h0, "EVENTS after a write of ones");
 
     // Write distinct patterns
     queue_write(ADDR_MAG_THRESHOLD, 32'h0AAA, "MAG_THRESHOLD pattern");
