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
@@ -39,6 +40,14 @@
   localparam logic [31:0] RESET_CAPTURE = 32'd128;
   localparam logic [31:0] RESET_K = 32'd12;
 
+  // EVENTS bits and the result bound
+  localparam logic [31:0] EVENT_SINK_WAIT = 32'h1;
+  localparam logic [31:0] EVENT_BACKLOG = 32'h2;
+  localparam int RESULT_BOUND = 5200;
+  localparam int BACKLOG_LIMIT = 20000;
+  localparam int EVENTS_TILES = 7;
+  localparam int SHORT_HOLD = 4;
+
   // Result fields
   localparam int BIT_CONVERGED = 52;
   localparam int BIT_SINGULAR = 53;
@@ -106,6 +115,7 @@
   int ready_pct = 100;
   int seed = 1;
   real period_ns = 1.0;
+  bit events_run = 1'b0;
 
   // Bench state
   longint unsigned cycle = 0;
@@ -695,6 +705,108 @@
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
+  longint unsigned trace_from = '1;
+  int trace_count = 0;
+  longint unsigned trace_first = 0;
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
+      if (reset_acted && e_res_valid_s && !e_res_ready_s) begin
+        sink_wait_model = 1'b1;
+        if (cycle >= trace_from) begin
+          if (trace_count == 0)
+            trace_first = cycle;
+          trace_count++;
+        end
+      end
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
+  // Plan the sink: ready from cycle sink_ready_from on, except in
+  // sink_low_cycle. ready_pct is set at the falling edge, because the sink
+  // draws ready at the next rising edge for the cycle after it.
+  bit sink_planned = 1'b0;
+  longint unsigned sink_ready_from = '1;
+  longint unsigned sink_low_cycle = 0;
+
+  always @(negedge core_clk)
+    if (sink_planned)
+      ready_pct = (cycle + 2 >= sink_ready_from && cycle + 2 != sink_low_cycle) ? 100 : 0;
+
   // Edge source
   int edge_index = 0;
   int edge_total = 0;
@@ -983,6 +1095,8 @@
         name = "";
       end else
         name = {name, case_name.substr(index, index)};
+    if (events_run)
+      events_test();
     if (have_tile_cycles)
       $display("FIGURE tile_cycles %0d", tile_cycles_figure);
     $display("FIGURE cycles %0d", cycle);
@@ -1093,6 +1207,10 @@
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
@@ -1108,6 +1226,7 @@
     if (results_received != expect_count)
       report_error($sformatf("%0d results received, %0d expected", results_received, expect_count));
     $display("[%0d] case %s done", cycle, name);
+    report_latency();
   endtask
 
   // A compared drop flag needs a count behind it
@@ -1150,6 +1269,7 @@
     queue_read(ADDR_POINTS_DROPPED, 32'hFFFF_FFFF, 32'h0, "POINTS_DROPPED reset");
     queue_read(ADDR_EDGES_DROPPED, 32'hFFFF_FFFF, 32'h0, "EDGES_DROPPED reset");
     queue_read(ADDR_FRAMING_ERRORS, 32'hFFFF_FFFF, 32'h0, "FRAMING_ERRORS reset");
