// Franeker-ALN top-level testbench

`timescale 1ns / 1ps

module aln_tb;

  localparam int TILE_BEATS = 32768;
  localparam int SCENE_WORDS = 1 << 16;
  localparam int EDGE_WORDS = 1 << 17;
  localparam int REG_WORDS = 4096;
  localparam int EXPECT_WORDS = 4096;
  localparam int MAX_TILES = 256;
  localparam int MAX_RECTS = 4096;
  localparam int IDLE_LIMIT = 200000;
  localparam int ACCESS_LIMIT = 2000;
  localparam int MAX_MISMATCHES = 8;

  localparam logic [31:0] TILE_BEFORE_START = 32'hFFFFFFFE;
  localparam logic [31:0] TILE_END_OF_LIST = 32'hFFFFFFFF;
  localparam logic [31:0] NO_LAST = 32'hFFFFFFFF;

  // Register map and reset values
  localparam logic [7:0] ADDR_CTRL = 8'h00;
  localparam logic [7:0] ADDR_MAG_THRESHOLD = 8'h01;
  localparam logic [7:0] ADDR_WEIGHT_SCALE = 8'h02;
  localparam logic [7:0] ADDR_CAPTURE = 8'h03;
  localparam logic [7:0] ADDR_K = 8'h04;
  localparam logic [7:0] ADDR_STATUS = 8'h08;
  localparam logic [7:0] ADDR_TILES = 8'h09;
  localparam logic [7:0] ADDR_POINTS_DROPPED = 8'h0A;
  localparam logic [7:0] ADDR_EDGES_DROPPED = 8'h0B;
  localparam logic [7:0] ADDR_FRAMING_ERRORS = 8'h0C;
  localparam logic [7:0] ADDR_ID = 8'h0F;
  localparam logic [31:0] BLOCK_ID = 32'h414C4E01;
  localparam logic [31:0] RESET_MAG_THRESHOLD = 32'd256;
  localparam logic [31:0] RESET_WEIGHT_SCALE = 32'd16;
  localparam logic [31:0] RESET_CAPTURE = 32'd128;
  localparam logic [31:0] RESET_K = 32'd12;

  // Result fields
  localparam int BIT_CONVERGED = 52;
  localparam int BIT_SINGULAR = 53;
  localparam int BIT_POINTS_DROPPED = 54;
  localparam int BIT_EDGES_DROPPED = 55;
  localparam int BIT_FRAMING_ERROR = 56;

  // Ports
  logic core_clk = 1'b0;
  logic cfg_clk = 1'b0;
  logic core_rst_n = 1'b0;
  logic cfg_rst_n = 1'b0;
  logic w_pix_valid = 1'b0;
  logic w_pix_ready;
  logic [79:0] w_pix_data = '0;
  logic w_pix_last = 1'b0;
  logic n_edge_valid = 1'b0;
  logic n_edge_ready;
  logic [71:0] n_edge_data = '0;
  logic n_edge_last = 1'b0;
  logic e_res_valid;
  logic e_res_ready = 1'b0;
  logic [63:0] e_res_data;
  logic s_cfg_req = 1'b0;
  logic s_cfg_write = 1'b0;
  logic [7:0] s_cfg_addr = '0;
  logic [31:0] s_cfg_wdata = '0;
  logic s_cfg_ack;
  logic [31:0] s_cfg_rdata;
  logic scan_en = 1'b0;
  logic [15:0] scan_in = '0;
  logic [15:0] scan_out;

  aln dut (
    .core_clk(core_clk),
    .cfg_clk(cfg_clk),
    .core_rst_n(core_rst_n),
    .cfg_rst_n(cfg_rst_n),
    .w_pix_valid(w_pix_valid),
    .w_pix_ready(w_pix_ready),
    .w_pix_data(w_pix_data),
    .w_pix_last(w_pix_last),
    .n_edge_valid(n_edge_valid),
    .n_edge_ready(n_edge_ready),
    .n_edge_data(n_edge_data),
    .n_edge_last(n_edge_last),
    .e_res_valid(e_res_valid),
    .e_res_ready(e_res_ready),
    .e_res_data(e_res_data),
    .s_cfg_req(s_cfg_req),
    .s_cfg_write(s_cfg_write),
    .s_cfg_addr(s_cfg_addr),
    .s_cfg_wdata(s_cfg_wdata),
    .s_cfg_ack(s_cfg_ack),
    .s_cfg_rdata(s_cfg_rdata),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // Run options
  string case_name = "";
  string test_name = "";
  int valid_pct = 100;
  int ready_pct = 100;
  int seed = 1;
  real period_ns = 1.0;

  // Bench state
  longint unsigned cycle = 0;
  int errors = 0;
  int mismatches = 0;
  longint unsigned idle_cycles = 0;
  longint unsigned cycle_limit = 64'd4000000;
  longint unsigned idle_allowance = 0;

  // Clocks
  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    forever #(period_ns / 2.0) core_clk = ~core_clk;
  end

  // Start cfg_clk at an odd offset so that its edges never meet core_clk edges.
  initial begin
    #1.37;
    forever #2.0 cfg_clk = ~cfg_clk;
  end

  // Error reporting
  task automatic report_error(input string message);
    errors++;
    $display("[%0d] ERROR %s", cycle, message);
    if (errors >= 20)
      finish_run();
  endtask

  task automatic finish_run();
    $display("[%0d] %0d errors, %0d result mismatches", cycle, errors, mismatches);
    if (errors == 0 && mismatches == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL");
    $finish;
  endtask

  task automatic abort_run(input string message);
    errors++;
    $display("[%0d] ERROR %s", cycle, message);
    finish_run();
  endtask

  // Random patterns, one generator per stream
  logic [31:0] random_state [3];

  function automatic bit roll(input int stream, input int percent);
    logic [31:0] state;
    state = random_state[stream];
    state = state ^ (state << 13);
    state = state ^ (state >> 17);
    state = state ^ (state << 5);
    random_state[stream] = state;
    return (state % 100) < percent;
  endfunction

  // Case files
  logic [31:0] scene [0:SCENE_WORDS-1];
  logic [75:0] edge_words [0:EDGE_WORDS-1];
  logic [31:0] reg_words [0:REG_WORDS-1];
  logic [63:0] expect_words [0:EXPECT_WORDS-1];
  int tile_count = 0;
  int tile_base [MAX_TILES];
  int set_start [MAX_TILES + 1];
  int reg_count = 0;
  int expect_count = 0;
  bit regs_touch_ctrl = 1'b0;

  function automatic bit file_exists(input string path);
    int handle;
    handle = $fopen(path, "r");
    if (handle == 0)
      return 1'b0;
    $fclose(handle);
    return 1'b1;
  endfunction

  task automatic load_case(input string name);
    string folder;
    int position;
    int index;
    folder = {"tests/cases/", name, "/"};
    foreach (expect_words[i])
      expect_words[i] = '0;
    foreach (reg_words[i])
      reg_words[i] = TILE_END_OF_LIST;
    if (!file_exists({folder, "scene.hex"}) || !file_exists({folder, "edges.hex"})
        || !file_exists({folder, "regs.hex"}) || !file_exists({folder, "expect.hex"}))
      abort_run({"missing case files in ", folder});
    $readmemh({folder, "scene.hex"}, scene);
    $readmemh({folder, "edges.hex"}, edge_words);
    $readmemh({folder, "regs.hex"}, reg_words);
    $readmemh({folder, "expect.hex"}, expect_words);

    // Index the source tiles
    tile_count = int'(scene[0]);
    if (tile_count < 1 || tile_count > MAX_TILES)
      abort_run($sformatf("scene.hex holds %0d tiles", tile_count));
    position = 1;
    for (int tile = 0; tile < tile_count; tile++) begin
      tile_base[tile] = position;
      position += 10 + 4 * int'(scene[position]);
      if (position > SCENE_WORDS || int'(scene[tile_base[tile]]) > MAX_RECTS)
        abort_run("scene.hex is larger than the bench allows");
    end

    // Index the edge sets
    index = 0;
    for (int tile = 0; tile < tile_count; tile++) begin
      set_start[tile] = index;
      while (index < EDGE_WORDS && edge_words[index][72] == 1'b0)
        index++;
      index++;
      if (index > EDGE_WORDS)
        abort_run($sformatf("edges.hex ends before edge set %0d", tile));
    end
    set_start[tile_count] = index;

    // Count register writes and results
    while (reg_count * 4 < REG_WORDS && reg_words[reg_count * 4] != TILE_END_OF_LIST) begin
      if (reg_words[reg_count * 4 + 2][7:0] == ADDR_CTRL)
        regs_touch_ctrl = 1'b1;
      reg_count++;
    end
    while (expect_count * 2 < EXPECT_WORDS && expect_words[expect_count * 2 + 1] != '0)
      expect_count++;
    $display("case %s: %0d tiles, %0d edge words, %0d register writes, %0d results",
             name, tile_count, index, reg_count, expect_count);
  endtask

  // Tile header fields
  function automatic logic [31:0] header(input int tile, input int field);
    return scene[tile_base[tile] + field];
  endfunction

  // Pixel rendering
  int rect_count = 0;
  longint rect_x0 [MAX_RECTS];
  longint rect_y0 [MAX_RECTS];
  longint rect_x1 [MAX_RECTS];
  longint rect_y1 [MAX_RECTS];
  int active_count = 0;
  int active_rect [MAX_RECTS];
  int active_cover [MAX_RECTS];
  int active_row = -1;
  int unsigned render_lo;
  int unsigned render_hi;
  int unsigned render_mask;
  int unsigned render_seed;

  // Take coverage on signed corners, because rectangles may reach past the tile.
  function automatic int coverage(input longint low, input longint high, input int pixel);
    longint left;
    longint right;
    longint width;
    left = 16 * longint'(pixel);
    right = left + 16;
    if (high < right)
      right = high;
    if (low > left)
      left = low;
    width = right - left;
    if (width < 0)
      width = 0;
    if (width > 16)
      width = 16;
    return int'(width);
  endfunction

  task automatic prepare_tile(input int tile);
    int base;
    base = tile_base[tile];
    rect_count = int'(scene[base]);
    render_lo = scene[base + 1];
    render_hi = scene[base + 2];
    render_mask = scene[base + 3];
    render_seed = scene[base + 4];
    for (int rect = 0; rect < rect_count; rect++) begin
      rect_x0[rect] = longint'(signed'(scene[base + 10 + 4 * rect]));
      rect_y0[rect] = longint'(signed'(scene[base + 11 + 4 * rect]));
      rect_x1[rect] = longint'(signed'(scene[base + 12 + 4 * rect]));
      rect_y1[rect] = longint'(signed'(scene[base + 13 + 4 * rect]));
    end
    active_row = -1;
  endtask

  function automatic void prepare_row(input int row);
    int height;
    active_count = 0;
    for (int rect = 0; rect < rect_count; rect++) begin
      height = coverage(rect_y0[rect], rect_y1[rect], row);
      if (height != 0) begin
        active_rect[active_count] = rect;
        active_cover[active_count] = height;
        active_count++;
      end
    end
    active_row = row;
  endfunction

  function automatic logic [79:0] render_beat(input int beat);
    logic [79:0] data;
    int row;
    int column;
    int unsigned area;
    int unsigned level;
    int unsigned hash;
    int unsigned pixel;
    row = beat >> 6;
    if (row != active_row)
      prepare_row(row);
    for (int lane = 0; lane < 8; lane++) begin
      column = 8 * (beat & 63) + lane;
      area = 0;
      for (int item = 0; item < active_count; item++)
        area += coverage(rect_x0[active_rect[item]], rect_x1[active_rect[item]], column)
                * active_cover[item];
      if (area > 256)
        area = 256;
      level = render_lo + (((render_hi - render_lo) * area) >> 8);
      hash = render_seed ^ (int'(column) * 32'h9E3779B1) ^ (int'(row) * 32'h85EBCA77);
      hash = (hash ^ (hash >> 15)) * 32'h2C1B3C6D;
      hash = hash ^ (hash >> 13);
      pixel = level + (hash & render_mask);
      if (pixel > 1023)
        pixel = 1023;
      data[10 * lane +: 10] = pixel[9:0];
    end
    return data;
  endfunction

  // Register port driver
  typedef struct {
    bit write;
    logic [7:0] address;
    logic [31:0] data;
    bit check;
    logic [31:0] mask;
    logic [31:0] expected;
    string label;
  } access_t;

  access_t access_queue [$];
  bit port_busy = 1'b0;
  bit port_abort = 1'b0;
  int accesses_done = 0;

  // Perform one four-phase access, starting at the current cfg_clk edge.
  task automatic port_access(input bit write, input logic [7:0] address, input logic [31:0] data,
                             output logic [31:0] read_data, output bit done);
    int waited;
    done = 1'b0;
    read_data = '0;
    s_cfg_write <= write;
    s_cfg_addr <= address;
    s_cfg_wdata <= write ? data : 32'h0;
    s_cfg_req <= 1'b1;
    waited = 0;
    forever begin
      @(posedge cfg_clk);
      if (port_abort)
        break;
      if (s_cfg_ack) begin
        read_data = s_cfg_rdata;
        done = 1'b1;
        break;
      end
      waited++;
      if (waited > ACCESS_LIMIT)
        abort_run($sformatf("no s_cfg_ack for the access to 0x%02h", address));
    end
    s_cfg_req <= 1'b0;
    if (done) begin
      waited = 0;
      do begin
        @(posedge cfg_clk);
        waited++;
        if (waited > ACCESS_LIMIT)
          abort_run($sformatf("s_cfg_ack stays high after the access to 0x%02h", address));
      end while (s_cfg_ack && !port_abort);
      accesses_done++;
      if (write && read_data != 32'h0)
        report_error($sformatf("s_cfg_rdata 0x%08h on a write to 0x%02h, expected 0",
                               read_data, address));
    end
  endtask

  // Take the port, waiting at cfg_clk edges while another thread holds it.
  task automatic port_take();
    @(posedge cfg_clk);
    while (port_busy)
      @(posedge cfg_clk);
    port_busy = 1'b1;
  endtask

  task automatic port_give();
    port_busy = 1'b0;
  endtask

  task automatic check_read(input string label, input logic [7:0] address, input logic [31:0] mask,
                            input logic [31:0] expected, input logic [31:0] value);
    if ((value & mask) != (expected & mask))
      report_error($sformatf("%s: register 0x%02h read 0x%08h, expected 0x%08h under mask 0x%08h",
                             label, address, value, expected, mask));
  endtask

  // Serve queued accesses in order
  initial begin
    access_t item;
    logic [31:0] value;
    bit done;
    forever begin
      @(posedge cfg_clk);
      if (access_queue.size() != 0 && !port_busy) begin
        port_busy = 1'b1;
        item = access_queue[0];
        port_access(item.write, item.address, item.data, value, done);
        if (!done)
          report_error($sformatf("%s: access to 0x%02h abandoned", item.label, item.address));
        else if (item.check)
          check_read(item.label, item.address, item.mask, item.expected, value);
        void'(access_queue.pop_front());
        port_busy = 1'b0;
      end
    end
  end

  task automatic queue_write(input logic [7:0] address, input logic [31:0] data, input string label);
    access_t item;
    item.write = 1'b1;
    item.address = address;
    item.data = data;
    item.check = 1'b0;
    item.mask = '0;
    item.expected = '0;
    item.label = label;
    access_queue.push_back(item);
  endtask

  task automatic queue_read(input logic [7:0] address, input logic [31:0] mask,
                            input logic [31:0] expected, input string label);
    access_t item;
    item.write = 1'b0;
    item.address = address;
    item.data = '0;
    item.check = 1'b1;
    item.mask = mask;
    item.expected = expected;
    item.label = label;
    access_queue.push_back(item);
  endtask

  task automatic drain_queue();
    while (access_queue.size() != 0 || port_busy)
      @(posedge core_clk);
  endtask

  // Register port monitor
  bit port_pending = 1'b0;
  int port_request_edges = 0;
  int cfg_reset_edges = 0;
  logic port_ack_seen = 1'b0;
  logic port_req_seen = 1'b0;
  logic [31:0] port_rdata_seen = '0;
  logic [31:0] port_rdata_held = '0;
  bit port_rdata_cleared = 1'b0;

  always @(posedge cfg_clk) begin
    if (!cfg_rst_n) begin
      cfg_reset_edges++;
      if (cfg_reset_edges > 3 && s_cfg_ack)
        report_error("s_cfg_ack high during cfg reset");
      if (cfg_reset_edges > 3 && s_cfg_rdata != 32'd0)
        report_error("s_cfg_rdata not cleared by the cfg reset");
      if (cfg_reset_edges > 3)
        port_rdata_held = 32'd0;
      // A reset shorter than the synchroniser may or may not clear the read data
      port_rdata_cleared = 1'b1;
      port_pending = 1'b0;
    end else begin
      cfg_reset_edges = 0;
      if (s_cfg_ack && !port_ack_seen) begin
        if (!port_pending)
          report_error("s_cfg_ack rose without a request");
        else if (port_request_edges < 2)
          report_error($sformatf("s_cfg_ack rose %0d cfg_clk edges after the request",
                                 port_request_edges));
        port_pending = 1'b0;
      end
      if (s_cfg_ack && port_ack_seen && s_cfg_rdata != port_rdata_seen)
        report_error("s_cfg_rdata changed while s_cfg_ack was high");
      // Check the read data held between accesses
      if (port_rdata_cleared && s_cfg_rdata == 32'd0)
        port_rdata_held = 32'd0;
      if (!s_cfg_ack && !port_ack_seen && s_cfg_rdata != port_rdata_held)
        report_error($sformatf("s_cfg_rdata 0x%08h between accesses, expected the held 0x%08h",
                               s_cfg_rdata, port_rdata_held));
      if (s_cfg_ack && !port_ack_seen) begin
        port_rdata_held = s_cfg_rdata;
        port_rdata_cleared = 1'b0;
      end
      if (!s_cfg_ack && port_ack_seen && s_cfg_req && port_req_seen)
        report_error("s_cfg_ack fell while s_cfg_req was high");
      if (s_cfg_req && !port_req_seen) begin
        port_pending = 1'b1;
        port_request_edges = 0;
      end
      if (s_cfg_req && port_pending)
        port_request_edges++;
    end
    port_ack_seen = s_cfg_ack;
    port_req_seen = s_cfg_req;
    port_rdata_seen = s_cfg_rdata;
  end

  // Result sink
  int results_received = 0;
  int epoch_results = 0;
  int epoch_framing = 0;
  bit epoch_points_flag = 1'b0;
  bit epoch_edges_flag = 1'b0;

  always @(posedge core_clk)
    e_res_ready <= roll(2, ready_pct);

  function automatic string signed_field(input logic [15:0] value);
    return $sformatf("%0d", $signed(value));
  endfunction

  task automatic compare_result(input logic [63:0] value);
    logic [63:0] expected;
    logic [63:0] mask;
    logic [63:0] differ;
    if (results_received >= expect_count) begin
      report_error($sformatf("extra result 0x%016h after %0d expected", value, expect_count));
      return;
    end
    expected = expect_words[2 * results_received];
    mask = expect_words[2 * results_received + 1];
    differ = (value ^ expected) & mask;
    $display("[%0d] result %0d: tile %0d offset (%s, %s) inliers %0d rms %0d passes %0d status %05b%s",
             cycle, results_received, value[63:57], signed_field(value[15:0]),
             signed_field(value[31:16]), value[40:32], value[48:41], value[51:49], value[56:52],
             differ == '0 ? "" : " MISMATCH");
    if (differ != '0) begin
      mismatches++;
      if (mask[15:0] != '0 && differ[15:0] != '0)
        $display("  OFFSET_X  got %s expected %s", signed_field(value[15:0]), signed_field(expected[15:0]));
      if (differ[31:16] != '0)
        $display("  OFFSET_Y  got %s expected %s", signed_field(value[31:16]), signed_field(expected[31:16]));
      if (differ[40:32] != '0)
        $display("  INLIERS   got %0d expected %0d", value[40:32], expected[40:32]);
      if (differ[48:41] != '0)
        $display("  RMS       got %0d expected %0d", value[48:41], expected[48:41]);
      if (differ[51:49] != '0)
        $display("  PASSES    got %0d expected %0d", value[51:49], expected[51:49]);
      if (differ[BIT_CONVERGED])
        $display("  CONVERGED got %0d expected %0d", value[BIT_CONVERGED], expected[BIT_CONVERGED]);
      if (differ[BIT_SINGULAR])
        $display("  SINGULAR  got %0d expected %0d", value[BIT_SINGULAR], expected[BIT_SINGULAR]);
      if (differ[BIT_POINTS_DROPPED])
        $display("  POINTS_DROPPED got %0d expected %0d", value[BIT_POINTS_DROPPED],
                 expected[BIT_POINTS_DROPPED]);
      if (differ[BIT_EDGES_DROPPED])
        $display("  EDGES_DROPPED got %0d expected %0d", value[BIT_EDGES_DROPPED],
                 expected[BIT_EDGES_DROPPED]);
      if (differ[BIT_FRAMING_ERROR])
        $display("  FRAMING_ERROR got %0d expected %0d", value[BIT_FRAMING_ERROR],
                 expected[BIT_FRAMING_ERROR]);
      if (differ[63:57] != '0)
        $display("  TILE      got %0d expected %0d", value[63:57], expected[63:57]);
      if (mismatches >= MAX_MISMATCHES)
        finish_run();
    end
    epoch_results++;
    if (value[BIT_FRAMING_ERROR])
      epoch_framing++;
    if (value[BIT_POINTS_DROPPED] && mask[BIT_POINTS_DROPPED])
      epoch_points_flag = 1'b1;
    if (value[BIT_EDGES_DROPPED] && mask[BIT_EDGES_DROPPED])
      epoch_edges_flag = 1'b1;
  endtask

  // Core-side monitor
  logic [2:0] core_reset_samples = 3'b111;
  bit reset_acted = 1'b0;
  bit result_held = 1'b0;
  logic [63:0] result_held_data = '0;
  bit pixel_quiet = 1'b0;
  bit edge_quiet = 1'b0;
  bit pixel_fire;
  bit edge_fire;
  bit result_fire;
  bit in_reset;
  bit reset_near;
  event core_sampled;

  // Sample the handshakes at the falling edge, clear of ordering races at the rising edge
  logic w_pix_valid_s;
  logic w_pix_ready_s;
  logic n_edge_valid_s;
  logic n_edge_ready_s;
  logic e_res_valid_s;
  logic e_res_ready_s;
  logic [63:0] e_res_data_s;

  always @(negedge core_clk) begin
    w_pix_valid_s = w_pix_valid;
    w_pix_ready_s = w_pix_ready;
    n_edge_valid_s = n_edge_valid;
    n_edge_ready_s = n_edge_ready;
    e_res_valid_s = e_res_valid;
    e_res_ready_s = e_res_ready;
    e_res_data_s = e_res_data;
  end

  always @(posedge core_clk) begin
    cycle++;
    core_reset_samples = {core_reset_samples[1:0], core_rst_n};
    // The synchronised reset is surely asserted when core_rst_n was low two edges ago.
    in_reset = !core_reset_samples[2];
    reset_near = core_reset_samples != 3'b111;
    // Judge no output before the first reset has reached the logic
    if (in_reset)
      reset_acted = 1'b1;
    pixel_fire = reset_acted && w_pix_valid_s && w_pix_ready_s;
    edge_fire = reset_acted && n_edge_valid_s && n_edge_ready_s;
    result_fire = reset_acted && e_res_valid_s && e_res_ready_s;
    -> core_sampled;

    // Check ports held in reset
    if (in_reset && w_pix_ready_s)
      report_error("w_pix_ready high while the core is in reset");
    if (in_reset && n_edge_ready_s)
      report_error("n_edge_ready high while the core is in reset");
    if (in_reset && e_res_valid_s)
      report_error("e_res_valid high while the core is in reset");

    // Check no tile starts while ENABLE is clear
    if (pixel_fire && pixel_quiet)
      report_error("pixel beat accepted while CTRL.ENABLE is clear");
    if (edge_fire && edge_quiet)
      report_error("edge beat accepted while no tile may start");

    // Check a held result
    if (result_held && !reset_near) begin
      if (!e_res_valid_s)
        report_error("e_res_valid dropped before the result was taken");
      else if (e_res_data_s != result_held_data)
        report_error("e_res_data changed while the result was held");
    end
    result_held = reset_acted && e_res_valid_s && !e_res_ready_s;
    result_held_data = e_res_data_s;

    if (result_fire) begin
      compare_result(e_res_data_s);
      results_received++;
    end

    // Watch for a stall
    if (pixel_fire || edge_fire || result_fire)
      idle_cycles = 0;
    else
      idle_cycles++;
    if (idle_cycles > longint'(IDLE_LIMIT) + idle_allowance)
      abort_run($sformatf("watchdog: no transfer for %0d cycles (results %0d of %0d)",
                          idle_cycles, results_received, expect_count));
    if (cycle > cycle_limit)
      abort_run($sformatf("watchdog: run longer than %0d cycles", cycle_limit));
  end

  // Edge source
  int edge_index = 0;
  int edge_total = 0;
  bit edge_hold = 1'b1;
  bit edge_burst = 1'b0;
  bit edge_jump = 1'b0;
  int edge_jump_index = 0;

  always @(posedge core_clk) begin
    bit fresh;
    fresh = !n_edge_valid_s;
    if (n_edge_valid_s && n_edge_ready_s) begin
      edge_index++;
      fresh = 1'b1;
    end
    if (edge_jump) begin
      edge_index = edge_jump_index;
      edge_jump = 1'b0;
      fresh = 1'b1;
    end
    if (edge_hold || edge_index >= edge_total)
      n_edge_valid <= 1'b0;
    else if (fresh) begin
      if (edge_burst || roll(1, valid_pct)) begin
        n_edge_data <= edge_words[edge_index][71:0];
        n_edge_last <= edge_words[edge_index][72];
        n_edge_valid <= 1'b1;
      end else
        n_edge_valid <= 1'b0;
    end
  end

  // Tile framing as the block sees it
  bit frame_enable = 1'b0;
  bit frame_halt = 1'b0;
  int frame_position = 0;
  int tiles_started = 0;
  int epoch_first_tile = 0;

  function automatic void frame_beat(input bit last);
    if (frame_position == 0)
      tiles_started++;
    frame_position++;
    if (last || frame_position == TILE_BEATS) begin
      if (!(last && frame_position == TILE_BEATS)) begin
        frame_enable = 1'b0;
        frame_halt = 1'b1;
      end
      frame_position = 0;
    end
  endfunction

  // Throughput figure
  longint unsigned tile_start_cycle [MAX_TILES];
  bit tile_started [MAX_TILES];
  bit tile_restarted [MAX_TILES];

  // Pixel source state
  int header_beats;
  logic [31:0] header_last;
  int header_gap;
  logic [31:0] header_flags;
  int header_abandon;

  task automatic read_header(input int tile);
    header_beats = int'(header(tile, 5));
    header_last = header(tile, 6);
    header_gap = int'(header(tile, 7));
    header_flags = header(tile, 8);
    header_abandon = int'(header(tile, 9));
  endtask

  // Bookkeeping for one accepted beat
  task automatic beat_accepted(input int tile, input int beat);
    frame_beat(beat == int'(header_last));
    if (beat == 0) begin
      tile_start_cycle[tile] = cycle;
      tile_started[tile] = 1'b1;
      $display("[%0d] tile %0d started (block tile %0d)", cycle, tile, tiles_started - 1 - epoch_first_tile);
    end
    for (int entry = 0; entry < reg_count; entry++)
      if (reg_words[4 * entry] == tile && reg_words[4 * entry + 1] == beat)
        queue_write(reg_words[4 * entry + 2][7:0], reg_words[4 * entry + 3],
                    $sformatf("write at tile %0d beat %0d", tile, beat));
  endtask

  // Offer one beat and wait for it to transfer
  task automatic send_beat(input int beat);
    while (!roll(0, valid_pct)) begin
      w_pix_valid <= 1'b0;
      @(posedge core_clk);
    end
    w_pix_data <= render_beat(beat);
    w_pix_last <= beat == int'(header_last);
    w_pix_valid <= 1'b1;
    do
      @(core_sampled);
    while (!pixel_fire);
  endtask

  task automatic write_initial_configuration();
    for (int entry = 0; entry < reg_count; entry++)
      if (reg_words[4 * entry] == TILE_BEFORE_START)
        queue_write(reg_words[4 * entry + 2][7:0], reg_words[4 * entry + 3], "initial write");
  endtask

  function automatic int owed_results();
    int owed;
    owed = tiles_started - (frame_position != 0 ? 1 : 0);
    return owed < expect_count ? owed : expect_count;
  endfunction

  task automatic wait_results(input int count);
    while (results_received < count)
      @(posedge core_clk);
  endtask

  task automatic start_epoch();
    epoch_results = 0;
    epoch_framing = 0;
    epoch_points_flag = 1'b0;
    epoch_edges_flag = 1'b0;
  endtask

  // Write CTRL.ENABLE and start both sources at a tile
  task automatic enable_and_start(input int tile);
    queue_write(ADDR_CTRL, 32'h1, "CTRL.ENABLE");
    queue_read(ADDR_STATUS, 32'h1, 32'h0, "FRAMING_HALT after ENABLE");
    drain_queue();
    frame_enable = 1'b1;
    frame_halt = 1'b0;
    edge_jump_index = set_start[tile];
    edge_jump = 1'b1;
    edge_hold = 1'b0;
  endtask

  // Restart both sources after a framing error
  task automatic restart_sources(input int tile);
    w_pix_valid <= 1'b0;
    $display("[%0d] restart at tile %0d: waiting for %0d results", cycle, tile, owed_results());
    wait_results(owed_results());
    edge_hold = 1'b1;
    repeat (2) @(posedge core_clk);
    pixel_quiet = 1'b0;
    if (!regs_touch_ctrl) begin
      queue_read(ADDR_CTRL, 32'h1, {31'h0, frame_enable}, "CTRL before restart");
      queue_read(ADDR_STATUS, 32'h3, {31'h0, frame_halt}, "STATUS before restart");
    end
    enable_and_start(tile);
    tile_restarted[tile] = 1'b1;
  endtask

  // Core reset in mid-traffic, with beats offered in every cycle
  task automatic core_reset_in_traffic(input int tile, input int beat);
    int next_beat;
    int owed;
    w_pix_valid <= 1'b0;
    owed = tiles_started - 1;
    if (owed > expect_count)
      owed = expect_count;
    $display("[%0d] core reset after tile %0d beat %0d: waiting for %0d results", cycle, tile, beat, owed);
    wait_results(owed);
    if (results_received != owed)
      report_error($sformatf("%0d results before the core reset, expected %0d", results_received, owed));

    // Pulse the reset while both sources offer beats
    edge_burst = 1'b1;
    next_beat = beat + 1;
    for (int step = 0; step < 14; step++) begin
      if (step == 1)
        core_rst_n <= 1'b0;
      if (step == 5)
        core_rst_n <= 1'b1;
      if (step == 6) begin
        pixel_quiet = 1'b1;
        edge_quiet = 1'b1;
      end
      w_pix_data <= render_beat(next_beat);
      w_pix_last <= next_beat == int'(header_last);
      w_pix_valid <= 1'b1;
      @(core_sampled);
      if (pixel_fire)
        next_beat++;
    end
    edge_burst = 1'b0;
    $display("[%0d] core reset done, %0d beats taken during it", cycle, next_beat - beat - 1);

    // Restore the configuration while the stale beats stay offered
    frame_enable = 1'b0;
    frame_halt = 1'b0;
    frame_position = 0;
    tiles_started = results_received;
    epoch_first_tile = results_received;
    start_epoch();
    queue_read(ADDR_CTRL, 32'hFFFF_FFFF, 32'h0, "CTRL after core reset");
    queue_read(ADDR_TILES, 32'hFFFF_FFFF, 32'h0, "TILES after core reset");
    write_initial_configuration();
    drain_queue();

    // Drop the stale beats and restart at the next tile
    w_pix_valid <= 1'b0;
    edge_hold = 1'b1;
    repeat (2) @(posedge core_clk);
    pixel_quiet = 1'b0;
    edge_quiet = 1'b0;
    if (tile + 1 < tile_count) begin
      enable_and_start(tile + 1);
      tile_restarted[tile + 1] = 1'b1;
    end
  endtask

  // Mid-traffic cfg reset on an idle port, then an access in its first cycle
  task automatic cfg_reset_in_traffic();
    logic [31:0] value;
    bit done;
    port_take();
    $display("[%0d] cfg reset in mid-traffic", cycle);
    cfg_rst_n <= 1'b0;
    repeat (4) @(posedge cfg_clk);
    cfg_rst_n <= 1'b1;
    port_access(1'b0, ADDR_ID, '0, value, done);
    check_read("ID after cfg reset", ADDR_ID, 32'hFFFF_FFFF, BLOCK_ID, value);
    @(posedge cfg_clk);
    port_access(1'b0, ADDR_STATUS, '0, value, done);
    check_read("STATUS.BUSY in mid-tile", ADDR_STATUS, 32'h2, 32'h2, value);
    port_give();
  endtask

  // Case run
  task automatic run_case();
    int tile;
    int beat;
    bit stuck;
    longint unsigned work;
    longint unsigned figure;
    bit have_figure;

    load_case(case_name);
    edge_total = set_start[tile_count];
    work = 0;
    for (int index = 0; index < tile_count; index++)
      work += longint'(header(index, 5)) + longint'(header(index, 7));
    cycle_limit = (work * 100) / longint'(valid_pct) + 64'd200000 + 64'd20000 * tile_count;
    for (int index = 0; index < tile_count; index++) begin
      tile_started[index] = 1'b0;
      tile_restarted[index] = 1'b0;
    end

    reset_both();
    write_initial_configuration();
    start_epoch();
    enable_and_start(0);

    tile = 0;
    stuck = 1'b0;
    while (tile < tile_count) begin
      read_header(tile);
      if (tile > 0 && header_flags[0] && !tile_restarted[tile]) begin
        restart_sources(tile);
        stuck = 1'b0;
      end else if (tile_restarted[tile])
        stuck = 1'b0;
      if (stuck) begin
        $display("[%0d] tile %0d skipped: the block has stopped after a framing error", cycle, tile);
        tile++;
        continue;
      end

      // Wait out the gap
      w_pix_valid <= 1'b0;
      idle_allowance = longint'(header_gap);
      repeat (header_gap) @(posedge core_clk);
      prepare_tile(tile);

      // Stream the beats
      for (beat = 0; beat < header_beats; beat++) begin
        if (!frame_enable && frame_position == 0) begin
          $display("[%0d] tile %0d beat %0d held: CTRL.ENABLE is clear", cycle, tile, beat);
          w_pix_data <= render_beat(beat);
          w_pix_last <= beat == int'(header_last);
          w_pix_valid <= 1'b1;
          pixel_quiet = 1'b1;
          stuck = 1'b1;
          break;
        end
        send_beat(beat);
        beat_accepted(tile, beat);
        if (tile == 0 && beat == TILE_BEATS / 2)
          fork
            cfg_reset_in_traffic();
          join_none
        if (header_flags[1] && beat == header_abandon) begin
          core_reset_in_traffic(tile, beat);
          break;
        end
      end
      if (!stuck)
        w_pix_valid <= 1'b0;
      tile++;
    end

    // Collect the remaining results
    wait_results(expect_count);
    w_pix_valid <= 1'b0;
    pixel_quiet = 1'b0;
    idle_allowance = 0;
    repeat (3000) @(posedge core_clk);
    if (tiles_started != results_received)
      $display("note: %0d tiles started by framing count, %0d results", tiles_started, results_received);

    // Check the counters against the results
    queue_read(ADDR_TILES, 32'hFFFF_FFFF, epoch_results, "TILES");
    queue_read(ADDR_FRAMING_ERRORS, 32'hFFFF_FFFF, epoch_framing, "FRAMING_ERRORS");
    queue_read(ADDR_STATUS, 32'h2, 32'h0, "STATUS.BUSY at the end");
    if (!regs_touch_ctrl) begin
      queue_read(ADDR_STATUS, 32'h1, {31'h0, frame_halt}, "STATUS.FRAMING_HALT at the end");
      queue_read(ADDR_CTRL, 32'hFFFF_FFFF, {31'h0, frame_enable}, "CTRL at the end");
    end
    queue_read(ADDR_ID, 32'hFFFF_FFFF, BLOCK_ID, "ID");
    drain_queue();
    check_drop_counters();

    // Report the tile period
    figure = 0;
    have_figure = 1'b0;
    for (int index = 1; index < tile_count; index++)
      if (tile_started[index] && tile_started[index - 1] && !tile_restarted[index]) begin
        have_figure = 1'b1;
        if (tile_start_cycle[index] - tile_start_cycle[index - 1] > figure)
          figure = tile_start_cycle[index] - tile_start_cycle[index - 1];
      end
    if (results_received != expect_count)
      report_error($sformatf("%0d results received, %0d expected", results_received, expect_count));
    if (have_figure)
      $display("FIGURE tile_cycles %0d", figure);
    $display("FIGURE cycles %0d", cycle);
  endtask

  // A compared drop flag needs a count behind it
  task automatic check_drop_counters();
    logic [31:0] value;
    bit done;
    port_take();
    port_access(1'b0, ADDR_POINTS_DROPPED, '0, value, done);
    if (epoch_points_flag && value == 0)
      report_error("a result has POINTS_DROPPED but the counter is 0");
    @(posedge cfg_clk);
    port_access(1'b0, ADDR_EDGES_DROPPED, '0, value, done);
    if (epoch_edges_flag && value == 0)
      report_error("a result has EDGES_DROPPED but the counter is 0");
    port_give();
  endtask

  // Reset both domains
  task automatic reset_both();
    core_rst_n <= 1'b0;
    cfg_rst_n <= 1'b0;
    repeat (8) @(posedge cfg_clk);
    cfg_rst_n <= 1'b1;
    @(posedge core_clk);
    core_rst_n <= 1'b1;
    repeat (4) @(posedge core_clk);
  endtask

  // Register map
  task automatic register_map_test();
    $display("[%0d] register map", cycle);
    queue_read(ADDR_ID, 32'hFFFF_FFFF, BLOCK_ID, "ID");
    queue_read(ADDR_CTRL, 32'hFFFF_FFFF, 32'h0, "CTRL reset");
    queue_read(ADDR_MAG_THRESHOLD, 32'hFFFF_FFFF, RESET_MAG_THRESHOLD, "MAG_THRESHOLD reset");
    queue_read(ADDR_WEIGHT_SCALE, 32'hFFFF_FFFF, RESET_WEIGHT_SCALE, "WEIGHT_SCALE reset");
    queue_read(ADDR_CAPTURE, 32'hFFFF_FFFF, RESET_CAPTURE, "CAPTURE reset");
    queue_read(ADDR_K, 32'hFFFF_FFFF, RESET_K, "K reset");
    queue_read(ADDR_STATUS, 32'hFFFF_FFFF, 32'h0, "STATUS reset");
    queue_read(ADDR_TILES, 32'hFFFF_FFFF, 32'h0, "TILES reset");
    queue_read(ADDR_POINTS_DROPPED, 32'hFFFF_FFFF, 32'h0, "POINTS_DROPPED reset");
    queue_read(ADDR_EDGES_DROPPED, 32'hFFFF_FFFF, 32'h0, "EDGES_DROPPED reset");
    queue_read(ADDR_FRAMING_ERRORS, 32'hFFFF_FFFF, 32'h0, "FRAMING_ERRORS reset");
    queue_read(8'h05, 32'hFFFF_FFFF, 32'h0, "unlisted 0x05");

    // Write every bit and read back the implemented ones
    queue_write(ADDR_MAG_THRESHOLD, 32'hFFFF_FFFF, "MAG_THRESHOLD ones");
    queue_write(ADDR_WEIGHT_SCALE, 32'hFFFF_FFFF, "WEIGHT_SCALE ones");
    queue_write(ADDR_CAPTURE, 32'hFFFF_FFFF, "CAPTURE ones");
    queue_write(ADDR_K, 32'hFFFF_FFFF, "K ones");
    queue_write(ADDR_ID, 32'h0, "ID write");
    queue_write(ADDR_TILES, 32'h1234_5678, "TILES write");
    queue_write(ADDR_STATUS, 32'hFFFF_FFFF, "STATUS write");
    queue_write(8'h0E, 32'hFFFF_FFFF, "unlisted 0x0E write");
    queue_write(8'hFF, 32'hFFFF_FFFF, "unlisted 0xFF write");
    queue_read(ADDR_MAG_THRESHOLD, 32'hFFFF_FFFF, 32'h1FFF, "MAG_THRESHOLD width");
    queue_read(ADDR_WEIGHT_SCALE, 32'hFFFF_FFFF, 32'hFF, "WEIGHT_SCALE width");
    queue_read(ADDR_CAPTURE, 32'hFFFF_FFFF, 32'h1FF, "CAPTURE width");
    queue_read(ADDR_K, 32'hFFFF_FFFF, 32'h1F, "K width");
    queue_read(ADDR_ID, 32'hFFFF_FFFF, BLOCK_ID, "ID read only");
    queue_read(ADDR_TILES, 32'hFFFF_FFFF, 32'h0, "TILES read only");
    queue_read(ADDR_STATUS, 32'hFFFF_FFFF, 32'h0, "STATUS read only");
    queue_read(8'h0E, 32'hFFFF_FFFF, 32'h0, "unlisted 0x0E");
    queue_read(8'hFF, 32'hFFFF_FFFF, 32'h0, "unlisted 0xFF");

    // Write distinct patterns
    queue_write(ADDR_MAG_THRESHOLD, 32'h0AAA, "MAG_THRESHOLD pattern");
    queue_write(ADDR_WEIGHT_SCALE, 32'h55, "WEIGHT_SCALE pattern");
    queue_write(ADDR_CAPTURE, 32'h0AB, "CAPTURE pattern");
    queue_write(ADDR_K, 32'h07, "K pattern");
    queue_write(ADDR_CTRL, 32'hFFFF_FFFE, "CTRL zero bit");
    queue_read(ADDR_MAG_THRESHOLD, 32'hFFFF_FFFF, 32'h0AAA, "MAG_THRESHOLD pattern");
    queue_read(ADDR_WEIGHT_SCALE, 32'hFFFF_FFFF, 32'h55, "WEIGHT_SCALE pattern");
    queue_read(ADDR_CAPTURE, 32'hFFFF_FFFF, 32'h0AB, "CAPTURE pattern");
    queue_read(ADDR_K, 32'hFFFF_FFFF, 32'h07, "K pattern");
    queue_read(ADDR_CTRL, 32'hFFFF_FFFF, 32'h0, "CTRL zero bit");
    queue_write(ADDR_CTRL, 32'h1, "CTRL enable");
    queue_read(ADDR_CTRL, 32'hFFFF_FFFF, 32'h1, "CTRL enable");
    queue_write(ADDR_CTRL, 32'h0, "CTRL disable");
    queue_read(ADDR_CTRL, 32'hFFFF_FFFF, 32'h0, "CTRL disable");
    drain_queue();
  endtask

  // Check the configuration left by the pattern writes
  task automatic check_patterns(input string label, input logic [31:0] magnitude);
    queue_read(ADDR_MAG_THRESHOLD, 32'hFFFF_FFFF, magnitude, label);
    queue_read(ADDR_WEIGHT_SCALE, 32'hFFFF_FFFF, 32'h55, label);
    queue_read(ADDR_CAPTURE, 32'hFFFF_FFFF, 32'h0AB, label);
    queue_read(ADDR_K, 32'hFFFF_FFFF, 32'h07, label);
    queue_read(ADDR_ID, 32'hFFFF_FFFF, BLOCK_ID, label);
    drain_queue();
  endtask

  // Phases of an access at which a reset is applied
  typedef enum int {
    PHASE_RAISED,
    PHASE_WAITING,
    PHASE_ACK,
    PHASE_DROPPED
  } phase_t;

  function automatic string phase_name(input phase_t phase, input int delay);
    case (phase)
      PHASE_RAISED: return "request raised";
      PHASE_WAITING: return $sformatf("%0d cycles after the request", delay);
      PHASE_ACK: return "ack high";
      default: return "request dropped";
    endcase
  endfunction

  logic [31:0] background_value;
  bit background_done;
  bit background_finished;

  task automatic background_access(input bit write, input logic [7:0] address, input logic [31:0] data);
    background_finished = 1'b0;
    fork
      begin
        port_access(write, address, data, background_value, background_done);
        background_finished = 1'b1;
      end
    join_none
  endtask

  // Wait at cfg_clk edges for the phase of the running access
  task automatic wait_phase(input phase_t phase, input int delay);
    case (phase)
      PHASE_RAISED: ;
      PHASE_WAITING: repeat (delay) @(posedge core_clk);
      PHASE_ACK: begin
        do
          @(posedge cfg_clk);
        while (!s_cfg_ack);
      end
      default: begin
        do
          @(posedge cfg_clk);
        while (!s_cfg_ack);
        @(posedge cfg_clk);
      end
    endcase
  endtask

  // Read a register in the first cfg_clk cycle after the current edge
  task automatic first_cycle_read(input string label, input logic [7:0] address,
                                  input logic [31:0] expected);
    logic [31:0] value;
    bit done;
    port_access(1'b0, address, '0, value, done);
    check_read(label, address, 32'hFFFF_FFFF, expected, value);
  endtask

  // Register-port handshake against a cfg reset
  task automatic cfg_reset_in_access(input phase_t phase, input int delay);
    if (phase == PHASE_RAISED)
      repeat (delay) @(posedge cfg_clk);
    else
      wait_phase(phase, delay);
    cfg_rst_n <= 1'b0;
    port_abort = 1'b1;
    repeat (4) @(posedge cfg_clk);
    port_abort = 1'b0;
    cfg_rst_n <= 1'b1;
  endtask

  task automatic cfg_reset_test();
    logic [31:0] value;
    bit done;
    phase_t phase;
    int delay;
    $display("[%0d] cfg reset test", cycle);
    for (int round = 0; round < 10; round++) begin
      phase = round < 2 ? PHASE_RAISED : round < 8 ? PHASE_WAITING : round == 8 ? PHASE_ACK : PHASE_DROPPED;
      delay = round < 2 ? round : 3 * (round - 1);

      // Interrupt a write
      queue_write(ADDR_MAG_THRESHOLD, 32'h0AAA, "MAG_THRESHOLD before cfg reset");
      drain_queue();
      port_take();
      background_access(1'b1, ADDR_MAG_THRESHOLD, 32'h0555);
      cfg_reset_in_access(phase, delay);
      port_access(1'b0, ADDR_MAG_THRESHOLD, '0, value, done);
      $display("[%0d] write, cfg reset at %s: MAG_THRESHOLD 0x%03h", cycle, phase_name(phase, delay), value);
      if (!done)
        report_error("read in the first cycle after cfg reset abandoned");
      else if (phase == PHASE_ACK || phase == PHASE_DROPPED)
        check_read("write acknowledged before cfg reset", ADDR_MAG_THRESHOLD, 32'hFFFF_FFFF, 32'h0555, value);
      else if (value != 32'h0AAA && value != 32'h0555)
        report_error($sformatf("write, cfg reset at %s: MAG_THRESHOLD 0x%08h", phase_name(phase, delay), value));
      port_give();
      check_patterns("configuration after cfg reset", value);

      // Interrupt a read
      port_take();
      background_access(1'b0, ADDR_WEIGHT_SCALE, '0);
      cfg_reset_in_access(phase, delay);
      if (background_done)
        check_read("read before cfg reset", ADDR_WEIGHT_SCALE, 32'hFFFF_FFFF, 32'h55, background_value);
      first_cycle_read($sformatf("read, cfg reset at %s", phase_name(phase, delay)), ADDR_ID, BLOCK_ID);
      port_give();
      check_patterns("configuration after cfg reset", value);
    end
  endtask

  // Register-port handshake against a core reset
  task automatic core_reset_port_test();
    logic [31:0] value;
    logic [31:0] after;
    bit done;
    phase_t phase;
    int delay;
    $display("[%0d] core reset port test", cycle);
    for (int round = 0; round < 14; round++) begin
      for (int write = 0; write < 2; write++) begin
        phase = round == 0 ? PHASE_RAISED : round == 12 ? PHASE_ACK : round == 13 ? PHASE_DROPPED : PHASE_WAITING;
        delay = 2 * round;
        queue_write(ADDR_MAG_THRESHOLD, 32'h0AAA, "MAG_THRESHOLD before core reset");
        drain_queue();

        // Raise the request and reset the core at the phase
        port_take();
        background_access(write[0], ADDR_MAG_THRESHOLD, 32'h0555);
        wait_phase(phase, delay);
        @(posedge core_clk);
        core_rst_n <= 1'b0;
        repeat (8) @(posedge core_clk);
        core_rst_n <= 1'b1;
        while (!background_finished)
          @(posedge cfg_clk);
        if (!background_done)
          report_error("access over a core reset abandoned");
        repeat (12) @(posedge cfg_clk);
        port_access(1'b0, ADDR_MAG_THRESHOLD, '0, after, done);
        port_give();

        // Check the outcome
        if (write == 0) begin
          $display("[%0d] read, core reset at %s: 0x%03h", cycle, phase_name(phase, delay), background_value);
          if (phase == PHASE_RAISED)
            check_read("read pending over a core reset", ADDR_MAG_THRESHOLD, 32'hFFFF_FFFF,
                       RESET_MAG_THRESHOLD, background_value);
          else if (phase != PHASE_WAITING)
            check_read("read acknowledged before a core reset", ADDR_MAG_THRESHOLD, 32'hFFFF_FFFF,
                       32'h0AAA, background_value);
          else if (background_value != 32'h0AAA && background_value != RESET_MAG_THRESHOLD)
            report_error($sformatf("read, core reset at %s: 0x%08h", phase_name(phase, delay), background_value));
          check_read("MAG_THRESHOLD after core reset", ADDR_MAG_THRESHOLD, 32'hFFFF_FFFF,
                     RESET_MAG_THRESHOLD, after);
        end else begin
          $display("[%0d] write, core reset at %s: read back 0x%03h", cycle, phase_name(phase, delay), after);
          if (phase == PHASE_RAISED)
            check_read("write pending over a core reset", ADDR_MAG_THRESHOLD, 32'hFFFF_FFFF, 32'h0555, after);
          else if (phase != PHASE_WAITING)
            check_read("write acknowledged before a core reset", ADDR_MAG_THRESHOLD, 32'hFFFF_FFFF,
                       RESET_MAG_THRESHOLD, after);
          else if (after != 32'h0555 && after != RESET_MAG_THRESHOLD)
            report_error($sformatf("write, core reset at %s: read back 0x%08h", phase_name(phase, delay), after));
        end
      end
    end

    // Raise requests while the core is held in reset
    for (int write = 0; write < 2; write++) begin
      queue_write(ADDR_MAG_THRESHOLD, 32'h0AAA, "MAG_THRESHOLD before core reset");
      drain_queue();
      port_take();
      @(posedge core_clk);
      core_rst_n <= 1'b0;
      repeat (3) @(posedge core_clk);
      @(posedge cfg_clk);
      background_access(write[0], ADDR_MAG_THRESHOLD, 32'h0555);
      repeat (16) @(posedge core_clk);
      core_rst_n <= 1'b1;
      while (!background_finished)
        @(posedge cfg_clk);
      @(posedge cfg_clk);
      port_access(1'b0, ADDR_MAG_THRESHOLD, '0, after, done);
      port_give();
      if (write == 0)
        check_read("read raised during a core reset", ADDR_MAG_THRESHOLD, 32'hFFFF_FFFF,
                   RESET_MAG_THRESHOLD, background_value);
      else
        check_read("write raised during a core reset", ADDR_MAG_THRESHOLD, 32'hFFFF_FFFF, 32'h0555, after);
    end

    // Access in the first cycle after the core reset ends
    for (int write = 0; write < 2; write++) begin
      queue_write(ADDR_MAG_THRESHOLD, 32'h0AAA, "MAG_THRESHOLD before core reset");
      drain_queue();
      port_take();
      @(posedge core_clk);
      core_rst_n <= 1'b0;
      repeat (4) @(posedge core_clk);
      core_rst_n <= 1'b1;
      @(posedge cfg_clk);
      if (write == 0)
        first_cycle_read("read in the first cycle after core reset", ADDR_MAG_THRESHOLD, RESET_MAG_THRESHOLD);
      else begin
        port_access(1'b1, ADDR_K, 32'h1B, value, done);
        @(posedge cfg_clk);
        first_cycle_read("write in the first cycle after core reset", ADDR_K, 32'h1B);
      end
      port_give();
    end
  endtask

  // Main sequence
  initial begin
    logic [31:0] seed_word;
    void'($value$plusargs("case=%s", case_name));
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("valid_pct=%d", valid_pct));
    void'($value$plusargs("ready_pct=%d", ready_pct));
    void'($value$plusargs("seed=%d", seed));
    if (valid_pct < 1 || valid_pct > 100 || ready_pct < 1 || ready_pct > 100)
      abort_run("valid_pct and ready_pct must lie in 1 to 100");
    seed_word = 32'(seed);
    for (int stream = 0; stream < 3; stream++)
      random_state[stream] = (seed_word * 32'h9E3779B1) ^ (32'h1234_5678 + 32'(stream) * 32'h6A09E667) | 32'h1;
    $display("aln_tb: case '%s' test '%s' valid %0d%% ready %0d%% seed %0d core_clk %0.3f ns",
             case_name, test_name, valid_pct, ready_pct, seed, period_ns);

    if (case_name != "")
      run_case();
    else if (test_name == "cfg_reset" || test_name == "core_reset_port" || test_name == "port_reset") begin
      cycle_limit = 64'd2000000;
      reset_both();
      register_map_test();
      if (test_name != "core_reset_port")
        cfg_reset_test();
      if (test_name != "cfg_reset")
        core_reset_port_test();
      repeat (200) @(posedge core_clk);
      $display("[%0d] %0d register accesses completed", cycle, accesses_done);
      $display("FIGURE cycles %0d", cycle);
    end else
      abort_run("give +case=NAME or +test=cfg_reset|core_reset_port|port_reset");
    finish_run();
  end

endmodule