+    queue_read(ADDR_EVENTS, 32'hFFFF_FFFF, 32'h0, "EVENTS reset");
     queue_read(8'h05, 32'hFFFF_FFFF, 32'h0, "unlisted 0x05");
 
     // Write every bit and read back the implemented ones
@@ -1162,6 +1282,7 @@
     queue_write(ADDR_STATUS, 32'hFFFF_FFFF, "STATUS write");
     queue_write(8'h0E, 32'hFFFF_FFFF, "unlisted 0x0E write");
     queue_write(8'hFF, 32'hFFFF_FFFF, "unlisted 0xFF write");
+    queue_write(ADDR_EVENTS, 32'hFFFF_FFFF, "EVENTS ones");
     queue_read(ADDR_MAG_THRESHOLD, 32'hFFFF_FFFF, 32'h1FFF, "MAG_THRESHOLD width");
     queue_read(ADDR_WEIGHT_SCALE, 32'hFFFF_FFFF, 32'hFF, "WEIGHT_SCALE width");
     queue_read(ADDR_CAPTURE, 32'hFFFF_FFFF, 32'h1FF, "CAPTURE width");
@@ -1171,6 +1292,7 @@
     queue_read(ADDR_STATUS, 32'hFFFF_FFFF, 32'h0, "STATUS read only");
     queue_read(8'h0E, 32'hFFFF_FFFF, 32'h0, "unlisted 0x0E");
     queue_read(8'hFF, 32'hFFFF_FFFF, 32'h0, "unlisted 0xFF");
+    queue_read(ADDR_EVENTS, 32'hFFFF_FFFF, 32'h0, "EVENTS after a write of ones");
 
     // Write distinct patterns
     queue_write(ADDR_MAG_THRESHOLD, 32'h0AAA, "MAG_THRESHOLD pattern");
@@ -1413,6 +1535,293 @@
     end
   endtask
 
+  // EVENTS against a held sink, a clear and both resets
+  longint unsigned clear_edge_one = 0;
+
+  task automatic read_events(input logic [31:0] expected, input string label, output logic [31:0] value);
+    bit done;
+    port_take();
+    port_access(1'b0, ADDR_EVENTS, '0, value, done);
+    port_give();
+    $display("[%0d] EVENTS 0x%08h, %s", cycle, value, label);
+    if (!done)
+      report_error($sformatf("%s: read of EVENTS abandoned", label));
+    else
+      check_read(label, ADDR_EVENTS, 32'hFFFF_FFFF, expected, value);
+  endtask
+
+  task automatic write_events(input logic [31:0] data, input string label);
+    logic [31:0] value;
+    bit done;
+    port_take();
+    port_access(1'b1, ADDR_EVENTS, data, value, done);
+    port_give();
+    $display("[%0d] EVENTS written 0x%08h, %s", cycle, data, label);
+    if (!done)
+      report_error($sformatf("%s: write of EVENTS abandoned", label));
+  endtask
+
+  task automatic wait_offer(input int index);
+    while (offer_cycle.size() <= index)
+      @(negedge core_clk);
+  endtask
+
+  task automatic wait_transfer(input int index);
+    while (transfer_cycle.size() <= index)
+      @(negedge core_clk);
+  endtask
+
+  // Stream the case's tiles in turn, back to back
+  task automatic events_source();
+    int tile;
+    for (int block_tile = 0; block_tile < EVENTS_TILES; block_tile++) begin
+      tile = block_tile % tile_count;
+      read_header(tile);
+      prepare_tile(tile);
+      for (int beat = 0; beat < header_beats; beat++)
+        send_beat(beat);
+      $display("[%0d] tile %0d sent (case tile %0d)", cycle, block_tile, tile);
+    end
+    w_pix_valid <= 1'b0;
+  endtask
+
+  // Start the edge sets again from the first once the case's sets are sent
+  task automatic events_edges();
+    while (edge_index < set_start[tile_count])
+      @(negedge core_clk);
+    edge_total = set_start[EVENTS_TILES - tile_count];
+    edge_jump_index = set_start[0];
+    edge_jump = 1'b1;
+  endtask
+
+  // Keep a result waiting until the next one has surely finished
+  task automatic hold_for_backlog(input int held);
+    longint unsigned start;
+    logic [31:0] value;
+    bit done;
+    wait_offer(held);
+    $display("[%0d] result %0d offered and held", cycle, held);
+    read_events(EVENT_SINK_WAIT, $sformatf("result %0d held alone: SINK_WAIT set, BACKLOG clear", held), value);
+
+    // Wait out the bound from the next tile's last beat and edge set
+    while (tile_end_cycle.size() <= held + 1 || edge_set_cycle.size() <= held + 1)
+      @(negedge core_clk);
+    start = offer_cycle[held];
+    if (tile_end_cycle[held + 1] > start)
+      start = tile_end_cycle[held + 1];
+    if (edge_set_cycle[held + 1] > start)
+      start = edge_set_cycle[held + 1];
+    $display("[%0d] tile %0d ended in cycle %0d, its edge set in cycle %0d: result %0d is finished by cycle %0d",
+             cycle, held + 1, tile_end_cycle[held + 1], edge_set_cycle[held + 1], held + 1, start + RESULT_BOUND);
+    while (cycle < start + RESULT_BOUND)
+      @(negedge core_clk);
+    read_events(EVENT_SINK_WAIT | EVENT_BACKLOG,
+                $sformatf("result %0d held past the bound of result %0d: BACKLOG set", held, held + 1), value);
+
+    // Read on until BACKLOG sets, to go on with the test and to show how late it is
+    while (value[1] !== 1'b1) begin
+      if (cycle > start + BACKLOG_LIMIT)
+        abort_run($sformatf("BACKLOG still clear %0d cycles after tile %0d ended", cycle - start, held + 1));
+      port_take();
+      port_access(1'b0, ADDR_EVENTS, '0, value, done);
+      port_give();
+    end
+    $display("[%0d] BACKLOG set, read %0d cycles after tile %0d ended with its edge set", cycle, cycle - start, held + 1);
+  endtask
+
+  // Clear SINK_WAIT with a one-cycle event placed at offset from the access
+  // cycle. The held result is taken in cycle T, the finished one is offered
+  // from T+2, and ready is low in T+2 alone.
+  task automatic clear_trial(input int held, input int offset);
+    longint unsigned period;
+    longint unsigned access_cycle;
+    longint unsigned event_cycle;
+    longint unsigned take_cycle;
+    logic [31:0] value;
+    logic [31:0] expected;
+    bit done;
+    string label;
+    label = offset < 0 ? "one cycle before" : offset == 0 ? "in" : "one cycle after";
+    label = {"event ", label, " the access cycle of a clear"};
+
+    // Count core_clk edges in a cfg_clk period
+    port_take();
+    period = cycle;
+    @(posedge cfg_clk);
+    period = cycle - period;
+
+    // Plan the access from this edge: edge 0 is the next and edge 1 the one after
+    access_cycle = cycle + 2 * period + 4;
+    event_cycle = access_cycle + longint'(offset);
+    take_cycle = event_cycle - 2;
+    trace_count = 0;
+    trace_from = take_cycle;
+    sink_low_cycle = event_cycle;
+    sink_ready_from = take_cycle;
+    $display("[%0d] %s: access cycle %0d, result %0d taken in cycle %0d, event in cycle %0d",
+             cycle, label, access_cycle, held, take_cycle, event_cycle);
+
+    // Raise the request at the falling edge of cfg_clk. Driven at a rising
+    // edge, it can be taken at that same edge in one of the simulators, which
+    // moves the access cycle a whole cfg_clk period earlier.
+    @(negedge cfg_clk);
+    s_cfg_write <= 1'b1;
+    s_cfg_addr <= ADDR_EVENTS;
+    s_cfg_wdata <= EVENT_SINK_WAIT;
+    s_cfg_req <= 1'b1;
+    @(posedge cfg_clk);
+    fork
+      begin
+        @(posedge cfg_clk);
+        clear_edge_one = cycle;
+      end
+    join_none
+    port_access(1'b1, ADDR_EVENTS, EVENT_SINK_WAIT, value, done);
+    port_give();
+    if (!done)
+      report_error($sformatf("%s: write of EVENTS abandoned", label));
+    wait_transfer(held + 1);
+    sink_ready_from = '1;
+    sink_low_cycle = 0;
+
+    // Check that the access and the event fell where planned
+    if (clear_edge_one + 4 != access_cycle)
+      report_error($sformatf("%s: cfg_clk edge 1 in cycle %0d gives access cycle %0d, planned %0d",
+                             label, clear_edge_one, clear_edge_one + 4, access_cycle));
+    if (transfer_cycle[held] != take_cycle || offer_cycle[held + 1] != event_cycle
+        || transfer_cycle[held + 1] != event_cycle + 1 || trace_count != 1 || trace_first != event_cycle)
+      report_error($sformatf("%s: result %0d taken in %0d, result %0d offered in %0d and taken in %0d, %0d event cycles from %0d; planned %0d, %0d, %0d and one event in %0d",
+                             label, held, transfer_cycle[held], held + 1, offer_cycle[held + 1],
+                             transfer_cycle[held + 1], trace_count, trace_first,
+                             take_cycle, event_cycle, event_cycle + 1, event_cycle));
+    else
+      $display("[%0d] %s: result %0d offered in cycle %0d, one event, as planned", cycle, label,
+               held + 1, event_cycle);
+
+    // Expect the set to win in the access cycle and BACKLOG to stay
+    expected = EVENT_BACKLOG | (offset >= 0 ? EVENT_SINK_WAIT : 32'h0);
+    read_events(expected, label, value);
+  endtask
+
+  // Keep both bits over a cfg reset, with an access in the first cycle after it
+  task automatic cfg_reset_events();
+    logic [31:0] value;
+    bit done;
+    string access;
+    for (int round = 0; round < 2; round++) begin
+      access = round == 0 ? "read" : "clear";
+      port_take();
+      $display("[%0d] cfg reset with both EVENTS bits set, then a %s", cycle, access);
+      cfg_rst_n <= 1'b0;
+      repeat (4) @(posedge cfg_clk);
+      cfg_rst_n <= 1'b1;
+      if (round == 0) begin
+        port_access(1'b0, ADDR_EVENTS, '0, value, done);
+        port_give();
+        $display("[%0d] EVENTS 0x%08h in the first access after the cfg reset", cycle, value);
+        if (!done)
+          report_error("read of EVENTS in the first cycle after a cfg reset abandoned");
+        else
+          check_read("EVENTS after a cfg reset", ADDR_EVENTS, 32'hFFFF_FFFF, EVENT_SINK_WAIT | EVENT_BACKLOG, value);
+      end else begin
+        port_access(1'b1, ADDR_EVENTS, EVENT_SINK_WAIT | EVENT_BACKLOG, value, done);
+        port_give();
+        if (!done)
+          report_error("write of EVENTS in the first cycle after a cfg reset abandoned");
+        read_events(32'h0, "cleared by a write in the first cycle after a cfg reset", value);
+      end
+    end
+  endtask
+
+  task automatic events_test();
+    logic [63:0] original [$];
+    logic [31:0] value;
+    bit done;
+    $display("[%0d] EVENTS test", cycle);
+    load_case("workload");
+
+    // Expect the case's results again under the tile numbers of the block
+    for (int index = 0; index < 2 * tile_count; index++)
+      original.push_back(expect_words[index]);
+    for (int tile = 0; tile < EVENTS_TILES; tile++) begin
+      expect_words[2 * tile] = {7'(tile), original[2 * (tile % tile_count)][56:0]};
+      expect_words[2 * tile + 1] = original[2 * (tile % tile_count) + 1];
+    end
+    expect_count = EVENTS_TILES;
+    results_received = 0;
+    cycle_limit = cycle + 64'd400000;
+    idle_allowance = 0;
+    stall_window = -1;
+
+    // Start with the sink holding and both sources running
+    sink_ready_from = '1;
+    sink_low_cycle = 0;
+    sink_planned = 1'b1;
+    reset_both();
+    write_initial_configuration();
+    start_epoch();
+    edge_total = set_start[tile_count];
+    enable_and_start(0);
+    fork
+      events_source();
+      events_edges();
+    join_none
+
+    // Hold result 0 for a few cycles
+    trace_count = 0;
+    trace_from = 0;
+    wait_offer(0);
+    sink_ready_from = offer_cycle[0] + SHORT_HOLD;
+    wait_transfer(0);
+    sink_ready_from = '1;
+    $display("[%0d] result 0 offered in cycle %0d and taken in cycle %0d", cycle, offer_cycle[0], transfer_cycle[0]);
+    if (transfer_cycle[0] != offer_cycle[0] + SHORT_HOLD || trace_count != SHORT_HOLD)
+      report_error($sformatf("result 0 taken %0d cycles after its offer with %0d event cycles, planned %0d",
+                             transfer_cycle[0] - offer_cycle[0], trace_count, SHORT_HOLD));
+    read_events(EVENT_SINK_WAIT, "result 0 held for a few cycles: SINK_WAIT set, BACKLOG clear", value);
+    write_events(EVENT_BACKLOG, "clear BACKLOG alone");
+    read_events(EVENT_SINK_WAIT, "SINK_WAIT left set", value);
+    write_events(EVENT_SINK_WAIT, "clear SINK_WAIT");
+    read_events(32'h0, "both clear", value);
+
+    // Hold result 1 behind result 2, then clear just after an event
+    hold_for_backlog(1);
+    clear_trial(1, -1);
+    write_events(EVENT_SINK_WAIT | EVENT_BACKLOG, "clear both");
+    read_events(32'h0, "both clear", value);
+
+    // Hold result 3 behind result 4, clear in the cycle of an event, reset cfg
+    hold_for_backlog(3);
+    clear_trial(3, 0);
+    cfg_reset_events();
+
+    // Hold result 5 behind result 6, clear just before an event, reset the core
+    hold_for_backlog(5);
+    clear_trial(5, 1);
+    if (results_received != EVENTS_TILES)
+      report_error($sformatf("%0d results received in the EVENTS test, %0d expected", results_received, EVENTS_TILES));
+    report_latency();
+
+    // Reset the core with both bits set and read them in the first cycle after
+    port_take();
+    $display("[%0d] core reset with both EVENTS bits set", cycle);
+    @(posedge core_clk);
+    core_rst_n <= 1'b0;
+    repeat (8) @(posedge core_clk);
+    core_rst_n <= 1'b1;
+    @(posedge cfg_clk);
+    port_access(1'b0, ADDR_EVENTS, '0, value, done);
+    port_give();
+    $display("[%0d] EVENTS 0x%08h in the first access after the core reset", cycle, value);
+    if (!done)
+      report_error("read of EVENTS in the first cycle after a core reset abandoned");
+    else
+      check_read("EVENTS after a core reset", ADDR_EVENTS, 32'hFFFF_FFFF, 32'h0, value);
+    sink_planned = 1'b0;
+    ready_pct = 100;
+    $display("[%0d] EVENTS test done", cycle);
+  endtask
+
   // Main sequence
   initial begin
     logic [31:0] seed_word;
@@ -1421,6 +1830,7 @@
     void'($value$plusargs("valid_pct=%d", valid_pct));
     void'($value$plusargs("ready_pct=%d", ready_pct));
     void'($value$plusargs("seed=%d", seed));
+    events_run = $test$plusargs("events");
     if (valid_pct < 1 || valid_pct > 100 || ready_pct < 1 || ready_pct > 100)
       abort_run("valid_pct and ready_pct must lie in 1 to 100");
     seed_word = 32'(seed);
@@ -1439,6 +1849,8 @@
         cfg_reset_test();
       if (test_name != "cfg_reset")
         core_reset_port_test();
+      if (events_run)
+        events_test();
       repeat (200) @(posedge core_clk);
       $display("[%0d] %0d register accesses completed", cycle, accesses_done);
       $display("FIGURE cycles %0d", cycle);
