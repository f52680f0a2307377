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
  localparam logic [31:0] NOT_COMPARED = 32'hFFFFFFFF;
  localparam int STOP_LIMIT = 20000;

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
  localparam logic [7:0] ADDR_EVENTS = 8'h0D;
  localparam logic [7:0] ADDR_ID = 8'h0F;
  localparam logic [31:0] BLOCK_ID = 32'h414C4E01;
  localparam logic [31:0] RESET_MAG_THRESHOLD = 32'd256;
  localparam logic [31:0] RESET_WEIGHT_SCALE = 32'd16;
  localparam logic [31:0] RESET_CAPTURE = 32'd128;
  localparam logic [31:0] RESET_K = 32'd12;

  // EVENTS bits and the result bound
  localparam logic [31:0] EVENT_SINK_WAIT = 32'h1;
  localparam logic [31:0] EVENT_BACKLOG = 32'h2;
  localparam int RESULT_BOUND = 5200;
  localparam int BACKLOG_LIMIT = 20000;
  localparam int EVENTS_TILES = 7;
  localparam int SHORT_HOLD = 4;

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
  bit events_run = 1'b0;

  // Bench state
  longint unsigned cycle = 0;
  int errors = 0;
  int mismatches = 0;
  longint unsigned idle_cycles = 0;
  longint unsigned cycle_limit = 64'd4000000;
  longint unsigned idle_allowance = 0;

  // Clocks
  // Schedule each toggle from time 0, as for cfg_clk below, so that a period
  // such as 0.833 ns keeps its mean
  initial begin
    longint unsigned toggles;
    void'($value$plusargs("period_ns=%f", period_ns));
    toggles = 0;
    forever begin
      toggles++;
      #(real'(toggles) * period_ns / 2.0 - $realtime) core_clk = ~core_clk;
    end
  end

  // cfg_clk runs at 250 MHz plus an offset of +cfg_ppm=N parts per million
  // (0 by default), from an odd start. At the nominal 4.0 ns and a core_clk
  // period that divides it, every cfg_clk edge meets core_clk at one phase;
  // with an offset the phase sweeps all of core_clk's period in the course
  // of a run. Each toggle is scheduled from the start time, so the rounding
  // of a delay to 1 ps never adds up.
  int cfg_ppm = 0;
  real cfg_half_ns = 2.0;

  initial begin
    real start_ns;
    real next_ns;
    longint unsigned toggles;
    void'($value$plusargs("cfg_ppm=%d", cfg_ppm));
    cfg_half_ns = 2.0 / (1.0 + real'(cfg_ppm) * 1.0e-6);
    #1.37;
    start_ns = $realtime;
    toggles = 0;
    forever begin
      toggles++;
      next_ns = start_ns + real'(toggles) * cfg_half_ns;
      #(next_ns - $realtime) cfg_clk = ~cfg_clk;
    end
  end

  // Edge times as seen, for the cycles that the bench aims at
  realtime core_first_edge = 0;
  realtime core_edge_time = 0;
  realtime cfg_first_edge = 0;
  realtime cfg_edge_time = 0;
  longint unsigned cfg_edges = 0;

  always @(posedge cfg_clk) begin
    cfg_edges++;
    cfg_edge_time = $realtime;
    if (cfg_edges == 1)
      cfg_first_edge = $realtime;
  end

  // Error reporting
  task automatic report_error(input string message);
    errors++;
    $display("[%0d] ERROR %s", cycle, message);
    if (errors >= 20)
      finish_run();
  endtask

  task automatic finish_run();
    if (cycle > 1 && cfg_edges > 1)
      $display("[%0d] clock periods seen: core_clk %0.6f ns, cfg_clk %0.6f ns", cycle,
               (core_edge_time - core_first_edge) / real'(cycle - 1),
               (cfg_edge_time - cfg_first_edge) / real'(cfg_edges - 1));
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
  logic [31:0] stall_words [0:MAX_TILES-1];
  int tile_count = 0;
  int tile_base [MAX_TILES];
  int set_start [MAX_TILES + 1];
  int reg_count = 0;
  int expect_count = 0;
  bit regs_touch_ctrl = 1'b0;

  // Partial-set trials from restart.hex, where a case has one
  localparam logic [31:0] TRIAL_NONE = 32'd0;
  localparam logic [31:0] TRIAL_SET_ONLY = 32'd1;
  localparam logic [31:0] TRIAL_OWNED = 32'd2;
  localparam logic [31:0] TRIAL_UNREAD = 32'hFFFF_FFFF;
  logic [31:0] trial_words [0:2*MAX_TILES+1];
  logic [31:0] trial_kind [MAX_TILES];
  int trial_records [MAX_TILES];
  // The edge source offers no record at or past edge_stop_index, which is
  // the lowest hold of the trials not yet released
  int edge_stop_index = EDGE_WORDS;
  int hold_count = 0;
  int hold_index [2 * MAX_TILES];
  bit hold_released [2 * MAX_TILES];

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
    foreach (stall_words[i])
      stall_words[i] = NOT_COMPARED;
    reg_count = 0;
    expect_count = 0;
    regs_touch_ctrl = 1'b0;
    if (!file_exists({folder, "scene.hex"}) || !file_exists({folder, "edges.hex"})
        || !file_exists({folder, "regs.hex"}) || !file_exists({folder, "expect.hex"})
        || !file_exists({folder, "stalls.hex"}))
      abort_run({"missing case files in ", folder});
    $readmemh({folder, "scene.hex"}, scene);
    $readmemh({folder, "edges.hex"}, edge_words);
    $readmemh({folder, "regs.hex"}, reg_words);
    $readmemh({folder, "expect.hex"}, expect_words);
    $readmemh({folder, "stalls.hex"}, stall_words);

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

    // Read the partial-set trials
    edge_stop_index = EDGE_WORDS;
    foreach (trial_kind[i]) begin
      trial_kind[i] = TRIAL_NONE;
      trial_records[i] = 0;
    end
    if (file_exists({folder, "restart.hex"})) begin
      foreach (trial_words[i])
        trial_words[i] = TRIAL_UNREAD;
      $readmemh({folder, "restart.hex"}, trial_words);
      if (trial_words[0] != 32'(tile_count) || trial_words[2 * tile_count + 1] != TRIAL_UNREAD)
        abort_run($sformatf("restart.hex does not hold exactly two words for each of %0d tiles", tile_count));
      for (int tile = 0; tile < tile_count; tile++) begin
        trial_kind[tile] = trial_words[2 * tile + 1];
        trial_records[tile] = int'(trial_words[2 * tile + 2]);
        if (trial_kind[tile] > TRIAL_OWNED || trial_words[2 * tile + 2] == TRIAL_UNREAD
            || (trial_kind[tile] == TRIAL_SET_ONLY
                && (trial_records[tile] < 1 || trial_records[tile] >= set_start[tile + 1] - set_start[tile]))
            || (trial_kind[tile] == TRIAL_OWNED
                && (trial_records[tile] < 1 || trial_records[tile] > set_start[tile + 1] - set_start[tile])))
          abort_run($sformatf("restart.hex: tile %0d has kind %0d with %0d records", tile, trial_kind[tile],
                              trial_records[tile]));
      end
      $display("case %s: partial-set trials read from restart.hex", name);
    end

    // Hold a set-only trial before its set and after its records, an owned one after its records
    hold_count = 0;
    for (int tile = 0; tile < tile_count; tile++) begin
      if (trial_kind[tile] == TRIAL_SET_ONLY) begin
        hold_index[hold_count] = set_start[tile];
        hold_released[hold_count] = 1'b0;
        hold_count++;
      end
      if (trial_kind[tile] != TRIAL_NONE) begin
        hold_index[hold_count] = set_start[tile] + trial_records[tile];
        hold_released[hold_count] = 1'b0;
        hold_count++;
      end
    end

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
  localparam int ROW_PIXELS = 512;
  int unsigned row_area [ROW_PIXELS];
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

  // Sum each column's covered area once a row. A rectangle covers nothing
  // outside the columns from x0 / 16 to (x1 - 1) / 16, rounded down, and
  // only those columns are visited.
  function automatic void prepare_row(input int row);
    int height;
    longint first;
    longint last;
    foreach (row_area[column])
      row_area[column] = 0;
    for (int rect = 0; rect < rect_count; rect++) begin
      height = coverage(rect_y0[rect], rect_y1[rect], row);
      if (height != 0) begin
        first = rect_x0[rect] >>> 4;
        last = (rect_x1[rect] - 1) >>> 4;
        if (first < 0)
          first = 0;
        if (last > ROW_PIXELS - 1)
          last = ROW_PIXELS - 1;
        for (longint column = first; column <= last; column++)
          row_area[column] += coverage(rect_x0[rect], rect_x1[rect], int'(column)) * height;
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
      area = row_area[column];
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

  // Aim at core_clk cycles from the edges seen. An access cycle is counted
  // in core_clk edges after cfg_clk edge 1, and an edge within a flip-flop's
  // window of edge 1 can be counted either way, so aim only from an edge 1
  // at least AIM_CLEARANCE_NS from every core_clk rising edge.
  localparam real AIM_CLEARANCE_NS = 0.1;
  localparam int AIM_TRIES = 4000;

  // Mean periods over the whole run; read at a core_clk falling edge
  function automatic real core_period_seen();
    return (core_edge_time - core_first_edge) / real'(cycle - 1);
  endfunction

  function automatic real cfg_period_seen();
    return (cfg_edge_time - cfg_first_edge) / real'(cfg_edges - 1);
  endfunction

  // The cycle that ends at the last core_clk rising edge before time_ns, and
  // the distance from time_ns to the nearest core_clk rising edge
  function automatic longint unsigned core_cycle_at(input real time_ns, output real clearance);
    real period;
    real edges;
    real since;
    period = core_period_seen();
    edges = $floor((time_ns - core_first_edge) / period);
    since = time_ns - (core_first_edge + edges * period);
    clearance = since < period - since ? since : period - since;
    return longint'(edges) + 1;
  endfunction

  // At a cfg_clk rising edge, plan edge 1 `ahead` cfg_clk periods later, and
  // go on to the next edge until that edge 1 lies clear of core_clk. The
  // request is then raised at the falling edge before edge 0. With
  // perform_after 0 or more, the edge that ends the cycle in which the core
  // performs the access (the access cycle's, plus perform_after) must lie
  // clear of cfg_clk too, and ack_time is the third cfg_clk rising edge
  // after it, at which s_cfg_ack rises. Returns at a core_clk falling edge.
  task automatic plan_edge_one(input int ahead, input int perform_after, output longint unsigned edge_one_cycle,
                               output real ack_time);
    real seen;
    real clearance;
    real cfg_period;
    real perform_time;
    real after_perform;
    int tries;
    tries = 0;
    ack_time = 0.0;
    forever begin
      @(posedge cfg_clk);
      seen = $realtime;
      @(negedge core_clk);
      if (cycle < 2 || cfg_edges < 2)
        abort_run("too few clock edges seen to aim at a cycle");
      cfg_period = cfg_period_seen();
      edge_one_cycle = core_cycle_at(seen + real'(ahead) * cfg_period, clearance);
      if (clearance >= AIM_CLEARANCE_NS && perform_after >= 0) begin
        perform_time = core_first_edge + real'(edge_one_cycle + 4 + longint'(perform_after) - 1) * core_period_seen();
        after_perform = $ceil((perform_time - seen) / cfg_period) * cfg_period + seen - perform_time;
        if (after_perform < AIM_CLEARANCE_NS || cfg_period - after_perform < AIM_CLEARANCE_NS)
          clearance = 0.0;
        ack_time = perform_time + after_perform + 2.0 * cfg_period;
      end
      if (clearance >= AIM_CLEARANCE_NS)
        break;
      tries++;
      if (tries > AIM_TRIES)
        abort_run($sformatf("no cfg_clk edge clear of core_clk by %0.3f ns in %0d tries", AIM_CLEARANCE_NS, tries));
    end
  endtask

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

  // Stall cycles of a tile are counted from its beat 256 to the next tile's,
  // because no tile gives a point before its beat 256.
  int stall_window = -1;
  int stall_seen [MAX_TILES];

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
  longint unsigned pixel_transfers = 0;
  longint unsigned edge_transfers = 0;
  longint unsigned result_transfers = 0;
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
    core_edge_time = $realtime;
    if (cycle == 1)
      core_first_edge = $realtime;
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
    if (pixel_fire)
      pixel_transfers++;
    if (edge_fire)
      edge_transfers++;
    if (result_fire)
      result_transfers++;

    // Count the cycles in which an offered beat is refused
    if (stall_window >= 0 && reset_acted && !reset_near && w_pix_valid_s && !w_pix_ready_s)
      stall_seen[stall_window]++;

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

  // Result latency and sink events
  logic w_pix_last_s;
  logic n_edge_last_s;
  longint unsigned tile_end_cycle [$];
  longint unsigned edge_set_cycle [$];
  longint unsigned offer_cycle [$];
  longint unsigned transfer_cycle [$];
  int beats_in_tile = 0;
  bit offer_open = 1'b0;
  bit latency_clean = 1'b1;
  longint unsigned latency_largest = 0;
  int latency_samples = 0;
  bit sink_wait_model = 1'b0;
  longint unsigned trace_from = '1;
  int trace_count = 0;
  longint unsigned trace_first = 0;

  always @(negedge core_clk) begin
    w_pix_last_s = w_pix_last;
    n_edge_last_s = n_edge_last;
  end

  // Count tiles, edge sets and results since the last core reset. A latency
  // counts only while tiles, edge sets and results pair up in order, so the
  // count stops at a framing error until the next reset.
  always @(core_sampled) begin
    longint unsigned start;
    int index;
    if (in_reset) begin
      tile_end_cycle.delete();
      edge_set_cycle.delete();
      offer_cycle.delete();
      transfer_cycle.delete();
      beats_in_tile = 0;
      offer_open = 1'b0;
      latency_clean = 1'b1;
      sink_wait_model = 1'b0;
    end else begin
      if (pixel_fire) begin
        beats_in_tile++;
        if (w_pix_last_s || beats_in_tile == TILE_BEATS) begin
          tile_end_cycle.push_back(cycle);
          beats_in_tile = 0;
        end
      end
      if (edge_fire && n_edge_last_s)
        edge_set_cycle.push_back(cycle);

      // Take the latency of a result offered behind an empty output register
      if (reset_acted && e_res_valid_s && !offer_open) begin
        offer_open = 1'b1;
        index = offer_cycle.size();
        offer_cycle.push_back(cycle);
        if (e_res_data_s[BIT_FRAMING_ERROR])
          latency_clean = 1'b0;
        if (latency_clean && index < tile_end_cycle.size() && index < edge_set_cycle.size()) begin
          start = tile_end_cycle[index];
          if (edge_set_cycle[index] > start)
            start = edge_set_cycle[index];
          if (index == 0 || transfer_cycle[index - 1] <= start) begin
            latency_samples++;
            if (cycle - start > latency_largest)
              latency_largest = cycle - start;
          end
        end
      end
      if (result_fire) begin
        transfer_cycle.push_back(cycle);
        offer_open = 1'b0;
      end

      // Follow SINK_WAIT
      if (reset_acted && e_res_valid_s && !e_res_ready_s) begin
        sink_wait_model = 1'b1;
        if (cycle >= trace_from) begin
          if (trace_count == 0)
            trace_first = cycle;
          trace_count++;
        end
      end
    end
  end

  task automatic report_latency();
    if (latency_samples == 0)
      $display("[%0d] no result latency measured", cycle);
    else
      $display("[%0d] largest result latency %0d cycles over %0d results, from the last beat (or edge set, if later) to the result offered; bound %0d",
               cycle, latency_largest, latency_samples, RESULT_BOUND);
  endtask

  // Plan the sink: ready from cycle sink_ready_from on, except in
  // sink_low_cycle. ready_pct is set at the falling edge, because the sink
  // draws ready at the next rising edge for the cycle after it.
  bit sink_planned = 1'b0;
  longint unsigned sink_ready_from = '1;
  longint unsigned sink_low_cycle = 0;

  always @(negedge core_clk)
    if (sink_planned)
      ready_pct = (cycle + 2 >= sink_ready_from && cycle + 2 != sink_low_cycle) ? 100 : 0;

  // Edge source
  int edge_index = 0;
  int edge_total = 0;
  bit edge_hold = 1'b1;
  bit edge_burst = 1'b0;
  bit edge_jump = 1'b0;
  int edge_jump_index = 0;
  // Records outside the case's sets: one offered in each cycle while
  // edge_probe is set, and edge_feed more offered until they transfer, the
  // last of them with n_edge_last if edge_feed_last is set
  bit edge_probe = 1'b0;
  int edge_feed = 0;
  bit edge_feed_last = 1'b0;
  localparam logic [71:0] EDGE_PROBE_DATA = 72'h2A_0123_4567_89AB_CDEF;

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
    if (edge_feed != 0 && n_edge_valid_s && n_edge_ready_s)
      edge_feed--;
    if (edge_probe) begin
      n_edge_data <= EDGE_PROBE_DATA;
      n_edge_last <= 1'b1;
      n_edge_valid <= 1'b1;
    end else if (edge_feed != 0) begin
      n_edge_data <= EDGE_PROBE_DATA;
      n_edge_last <= edge_feed == 1 && edge_feed_last;
      n_edge_valid <= 1'b1;
    end else if (edge_hold || edge_index >= edge_total || edge_index >= edge_stop_index)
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
    if (beat == 256) begin
      stall_window = tile;
      stall_seen[tile] = 0;
    end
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

  // Lowest hold of the edge source at or after a record
  function automatic int edge_stop_from(input int index);
    int stop;
    stop = EDGE_WORDS;
    for (int hold = 0; hold < hold_count; hold++)
      if (!hold_released[hold] && hold_index[hold] >= index && hold_index[hold] < stop)
        stop = hold_index[hold];
    return stop;
  endfunction

  // Release the first hold at a record and stop at the next
  function automatic void release_hold(input int index);
    for (int hold = 0; hold < hold_count; hold++)
      if (!hold_released[hold] && hold_index[hold] == index) begin
        hold_released[hold] = 1'b1;
        break;
      end
    edge_stop_index = edge_stop_from(index);
  endfunction

  // Transfers counted when a trial's loader state was set up, checked at the next ENABLE rise
  bit rise_check = 1'b0;
  string rise_label = "";
  longint unsigned rise_edges = 0;
  longint unsigned rise_pixels = 0;

  // Write CTRL.ENABLE and start both sources at a tile
  task automatic enable_and_start(input int tile);
    queue_write(ADDR_CTRL, 32'h1, "CTRL.ENABLE");
    queue_read(ADDR_STATUS, 32'h1, 32'h0, "FRAMING_HALT after ENABLE");
    drain_queue();
    if (rise_check) begin
      if (edge_transfers != rise_edges || pixel_transfers != rise_pixels)
        report_error($sformatf("%s: %0d edge records and %0d pixel beats transferred before ENABLE rose, expected none",
                               rise_label, edge_transfers - rise_edges, pixel_transfers - rise_pixels));
      $display("[%0d] %s: CTRL.ENABLE set with the partial set held and no tile started", cycle, rise_label);
      rise_check = 1'b0;
    end
    frame_enable = 1'b1;
    frame_halt = 1'b0;
    edge_stop_index = edge_stop_from(set_start[tile]);
    edge_jump_index = set_start[tile];
    edge_jump = 1'b1;
    edge_hold = 1'b0;
  endtask

  // Restart both sources after a framing error
  task automatic restart_sources(input int tile);
    w_pix_valid <= 1'b0;
    stall_window = -1;
    $display("[%0d] restart at tile %0d: waiting for %0d results", cycle, tile, owed_results());
    wait_results(owed_results());
    edge_hold = 1'b1;
    repeat (2) @(posedge core_clk);
    pixel_quiet = 1'b0;
    edge_quiet = 1'b0;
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
    stall_window = -1;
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

  // A cfg reset of four cycles on an idle port, then an access. cfg_rst_n
  // falls and rises at falling edges, so that every simulator first samples
  // it high at C1; the synchroniser ends the reset at C2, and the first cycle
  // out of it ends at C3. With start 0 the request rises with cfg_rst_n and
  // is held through the synchroniser; with start 2 it rises at the falling
  // edge in the first cycle out of reset and is first sampled at C3; with
  // start 3 the same a cycle later.
  task automatic cfg_reset_then_access(input int start, input bit write, input logic [7:0] address,
                                       input logic [31:0] data, output logic [31:0] value, output bit done);
    @(negedge cfg_clk);
    cfg_rst_n <= 1'b0;
    repeat (4) @(posedge cfg_clk);
    @(negedge cfg_clk);
    cfg_rst_n <= 1'b1;
    if (start != 0) begin
      repeat (start) @(posedge cfg_clk);
      @(negedge cfg_clk);
    end
    port_access(write, address, data, value, done);
  endtask

  function automatic string cfg_start_name(input int start);
    return start == 0 ? "held through the cfg reset" : start == 2 ? "in the first cycle after a cfg reset"
                      : "in the second cycle after a cfg reset";
  endfunction

  // Mid-traffic cfg reset on an idle port, then an access in its first cycle
  task automatic cfg_reset_in_traffic();
    logic [31:0] value;
    logic [31:0] saved;
    logic [31:0] pattern;
    bit done;
    int started;
    int start;
    longint unsigned pixels;
    longint unsigned edges;
    longint unsigned results;
    port_take();
    pixels = pixel_transfers;
    edges = edge_transfers;
    results = result_transfers;
    $display("[%0d] cfg reset in mid-traffic", cycle);
    cfg_rst_n <= 1'b0;
    repeat (4) @(posedge cfg_clk);
    cfg_rst_n <= 1'b1;
    port_access(1'b0, ADDR_ID, '0, value, done);
    check_read("ID after cfg reset", ADDR_ID, 32'hFFFF_FFFF, BLOCK_ID, value);
    @(posedge cfg_clk);
    port_access(1'b0, ADDR_STATUS, '0, value, done);
    check_read("STATUS.BUSY in mid-tile", ADDR_STATUS, 32'h2, 32'h2, value);

    // Try each start with a write and a read. The tile copied its
    // configuration at its first beat, and the value is put back before the
    // next tile starts.
    started = tiles_started;
    @(posedge cfg_clk);
    port_access(1'b0, ADDR_MAG_THRESHOLD, '0, saved, done);
    for (int index = 0; index < 3; index++) begin
      start = index == 0 ? 0 : index + 1;
      pattern = 32'h1555 ^ 32'(index);
      cfg_reset_then_access(start, 1'b1, ADDR_MAG_THRESHOLD, pattern, value, done);
      if (!done)
        report_error($sformatf("write %s in mid-traffic abandoned", cfg_start_name(start)));
      cfg_reset_then_access(start, 1'b0, ADDR_MAG_THRESHOLD, '0, value, done);
      $display("[%0d] cfg reset in mid-traffic, write and read %s: MAG_THRESHOLD 0x%04h", cycle,
               cfg_start_name(start), value);
      if (!done)
        report_error($sformatf("read %s in mid-traffic abandoned", cfg_start_name(start)));
      else
        check_read($sformatf("write and read %s in mid-traffic", cfg_start_name(start)),
                   ADDR_MAG_THRESHOLD, 32'hFFFF_FFFF, pattern, value);

      // Read STATUS and CTRL at the same start, and write STATUS
      cfg_reset_then_access(start, 1'b0, ADDR_STATUS, '0, value, done);
      if (!done)
        report_error($sformatf("read of STATUS %s in mid-traffic abandoned", cfg_start_name(start)));
      else
        check_read($sformatf("STATUS %s in mid-tile", cfg_start_name(start)), ADDR_STATUS, 32'hFFFF_FFFF,
                   32'h2, value);
      cfg_reset_then_access(start, 1'b1, ADDR_STATUS, 32'hFFFF_FFFF, value, done);
      if (!done)
        report_error($sformatf("write to STATUS %s in mid-traffic abandoned", cfg_start_name(start)));
      if (!regs_touch_ctrl) begin
        cfg_reset_then_access(start, 1'b0, ADDR_CTRL, '0, value, done);
        if (!done)
          report_error($sformatf("read of CTRL %s in mid-traffic abandoned", cfg_start_name(start)));
        else
          check_read($sformatf("CTRL %s in mid-tile", cfg_start_name(start)), ADDR_CTRL, 32'hFFFF_FFFF,
                     32'h1, value);
      end
    end
    @(posedge cfg_clk);
    port_access(1'b1, ADDR_MAG_THRESHOLD, saved, value, done);
    @(posedge cfg_clk);
    port_access(1'b0, ADDR_STATUS, '0, value, done);
    check_read("STATUS.BUSY in mid-tile after the cfg resets", ADDR_STATUS, 32'h2, 32'h2, value);
    check_read("STATUS after the writes in mid-tile", ADDR_STATUS, 32'hFFFF_FFFF, 32'h2, value);
    if (tiles_started != started)
      report_error("a tile started while MAG_THRESHOLD held a trial value");
    $display("[%0d] cfg resets done: %0d pixel beats, %0d edge records and %0d results transferred meanwhile",
             cycle, pixel_transfers - pixels, edge_transfers - edges, result_transfers - results);
    port_give();
  endtask

  // After the first tile ends, repeat a cfg reset and a read of ID, with
  // the three starts in turn, until a result transfers during one of them
  localparam int CFG_RESET_TRIES = 400;
  bit cfg_loop_busy = 1'b0;

  task automatic cfg_reset_at_result();
    logic [31:0] value;
    bit done;
    bit result_seen;
    int start;
    int tries;
    longint unsigned pixels;
    longint unsigned edges;
    longint unsigned results;
    cfg_loop_busy = 1'b1;
    while (tile_end_cycle.size() == 0)
      @(core_sampled);
    $display("[%0d] cfg resets until a result transfers", cycle);
    pixels = pixel_transfers;
    edges = edge_transfers;
    results = result_transfers;
    result_seen = 1'b0;
    tries = 0;
    while (!result_seen && tries < CFG_RESET_TRIES && results_received < expect_count) begin
      start = tries % 3 == 0 ? 0 : tries % 3 + 1;
      port_take();
      results = result_transfers;
      cfg_reset_then_access(start, 1'b0, ADDR_ID, '0, value, done);
      if (!done)
        report_error($sformatf("read of ID %s abandoned", cfg_start_name(start)));
      else
        check_read($sformatf("ID %s", cfg_start_name(start)), ADDR_ID, 32'hFFFF_FFFF, BLOCK_ID, value);
      result_seen = result_transfers != results;
      port_give();
      tries++;
    end
    $display("[%0d] %0d cfg resets: %0d pixel beats, %0d edge records and %0d results transferred meanwhile%s",
             cycle, tries, pixel_transfers - pixels, edge_transfers - edges, result_transfers - results,
             result_seen ? ", the last during a reset and its access" : ", none during a reset and its access");
    cfg_loop_busy = 1'b0;
  endtask


  // Partial-set trials. The bench sets up the loader state from what it
  // sees at the ports and fails when a transfer would have changed it.
  localparam int TRIAL_WAIT = 2000;
  localparam int REFUSAL_CYCLES = 64;

  // Wait until the tile's trial records have transferred and the source holds
  task automatic wait_trial_records(input int tile, input string label);
    int waited;
    waited = 0;
    while (edge_jump)
      @(core_sampled);
    while (edge_index < set_start[tile] + trial_records[tile]) begin
      @(core_sampled);
      if (++waited > TRIAL_WAIT)
        abort_run($sformatf("%s: %0d of %0d records taken in %0d cycles", label, edge_index - set_start[tile],
                            trial_records[tile], TRIAL_WAIT));
    end
    repeat (4) @(core_sampled);
    if (edge_index != set_start[tile] + trial_records[tile] || n_edge_valid_s)
      abort_run($sformatf("%s: the edge source did not hold after %0d records", label, trial_records[tile]));
  endtask

  // Wait for results owed, each due within the result bound of its tile's
  // last beat and its set's last record
  task automatic wait_results_bounded(input int count, input string label);
    longint unsigned start;
    while (results_received < count) begin
      @(core_sampled);
      start = 0;
      if (tile_end_cycle.size() != 0)
        start = tile_end_cycle[tile_end_cycle.size() - 1];
      if (edge_set_cycle.size() != 0 && edge_set_cycle[edge_set_cycle.size() - 1] > start)
        start = edge_set_cycle[edge_set_cycle.size() - 1];
      if (start != 0 && cycle > start + RESULT_BOUND)
        abort_run($sformatf("%s: result %0d not taken %0d cycles after the last tile and edge set ended", label,
                            results_received, RESULT_BOUND));
    end
  endtask

  // Load K records of a set that no tile will own, clear ENABLE and offer
  // one more record, which must be refused. The next tile restarts both sources.
  task automatic unowned_partial_set(input int tile);
    string label;
    label = $sformatf("tile %0d, %0d records of a set that no started tile owns", tile, trial_records[tile]);
    w_pix_valid <= 1'b0;
    stall_window = -1;
    $display("[%0d] %s: waiting for %0d results", cycle, label, owed_results());
    wait_results_bounded(owed_results(), label);
    if (frame_position != 0 || !frame_enable || tiles_started != results_received)
      abort_run($sformatf("%s: a tile is in progress or CTRL.ENABLE is clear", label));

    // Take the records while ENABLE is set
    release_hold(set_start[tile]);
    wait_trial_records(tile, label);
    rise_edges = edge_transfers;
    rise_pixels = pixel_transfers;

    // Clear ENABLE and offer the next record
    queue_write(ADDR_CTRL, 32'h0, {label, ": CTRL cleared"});
    drain_queue();
    frame_enable = 1'b0;
    edge_quiet = 1'b1;
    edge_stop_index = set_start[tile] + trial_records[tile] + 1;
    repeat (REFUSAL_CYCLES) @(core_sampled);
    if (!n_edge_valid_s || edge_index != set_start[tile] + trial_records[tile])
      report_error($sformatf("%s: record %0d was not held offered and refused", label, trial_records[tile]));
    $display("[%0d] %s: records taken, CTRL.ENABLE cleared, record %0d refused for %0d cycles", cycle, label,
             trial_records[tile], REFUSAL_CYCLES);
    rise_label = label;
    rise_check = 1'b1;
  endtask

  // With K records of the tile's own set taken and its first beat accepted,
  // clear and set ENABLE, then let the rest of the set go
  task automatic owned_set_restart(input int tile);
    string label;
    longint unsigned edges;
    longint unsigned pixels;
    w_pix_valid <= 1'b0;
    label = $sformatf("tile %0d, started with %0d of the %0d records of its set", tile, trial_records[tile],
                      set_start[tile + 1] - set_start[tile]);
    if (frame_position != 1 || !tile_started[tile] || edge_index != set_start[tile] + trial_records[tile]
        || n_edge_valid_s)
      abort_run($sformatf("%s: the loader state before the ENABLE rise was missed", label));
    edges = edge_transfers;
    pixels = pixel_transfers;
    queue_write(ADDR_CTRL, 32'h0, {label, ": CTRL cleared"});
    queue_read(ADDR_STATUS, 32'h2, 32'h2, {label, ": BUSY"});
    queue_write(ADDR_CTRL, 32'h1, {label, ": CTRL.ENABLE set"});
    drain_queue();
    if (edge_transfers != edges || pixel_transfers != pixels)
      report_error($sformatf("%s: %0d edge records and %0d pixel beats transferred before ENABLE rose, expected none",
                             label, edge_transfers - edges, pixel_transfers - pixels));
    $display("[%0d] %s: CTRL.ENABLE cleared and set with the set held", cycle, label);
    release_hold(set_start[tile] + trial_records[tile]);
    fork
      watch_set_rest(tile, label);
    join_none
  endtask

  // The loader must take the rest of a set that a started tile owns, and
  // the tile's result must follow within the result bound
  task automatic watch_set_rest(input int tile, input string label);
    int waited;
    int end_index;
    int target;
    longint unsigned start;
    end_index = tile_end_cycle.size();
    target = tiles_started;
    waited = 0;
    while (edge_index < set_start[tile + 1]) begin
      @(core_sampled);
      if (++waited > TRIAL_WAIT)
        abort_run($sformatf("%s: %0d more records taken in %0d cycles after ENABLE rose, expected %0d", label,
                            edge_index - set_start[tile] - trial_records[tile], TRIAL_WAIT,
                            set_start[tile + 1] - set_start[tile] - trial_records[tile]));
    end

    // Time the result from the tile's last beat or its set's last record
    while (tile_end_cycle.size() <= end_index && !in_reset)
      @(core_sampled);
    if (in_reset)
      return;
    start = tile_end_cycle[end_index];
    if (edge_set_cycle.size() != 0 && edge_set_cycle[edge_set_cycle.size() - 1] > start)
      start = edge_set_cycle[edge_set_cycle.size() - 1];
    while (results_received < target) begin
      @(core_sampled);
      if (cycle > start + RESULT_BOUND)
        abort_run($sformatf("%s: result %0d not taken %0d cycles after the tile and its set ended", label,
                            target - 1, RESULT_BOUND));
    end
  endtask

  // Source stop: no beat is offered until the results owed so far arrive
  task automatic stop_source(input int tile);
    int owed;
    longint unsigned stopped;
    owed = owed_results();
    stopped = cycle;
    $display("[%0d] source stopped before tile %0d: waiting for %0d results", cycle, tile, owed);
    while (results_received < owed) begin
      @(posedge core_clk);
      if (cycle - stopped > STOP_LIMIT)
        abort_run($sformatf("no result %0d cycles after the source stopped (%0d of %0d)",
                            STOP_LIMIT, results_received, owed));
    end
    $display("[%0d] %0d results, %0d cycles after the source stopped", cycle, results_received, cycle - stopped);
  endtask

  // Compare the stall cycles of each tile followed back to back by the next
  task automatic check_stalls();
    bit exact;
    int compared;
    exact = valid_pct == 100 && ready_pct == 100;
    compared = 0;
    for (int index = 0; index + 1 < tile_count; index++) begin
      if (stall_words[index] == NOT_COMPARED || !tile_started[index] || !tile_started[index + 1]
          || tile_restarted[index + 1] || header(index + 1, 7) != 0 || header(index + 1, 8) != 0)
        continue;
      compared++;
      $display("tile %0d: %0d stall cycles, model %0d", index, stall_seen[index], stall_words[index]);
      if (exact && stall_seen[index] != int'(stall_words[index]))
        report_error($sformatf("tile %0d held w_pix_ready low for %0d cycles, the model stalls %0d",
                               index, stall_seen[index], stall_words[index]));
      else if (!exact && stall_seen[index] > int'(stall_words[index]))
        report_error($sformatf("tile %0d refused %0d offered beats, the model stalls %0d",
                               index, stall_seen[index], stall_words[index]));
    end
    if (exact)
      $display("stall cycles of %0d tiles compared exactly", compared);
    else
      $display("stall cycles of %0d tiles compared as an upper bound under random handshakes", compared);
  endtask

  // Case runs, one after the other, each from a reset
  longint unsigned tile_cycles_figure = 0;
  bit have_tile_cycles = 1'b0;

  task automatic run_cases();
    string name;
    name = "";
    for (int index = 0; index <= case_name.len(); index++)
      if (index == case_name.len() || case_name[index] == ",") begin
        run_case(name);
        name = "";
      end else
        name = {name, case_name.substr(index, index)};
    if (events_run)
      events_test();
    if (have_tile_cycles)
      $display("FIGURE tile_cycles %0d", tile_cycles_figure);
    $display("FIGURE cycles %0d", cycle);
  endtask

  // Case run
  task automatic run_case(input string name);
    int tile;
    int beat;
    bit stuck;
    longint unsigned work;

    load_case(name);
    edge_total = set_start[tile_count];
    work = 0;
    for (int index = 0; index < tile_count; index++)
      work += longint'(header(index, 5)) + longint'(header(index, 7));
    cycle_limit = cycle + (work * 100) / longint'(valid_pct) + 64'd200000 + 64'd20000 * tile_count;
    for (int index = 0; index < tile_count; index++) begin
      tile_started[index] = 1'b0;
      tile_restarted[index] = 1'b0;
    end
    results_received = 0;
    tiles_started = 0;
    epoch_first_tile = 0;
    frame_enable = 1'b0;
    frame_halt = 1'b0;
    frame_position = 0;
    edge_hold = 1'b1;
    pixel_quiet = 1'b0;
    edge_quiet = 1'b0;
    stall_window = -1;
    idle_allowance = 0;

    reset_both();
    write_initial_configuration();
    start_epoch();
    enable_and_start(0);

    // Reset the port around the first results
    fork
      cfg_reset_at_result();
    join_none

    tile = 0;
    stuck = 1'b0;
    while (tile < tile_count) begin
      read_header(tile);
      if (trial_kind[tile] == TRIAL_SET_ONLY) begin
        unowned_partial_set(tile);
        tile++;
        continue;
      end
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

      // Stop the source until every earlier tile has given its result
      w_pix_valid <= 1'b0;
      if (header_flags[2])
        stop_source(tile);

      // Wait out the gap
      idle_allowance = longint'(header_gap);
      repeat (header_gap) @(posedge core_clk);
      prepare_tile(tile);
      if (trial_kind[tile] == TRIAL_OWNED)
        wait_trial_records(tile, $sformatf("tile %0d, records of its own set", tile));

      // Stream the beats
      for (beat = 0; beat < header_beats; beat++) begin
        if (!frame_enable && frame_position == 0) begin
          $display("[%0d] tile %0d beat %0d held: CTRL.ENABLE is clear", cycle, tile, beat);
          stall_window = -1;
          w_pix_data <= render_beat(beat);
          w_pix_last <= beat == int'(header_last);
          w_pix_valid <= 1'b1;
          pixel_quiet = 1'b1;
          stuck = 1'b1;
          break;
        end
        send_beat(beat);
        beat_accepted(tile, beat);
        if (beat == 0 && trial_kind[tile] == TRIAL_OWNED)
          owned_set_restart(tile);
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
    while (cfg_loop_busy)
      @(posedge core_clk);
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
    if (ready_pct == 100)
      queue_read(ADDR_EVENTS, 32'hFFFF_FFFF, 32'h0, "EVENTS with a sink that is always ready");
    else
      queue_read(ADDR_EVENTS, ~EVENT_BACKLOG, {31'h0, sink_wait_model}, "EVENTS.SINK_WAIT under random ready");
    drain_queue();
    check_drop_counters();
    check_stalls();

    // Report the tile period, leaving out a tile held for a trial after its first beat
    for (int index = 1; index < tile_count; index++)
      if (tile_started[index] && tile_started[index - 1] && !tile_restarted[index]
          && (header(index, 8) & 32'h4) == 0 && trial_kind[index - 1] == TRIAL_NONE) begin
        have_tile_cycles = 1'b1;
        if (tile_start_cycle[index] - tile_start_cycle[index - 1] > tile_cycles_figure)
          tile_cycles_figure = tile_start_cycle[index] - tile_start_cycle[index - 1];
      end
    if (results_received != expect_count)
      report_error($sformatf("%0d results received, %0d expected", results_received, expect_count));
    $display("[%0d] case %s done", cycle, name);
    report_latency();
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
    queue_read(ADDR_EVENTS, 32'hFFFF_FFFF, 32'h0, "EVENTS reset");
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
    queue_write(ADDR_EVENTS, 32'hFFFF_FFFF, "EVENTS ones");
    queue_read(ADDR_MAG_THRESHOLD, 32'hFFFF_FFFF, 32'h1FFF, "MAG_THRESHOLD width");
    queue_read(ADDR_WEIGHT_SCALE, 32'hFFFF_FFFF, 32'hFF, "WEIGHT_SCALE width");
    queue_read(ADDR_CAPTURE, 32'hFFFF_FFFF, 32'h1FF, "CAPTURE width");
    queue_read(ADDR_K, 32'hFFFF_FFFF, 32'h1F, "K width");
    queue_read(ADDR_ID, 32'hFFFF_FFFF, BLOCK_ID, "ID read only");
    queue_read(ADDR_TILES, 32'hFFFF_FFFF, 32'h0, "TILES read only");
    queue_read(ADDR_STATUS, 32'hFFFF_FFFF, 32'h0, "STATUS read only");
    queue_read(8'h0E, 32'hFFFF_FFFF, 32'h0, "unlisted 0x0E");
    queue_read(8'hFF, 32'hFFFF_FFFF, 32'h0, "unlisted 0xFF");
    queue_read(ADDR_EVENTS, 32'hFFFF_FFFF, 32'h0, "EVENTS after a write of ones");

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

  // An access aimed at the release of a core reset. The reset is planned
  // around the access, from the edges seen, so that the access cycle lies
  // `offset` cycles after the first core_clk cycle out of the synchronised
  // reset (-1 is its last cycle in reset). CTRL.ENABLE is set before the
  // reset, and with `traffic` a tile and an edge set are in flight, so that
  // only the reset can make the block refuse the pixel beat and the edge
  // record offered in the first cycle out of it. The register that the
  // access aims at holds a value other than its reset value before the
  // reset, so a read returns the reset value and a write must leave the
  // value that the register table gives after it. s_cfg_ack must rise at
  // the third cfg_clk edge after the access is performed, which fixes the
  // cycle it was performed in.
  localparam int AIMED_RESET_CYCLES = 6;
  localparam int TRAFFIC_BEATS = 8;
  localparam int TRAFFIC_RECORDS = 3;
  localparam int FEED_LIMIT = 200;
  localparam int RESULT_WAIT = 20000;
  localparam logic [79:0] PIXEL_PROBE_DATA = 80'h3FF_0155_02AA_03C3_0F0F;
  longint unsigned aimed_edge_one = 0;
  real aimed_ack_seen = 0.0;

  // Offer beats of one flat tile until `count` transfer, the last of them
  // with w_pix_last if `last` is set
  task automatic feed_pixels(input int count, input bit last, input string label);
    int taken;
    int waited;
    taken = 0;
    waited = 0;
    w_pix_data <= PIXEL_PROBE_DATA;
    w_pix_last <= last && count == 1;
    w_pix_valid <= 1'b1;
    while (taken < count) begin
      @(core_sampled);
      if (pixel_fire) begin
        taken++;
        waited = 0;
        w_pix_last <= last && taken == count - 1;
      end else if (++waited > FEED_LIMIT)
        abort_run($sformatf("%s: pixel beat %0d not taken in %0d cycles", label, taken, FEED_LIMIT));
    end
    w_pix_valid <= 1'b0;
    w_pix_last <= 1'b0;
  endtask

  // Wait for a result offer after a tile fed by the bench
  task automatic wait_result_offer(input string label);
    int waited;
    waited = 0;
    while (!e_res_valid_s) begin
      @(core_sampled);
      if (++waited > RESULT_WAIT)
        abort_run($sformatf("%s: no result %0d cycles after the tile", label, RESULT_WAIT));
    end
  endtask

  // A tile that w_pix_last ends at its eighth beat, with a one-record edge
  // set, gives its result within 50 cycles. The result carries
  // FRAMING_ERROR, counts in FRAMING_ERRORS, and the block clears
  // CTRL.ENABLE and sets STATUS.FRAMING_HALT. With `take` the sink takes
  // the result, so TILES counts it; otherwise the sink holds it, which sets
  // EVENTS.SINK_WAIT and keeps STATUS.BUSY set.
  task automatic short_tile(input bit take, input string label);
    int received;
    received = results_received;
    sink_ready_from = take ? 64'd0 : '1;
    sink_low_cycle = 0;
    sink_planned = 1'b1;
    // Expect FRAMING_ERROR in tile 0, no dropped edge, and no other field
    if (take) begin
      expect_words[2 * received] = '0;
      expect_words[2 * received][BIT_FRAMING_ERROR] = 1'b1;
      expect_words[2 * received + 1] = '0;
      expect_words[2 * received + 1][63:57] = '1;
      expect_words[2 * received + 1][BIT_FRAMING_ERROR] = 1'b1;
      expect_words[2 * received + 1][BIT_EDGES_DROPPED] = 1'b1;
      expect_count = received + 1;
    end
    edge_feed_last = 1'b1;
    edge_feed = 1;
    feed_pixels(TRAFFIC_BEATS, 1'b1, label);
    while (edge_feed != 0)
      @(core_sampled);
    wait_result_offer(label);
    if (take)
      while (results_received == received)
        @(core_sampled);
  endtask

  // Kinds of register that the first-cycle accesses aim at
  typedef enum int {
    KIND_MAG_THRESHOLD,
    KIND_CTRL,
    KIND_TILES,
    KIND_STATUS,
    KIND_EVENTS,
    KIND_COUNT
  } register_kind_t;

  function automatic logic [7:0] kind_address(input register_kind_t kind);
    case (kind)
      KIND_MAG_THRESHOLD: return ADDR_MAG_THRESHOLD;
      KIND_CTRL: return ADDR_CTRL;
      KIND_TILES: return ADDR_TILES;
      KIND_STATUS: return ADDR_STATUS;
      default: return ADDR_EVENTS;
    endcase
  endfunction

  function automatic string kind_name(input register_kind_t kind);
    case (kind)
      KIND_MAG_THRESHOLD: return "MAG_THRESHOLD";
      KIND_CTRL: return "CTRL";
      KIND_TILES: return "TILES";
      KIND_STATUS: return "STATUS";
      default: return "EVENTS";
    endcase
  endfunction

  // Write data: a new threshold, ENABLE, ones to the read-only registers
  // and a clear of both EVENTS bits
  function automatic logic [31:0] kind_write_data(input register_kind_t kind);
    case (kind)
      KIND_MAG_THRESHOLD: return 32'h0555;
      KIND_CTRL: return 32'h1;
      KIND_TILES: return 32'hFFFF_FFFF;
      KIND_STATUS: return 32'hFFFF_FFFF;
      default: return EVENT_SINK_WAIT | EVENT_BACKLOG;
    endcase
  endfunction

  // Value after a core reset, and after a write in or after its first cycle
  function automatic logic [31:0] kind_reset_value(input register_kind_t kind);
    return kind == KIND_MAG_THRESHOLD ? RESET_MAG_THRESHOLD : 32'h0;
  endfunction

  function automatic logic [31:0] kind_written_value(input register_kind_t kind);
    case (kind)
      KIND_MAG_THRESHOLD: return 32'h0555;
      KIND_CTRL: return 32'h1;
      default: return 32'h0;
    endcase
  endfunction

  task automatic core_reset_aimed(input register_kind_t kind, input bit write, input int offset, input bit traffic,
                                  input string round_label);
    longint unsigned edge_one_cycle;
    longint unsigned access_cycle;
    longint unsigned first_cycle;
    longint unsigned release_edge;
    real ack_time;
    logic [7:0] address;
    logic [31:0] data;
    logic [31:0] expected;
    logic [31:0] value;
    logic [31:0] after;
    bit done;
    bit model_in_reset;
    bit model_out;
    bit first_offers;
    int received;
    string label;
    string access;
    string aim;
    string flight;
    address = kind_address(kind);
    data = write ? kind_write_data(kind) : 32'h0;
    access = write ? $sformatf("write of 0x%0h to %s", data, kind_name(kind)) : {"read of ", kind_name(kind)};
    aim = offset < 0 ? "the last cycle in reset" : offset == 0 ? "the first cycle out of reset"
                     : "the second cycle out of reset";
    flight = traffic ? " with a tile in flight" : "";
    label = $sformatf("%s, %s aimed at %s of a core reset%s", round_label, access, aim, flight);
    queue_write(ADDR_MAG_THRESHOLD, 32'h0AAA, "MAG_THRESHOLD before an aimed core reset");

    // Count a result, or hold one, before the reset
    if (kind == KIND_TILES || kind == KIND_EVENTS) begin
      queue_write(ADDR_CTRL, 32'h1, "CTRL.ENABLE before a short tile");
      drain_queue();
      short_tile(kind == KIND_TILES, label);
      queue_read(ADDR_FRAMING_ERRORS, 32'hFFFF_FFFF, 32'h1, {label, ": FRAMING_ERRORS before the reset"});
      queue_read(ADDR_STATUS, 32'hFFFF_FFFF, {30'h0, kind == KIND_EVENTS, 1'b1},
                 {label, ": STATUS after a short tile"});
    end
    queue_write(ADDR_CTRL, 32'h1, "CTRL.ENABLE before an aimed core reset");
    drain_queue();
    port_take();

    // Start a tile and an edge set
    if (traffic) begin
      edge_feed_last = 1'b0;
      edge_feed = TRAFFIC_RECORDS;
      feed_pixels(TRAFFIC_BEATS, 1'b0, label);
      while (edge_feed != 0)
        @(core_sampled);
    end

    // Show the value that the reset must clear
    case (kind)
      KIND_MAG_THRESHOLD: expected = 32'h0AAA;
      KIND_CTRL: expected = 32'h1;
      KIND_TILES: expected = 32'h1;
      KIND_STATUS: expected = 32'h2;
      default: expected = EVENT_SINK_WAIT;
    endcase
    port_access(1'b0, address, '0, value, done);
    check_read({label, ": before the reset"}, address, 32'hFFFF_FFFF, expected, value);

    // Edge 0 is two cfg_clk edges after the planning edge, edge 1 three
    plan_edge_one(3, offset < 0 ? 1 : 0, edge_one_cycle, ack_time);
    access_cycle = edge_one_cycle + 4;
    first_cycle = access_cycle - longint'(offset);
    // core_rst_n rises after release_edge; the synchroniser ends the reset
    // two edges later, and the first cycle out of it ends at first_cycle
    release_edge = first_cycle - 3;
    if (release_edge < cycle + 1 + AIMED_RESET_CYCLES)
      abort_run($sformatf("%s: reset planned to end in cycle %0d, too soon after cycle %0d", label, release_edge, cycle));
    model_in_reset = 1'b0;
    model_out = 1'b0;
    first_offers = 1'b0;
    aimed_ack_seen = 0.0;
    received = results_received;
    if (kind == KIND_EVENTS)
      sink_ready_from = release_edge;
    fork
      begin
        // Reset around the access, with the offers in the first cycle out of it
        @(core_sampled);
        core_rst_n <= 1'b0;
        pixel_quiet = 1'b1;
        edge_quiet = 1'b1;
        while (cycle < release_edge)
          @(core_sampled);
        core_rst_n <= 1'b1;
        @(core_sampled);
        @(negedge core_clk);
        edge_probe = 1'b1;
        @(core_sampled);
        model_in_reset = in_reset;
        w_pix_data <= PIXEL_PROBE_DATA;
        w_pix_last <= 1'b0;
        w_pix_valid <= 1'b1;
        @(negedge core_clk);
        edge_probe = 1'b0;
        @(core_sampled);
        model_out = !in_reset;
        first_offers = w_pix_valid_s && n_edge_valid_s && e_res_ready_s;
        w_pix_valid <= 1'b0;
        if (cycle != first_cycle || !model_in_reset || !model_out || !first_offers)
          abort_run($sformatf("%s: the bench's reset plan missed, first cycle %0d planned %0d", label, cycle, first_cycle));
        if (e_res_valid_s)
          report_error($sformatf("%s: e_res_valid high in the first cycle out of reset", label));
      end
      begin
        // Raise the request before edge 0, as the clear trials do
        @(posedge cfg_clk);
        @(negedge cfg_clk);
        s_cfg_write <= write;
        s_cfg_addr <= address;
        s_cfg_wdata <= data;
        s_cfg_req <= 1'b1;
        @(posedge cfg_clk);
        fork
          begin
            @(posedge cfg_clk);
            aimed_edge_one = cycle;
          end
          begin
            do
              @(negedge cfg_clk);
            while (!s_cfg_ack);
            aimed_ack_seen = $realtime;
          end
        join_none
        port_access(write, address, data, value, done);
      end
    join
    if (aimed_edge_one != edge_one_cycle)
      report_error($sformatf("%s: cfg_clk edge 1 in cycle %0d, planned %0d", label, aimed_edge_one, edge_one_cycle));
    if (!done)
      report_error($sformatf("%s: access abandoned", label));
    else if (aimed_ack_seen <= ack_time || aimed_ack_seen >= ack_time + cfg_period_seen())
      report_error($sformatf("%s: s_cfg_ack first seen high at %0.3f ns, planned to rise at %0.3f ns", label,
                             aimed_ack_seen, ack_time));
    @(posedge cfg_clk);
    port_access(1'b0, address, '0, after, done);
    port_give();
    if (write)
      $display("[%0d] %s: access cycle %0d, core_rst_n raised after cycle %0d, acknowledged as planned, read back 0x%03h",
               cycle, label, access_cycle, release_edge, after);
    else
      $display("[%0d] %s: access cycle %0d, core_rst_n raised after cycle %0d, acknowledged as planned, read 0x%03h",
               cycle, label, access_cycle, release_edge, value);
    if (write)
      check_read(label, address, 32'hFFFF_FFFF, kind_written_value(kind), after);
    else begin
      check_read(label, address, 32'hFFFF_FFFF, kind_reset_value(kind), value);
      check_read({label, ", read again"}, address, 32'hFFFF_FFFF, kind_reset_value(kind), after);
    end

    // A beat kept from the first cycle would start a tile once ENABLE is set
    queue_read(ADDR_CTRL, 32'hFFFF_FFFF, {31'h0, write && kind == KIND_CTRL}, {label, ": CTRL"});
    queue_read(ADDR_STATUS, 32'hFFFF_FFFF, 32'h0, {label, ": STATUS"});
    queue_write(ADDR_CTRL, 32'h1, {label, ": CTRL.ENABLE"});
    queue_read(ADDR_STATUS, 32'hFFFF_FFFF, 32'h0, {label, ": no tile from the refused beat"});
    queue_read(ADDR_TILES, 32'hFFFF_FFFF, 32'h0, {label, ": TILES"});
    if (kind == KIND_TILES || kind == KIND_EVENTS) begin
      queue_read(ADDR_FRAMING_ERRORS, 32'hFFFF_FFFF, 32'h0, {label, ": FRAMING_ERRORS"});
      queue_read(ADDR_EVENTS, 32'hFFFF_FFFF, 32'h0, {label, ": EVENTS"});
    end
    queue_write(ADDR_CTRL, 32'h0, {label, ": CTRL cleared"});
    drain_queue();
    if (results_received != received)
      report_error($sformatf("%s: a result transferred after the reset", label));
    sink_planned = 1'b0;
    ready_pct = 100;
    pixel_quiet = 1'b0;
    edge_quiet = 1'b0;
  endtask

  // A result offered and held when a core reset starts is withdrawn, and
  // the first cycle out of reset offers nothing while e_res_ready is high

  task automatic core_reset_result_held();
    longint unsigned release_edge;
    int received;
    $display("[%0d] core reset with a result held", cycle);
    queue_write(ADDR_CTRL, 32'h1, "CTRL.ENABLE before a held result");
    drain_queue();
    received = results_received;

    // Give a short tile and a one-record edge set, and hold its result
    short_tile(1'b0, "tile before a held result");
    $display("[%0d] result offered and held", cycle);

    // Reset with the result held, and raise e_res_ready from the release on
    repeat (10) @(core_sampled);
    core_rst_n <= 1'b0;
    release_edge = cycle + 1 + AIMED_RESET_CYCLES;
    sink_ready_from = release_edge;
    while (cycle < release_edge)
      @(core_sampled);
    core_rst_n <= 1'b1;
    repeat (3) @(core_sampled);
    if (in_reset || !e_res_ready_s || e_res_valid_s)
      report_error($sformatf("first cycle out of a core reset with a result held: e_res_valid %0b, e_res_ready %0b",
                             e_res_valid_s, e_res_ready_s));
    repeat (200) @(core_sampled);
    if (results_received != received)
      report_error("a result held over a core reset transferred after it");
    sink_planned = 1'b0;
    ready_pct = 100;
    queue_read(ADDR_TILES, 32'hFFFF_FFFF, 32'h0, "TILES after a held result and a core reset");
    queue_read(ADDR_STATUS, 32'hFFFF_FFFF, 32'h0, "STATUS after a held result and a core reset");
    drain_queue();
  endtask

  // Register-port handshake against a core reset
  task automatic core_reset_port_test();
    logic [31:0] value;
    logic [31:0] after;
    bit done;
    phase_t phase;
    register_kind_t kind;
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

        // Accesses aimed at the release of a core reset
        kind = register_kind_t'(round % KIND_COUNT);
        for (int offset = -1; offset <= 1; offset++)
          core_reset_aimed(kind, write[0], offset, offset == 0 || kind == KIND_STATUS, $sformatf("round %0d", round));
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

    // A result held over a core reset
    core_reset_result_held();
  endtask

  // EVENTS against a held sink, a clear and both resets
  longint unsigned clear_edge_one = 0;

  task automatic read_events(input logic [31:0] expected, input string label, output logic [31:0] value);
    bit done;
    port_take();
    port_access(1'b0, ADDR_EVENTS, '0, value, done);
    port_give();
    $display("[%0d] EVENTS 0x%08h, %s", cycle, value, label);
    if (!done)
      report_error($sformatf("%s: read of EVENTS abandoned", label));
    else
      check_read(label, ADDR_EVENTS, 32'hFFFF_FFFF, expected, value);
  endtask

  task automatic write_events(input logic [31:0] data, input string label);
    logic [31:0] value;
    bit done;
    port_take();
    port_access(1'b1, ADDR_EVENTS, data, value, done);
    port_give();
    $display("[%0d] EVENTS written 0x%08h, %s", cycle, data, label);
    if (!done)
      report_error($sformatf("%s: write of EVENTS abandoned", label));
  endtask

  task automatic wait_offer(input int index);
    while (offer_cycle.size() <= index)
      @(negedge core_clk);
  endtask

  task automatic wait_transfer(input int index);
    while (transfer_cycle.size() <= index)
      @(negedge core_clk);
  endtask

  // Stream the case's tiles in turn, back to back
  task automatic events_source();
    int tile;
    for (int block_tile = 0; block_tile < EVENTS_TILES; block_tile++) begin
      tile = block_tile % tile_count;
      read_header(tile);
      prepare_tile(tile);
      for (int beat = 0; beat < header_beats; beat++)
        send_beat(beat);
      $display("[%0d] tile %0d sent (case tile %0d)", cycle, block_tile, tile);
    end
    w_pix_valid <= 1'b0;
  endtask

  // Start the edge sets again from the first once the case's sets are sent
  task automatic events_edges();
    while (edge_index < set_start[tile_count])
      @(negedge core_clk);
    edge_total = set_start[EVENTS_TILES - tile_count];
    edge_jump_index = set_start[0];
    edge_jump = 1'b1;
  endtask

  // Keep a result waiting until the next one has surely finished
  task automatic hold_for_backlog(input int held);
    longint unsigned start;
    logic [31:0] value;
    bit done;
    wait_offer(held);
    $display("[%0d] result %0d offered and held", cycle, held);
    read_events(EVENT_SINK_WAIT, $sformatf("result %0d held alone: SINK_WAIT set, BACKLOG clear", held), value);

    // Wait out the bound from the next tile's last beat and edge set
    while (tile_end_cycle.size() <= held + 1 || edge_set_cycle.size() <= held + 1)
      @(negedge core_clk);
    start = offer_cycle[held];
    if (tile_end_cycle[held + 1] > start)
      start = tile_end_cycle[held + 1];
    if (edge_set_cycle[held + 1] > start)
      start = edge_set_cycle[held + 1];
    $display("[%0d] tile %0d ended in cycle %0d, its edge set in cycle %0d: result %0d is finished by cycle %0d",
             cycle, held + 1, tile_end_cycle[held + 1], edge_set_cycle[held + 1], held + 1, start + RESULT_BOUND);
    while (cycle < start + RESULT_BOUND)
      @(negedge core_clk);
    read_events(EVENT_SINK_WAIT | EVENT_BACKLOG,
                $sformatf("result %0d held past the bound of result %0d: BACKLOG set", held, held + 1), value);

    // Read on until BACKLOG sets, to go on with the test and to show how late it is
    while (value[1] !== 1'b1) begin
      if (cycle > start + BACKLOG_LIMIT)
        abort_run($sformatf("BACKLOG still clear %0d cycles after tile %0d ended", cycle - start, held + 1));
      port_take();
      port_access(1'b0, ADDR_EVENTS, '0, value, done);
      port_give();
    end
    $display("[%0d] BACKLOG set, read %0d cycles after tile %0d ended with its edge set", cycle, cycle - start, held + 1);
  endtask

  // Clear SINK_WAIT with a one-cycle event placed at offset from the access
  // cycle. The held result is taken in cycle T, the finished one is offered
  // from T+2, and ready is low in T+2 alone.
  task automatic clear_trial(input int held, input int offset);
    longint unsigned edge_one_cycle;
    real ack_time;
    longint unsigned access_cycle;
    longint unsigned event_cycle;
    longint unsigned take_cycle;
    logic [31:0] value;
    logic [31:0] expected;
    bit done;
    string label;
    label = offset < 0 ? "one cycle before" : offset == 0 ? "in" : "one cycle after";
    label = {"event ", label, " the access cycle of a clear"};

    // Plan the access from the edges seen: edge 0 is the next cfg_clk rising
    // edge and edge 1 the one after, and the access cycle ends at the fourth
    // core_clk rising edge after edge 1
    port_take();
    plan_edge_one(2, -1, edge_one_cycle, ack_time);
    access_cycle = edge_one_cycle + 4;
    event_cycle = access_cycle + longint'(offset);
    take_cycle = event_cycle - 2;
    trace_count = 0;
    trace_from = take_cycle;
    sink_low_cycle = event_cycle;
    sink_ready_from = take_cycle;
    $display("[%0d] %s: access cycle %0d, result %0d taken in cycle %0d, event in cycle %0d",
             cycle, label, access_cycle, held, take_cycle, event_cycle);

    // Raise the request at the falling edge of cfg_clk. Driven at a rising
    // edge, it can be taken at that same edge in one of the simulators, which
    // moves the access cycle a whole cfg_clk period earlier.
    @(negedge cfg_clk);
    s_cfg_write <= 1'b1;
    s_cfg_addr <= ADDR_EVENTS;
    s_cfg_wdata <= EVENT_SINK_WAIT;
    s_cfg_req <= 1'b1;
    @(posedge cfg_clk);
    fork
      begin
        @(posedge cfg_clk);
        clear_edge_one = cycle;
      end
    join_none
    port_access(1'b1, ADDR_EVENTS, EVENT_SINK_WAIT, value, done);
    port_give();
    if (!done)
      report_error($sformatf("%s: write of EVENTS abandoned", label));
    wait_transfer(held + 1);
    sink_ready_from = '1;
    sink_low_cycle = 0;

    // Check that the access and the event fell where planned
    if (clear_edge_one + 4 != access_cycle)
      report_error($sformatf("%s: cfg_clk edge 1 in cycle %0d gives access cycle %0d, planned %0d",
                             label, clear_edge_one, clear_edge_one + 4, access_cycle));
    if (transfer_cycle[held] != take_cycle || offer_cycle[held + 1] != event_cycle
        || transfer_cycle[held + 1] != event_cycle + 1 || trace_count != 1 || trace_first != event_cycle)
      report_error($sformatf("%s: result %0d taken in %0d, result %0d offered in %0d and taken in %0d, %0d event cycles from %0d; planned %0d, %0d, %0d and one event in %0d",
                             label, held, transfer_cycle[held], held + 1, offer_cycle[held + 1],
                             transfer_cycle[held + 1], trace_count, trace_first,
                             take_cycle, event_cycle, event_cycle + 1, event_cycle));
    else
      $display("[%0d] %s: result %0d offered in cycle %0d, one event, as planned", cycle, label,
               held + 1, event_cycle);

    // Expect the set to win in the access cycle and BACKLOG to stay
    expected = EVENT_BACKLOG | (offset >= 0 ? EVENT_SINK_WAIT : 32'h0);
    read_events(expected, label, value);
  endtask

  // Access one register at a start after a cfg reset. A read must return
  // `expected`, and so must a read that follows a write.
  task automatic cfg_reset_check(input int start, input bit write, input logic [7:0] address, input logic [31:0] data,
                                 input logic [31:0] expected, input string name);
    logic [31:0] value;
    bit done;
    string label;
    label = write ? $sformatf("write of 0x%0h to %s %s", data, name, cfg_start_name(start))
                  : $sformatf("read of %s %s", name, cfg_start_name(start));
    port_take();
    cfg_reset_then_access(start, write, address, data, value, done);
    if (done && write) begin
      @(posedge cfg_clk);
      port_access(1'b0, address, '0, value, done);
    end
    port_give();
    $display("[%0d] %s: 0x%08h", cycle, label, value);
    if (!done)
      report_error({label, ": access abandoned"});
    else
      check_read(label, address, 32'hFFFF_FFFF, expected, value);
  endtask

  // Read and write every kind of register at each start after a cfg reset,
  // with both EVENTS bits set, a tile in flight and no result offered, then
  // clear SINK_WAIT alone in the first cycle out of one
  task automatic cfg_reset_registers();
    logic [31:0] value;
    logic [31:0] saved;
    logic [31:0] current;
    logic [31:0] pattern;
    logic [31:0] tiles;
    bit done;
    int ended;
    int start;
    tiles = 32'(results_received);
    ended = tile_end_cycle.size();
    port_take();
    port_access(1'b0, ADDR_MAG_THRESHOLD, '0, saved, done);
    port_give();
    current = saved;
    for (int index = 0; index < 3; index++) begin
      start = index == 0 ? 0 : index + 1;
      pattern = 32'h0A5A ^ 32'(index);
      cfg_reset_check(start, 1'b0, ADDR_EVENTS, '0, EVENT_SINK_WAIT | EVENT_BACKLOG, "EVENTS");
      cfg_reset_check(start, 1'b0, ADDR_CTRL, '0, 32'h1, "CTRL");
      cfg_reset_check(start, 1'b0, ADDR_TILES, '0, tiles, "TILES");
      cfg_reset_check(start, 1'b0, ADDR_STATUS, '0, 32'h2, "STATUS");
      cfg_reset_check(start, 1'b0, ADDR_MAG_THRESHOLD, '0, current, "MAG_THRESHOLD");
      cfg_reset_check(start, 1'b1, ADDR_MAG_THRESHOLD, pattern, pattern, "MAG_THRESHOLD");
      current = pattern;
      cfg_reset_check(start, 1'b1, ADDR_CTRL, 32'h1, 32'h1, "CTRL");
      cfg_reset_check(start, 1'b1, ADDR_TILES, 32'hFFFF_FFFF, tiles, "TILES");
      cfg_reset_check(start, 1'b1, ADDR_STATUS, 32'hFFFF_FFFF, 32'h2, "STATUS");
    end

    // Put the threshold back before the next tile copies it
    port_take();
    port_access(1'b1, ADDR_MAG_THRESHOLD, saved, value, done);
    port_give();
    if (tile_end_cycle.size() != ended)
      report_error("a tile ended while MAG_THRESHOLD held a trial value");
    cfg_reset_check(2, 1'b1, ADDR_EVENTS, EVENT_SINK_WAIT, EVENT_BACKLOG, "EVENTS");
  endtask

  // Keep both bits over a cfg reset, with an access in the first cycle after it
  task automatic cfg_reset_events();
    logic [31:0] value;
    bit done;
    string access;
    for (int round = 0; round < 2; round++) begin
      if (round == 1)
        cfg_reset_registers();
      access = round == 0 ? "read" : "clear";
      port_take();
      $display("[%0d] cfg reset with both EVENTS bits set, then a %s", cycle, access);
      cfg_rst_n <= 1'b0;
      repeat (4) @(posedge cfg_clk);
      cfg_rst_n <= 1'b1;
      if (round == 0) begin
        port_access(1'b0, ADDR_EVENTS, '0, value, done);
        port_give();
        $display("[%0d] EVENTS 0x%08h in the first access after the cfg reset", cycle, value);
        if (!done)
          report_error("read of EVENTS in the first cycle after a cfg reset abandoned");
        else
          check_read("EVENTS after a cfg reset", ADDR_EVENTS, 32'hFFFF_FFFF, EVENT_SINK_WAIT | EVENT_BACKLOG, value);
      end else begin
        port_access(1'b1, ADDR_EVENTS, EVENT_SINK_WAIT | EVENT_BACKLOG, value, done);
        port_give();
        if (!done)
          report_error("write of EVENTS in the first cycle after a cfg reset abandoned");
        read_events(32'h0, "cleared by a write in the first cycle after a cfg reset", value);
      end
    end
  endtask

  task automatic events_test();
    logic [63:0] original [$];
    logic [31:0] value;
    bit done;
    $display("[%0d] EVENTS test", cycle);
    load_case("workload");

    // Expect the case's results again under the tile numbers of the block
    for (int index = 0; index < 2 * tile_count; index++)
      original.push_back(expect_words[index]);
    for (int tile = 0; tile < EVENTS_TILES; tile++) begin
      expect_words[2 * tile] = {7'(tile), original[2 * (tile % tile_count)][56:0]};
      expect_words[2 * tile + 1] = original[2 * (tile % tile_count) + 1];
    end
    expect_count = EVENTS_TILES;
    results_received = 0;
    cycle_limit = cycle + 64'd400000;
    idle_allowance = 0;
    stall_window = -1;

    // Start with the sink holding and both sources running
    sink_ready_from = '1;
    sink_low_cycle = 0;
    sink_planned = 1'b1;
    reset_both();
    write_initial_configuration();
    start_epoch();
    edge_total = set_start[tile_count];
    enable_and_start(0);
    fork
      events_source();
      events_edges();
    join_none

    // Hold result 0 for a few cycles
    trace_count = 0;
    trace_from = 0;
    wait_offer(0);
    sink_ready_from = offer_cycle[0] + SHORT_HOLD;
    wait_transfer(0);
    sink_ready_from = '1;
    $display("[%0d] result 0 offered in cycle %0d and taken in cycle %0d", cycle, offer_cycle[0], transfer_cycle[0]);
    if (transfer_cycle[0] != offer_cycle[0] + SHORT_HOLD || trace_count != SHORT_HOLD)
      report_error($sformatf("result 0 taken %0d cycles after its offer with %0d event cycles, planned %0d",
                             transfer_cycle[0] - offer_cycle[0], trace_count, SHORT_HOLD));
    read_events(EVENT_SINK_WAIT, "result 0 held for a few cycles: SINK_WAIT set, BACKLOG clear", value);
    write_events(EVENT_BACKLOG, "clear BACKLOG alone");
    read_events(EVENT_SINK_WAIT, "SINK_WAIT left set", value);
    write_events(EVENT_SINK_WAIT, "clear SINK_WAIT");
    read_events(32'h0, "both clear", value);

    // Hold result 1 behind result 2, then clear just after an event
    hold_for_backlog(1);
    clear_trial(1, -1);
    cfg_reset_check(3, 1'b1, ADDR_EVENTS, EVENT_SINK_WAIT, EVENT_BACKLOG, "EVENTS");
    write_events(EVENT_SINK_WAIT | EVENT_BACKLOG, "clear both");
    read_events(32'h0, "both clear", value);

    // Hold result 3 behind result 4, clear in the cycle of an event, reset cfg
    hold_for_backlog(3);
    clear_trial(3, 0);
    cfg_reset_events();

    // Hold result 5 behind result 6, clear just before an event, reset the core
    hold_for_backlog(5);
    clear_trial(5, 1);
    if (results_received != EVENTS_TILES)
      report_error($sformatf("%0d results received in the EVENTS test, %0d expected", results_received, EVENTS_TILES));
    report_latency();

    // Reset the core with both bits set and read them in the first cycle after
    port_take();
    $display("[%0d] core reset with both EVENTS bits set", cycle);
    @(posedge core_clk);
    core_rst_n <= 1'b0;
    repeat (8) @(posedge core_clk);
    core_rst_n <= 1'b1;
    @(posedge cfg_clk);
    port_access(1'b0, ADDR_EVENTS, '0, value, done);
    port_give();
    $display("[%0d] EVENTS 0x%08h in the first access after the core reset", cycle, value);
    if (!done)
      report_error("read of EVENTS in the first cycle after a core reset abandoned");
    else
      check_read("EVENTS after a core reset", ADDR_EVENTS, 32'hFFFF_FFFF, 32'h0, value);
    sink_planned = 1'b0;
    ready_pct = 100;
    $display("[%0d] EVENTS test done", cycle);
  endtask

  // Main sequence
  initial begin
    logic [31:0] seed_word;
    void'($value$plusargs("case=%s", case_name));
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("valid_pct=%d", valid_pct));
    void'($value$plusargs("ready_pct=%d", ready_pct));
    void'($value$plusargs("seed=%d", seed));
    events_run = $test$plusargs("events");
    void'($value$plusargs("cfg_ppm=%d", cfg_ppm));
    if (valid_pct < 1 || valid_pct > 100 || ready_pct < 1 || ready_pct > 100)
      abort_run("valid_pct and ready_pct must lie in 1 to 100");
    seed_word = 32'(seed);
    for (int stream = 0; stream < 3; stream++)
      random_state[stream] = (seed_word * 32'h9E3779B1) ^ (32'h1234_5678 + 32'(stream) * 32'h6A09E667) | 32'h1;
    $display("aln_tb: case '%s' test '%s' valid %0d%% ready %0d%% seed %0d core_clk %0.3f ns cfg_clk %0.6f ns (%0d ppm)",
             case_name, test_name, valid_pct, ready_pct, seed, period_ns, 4.0 / (1.0 + real'(cfg_ppm) * 1.0e-6), cfg_ppm);

    if (case_name != "")
      run_cases();
    else if (test_name == "cfg_reset" || test_name == "core_reset_port" || test_name == "port_reset") begin
      cycle_limit = 64'd2000000;
      reset_both();
      register_map_test();
      if (test_name != "core_reset_port")
        cfg_reset_test();
      if (test_name != "cfg_reset")
        core_reset_port_test();
      if (events_run)
        events_test();
      repeat (200) @(posedge core_clk);
      $display("[%0d] %0d register accesses completed", cycle, accesses_done);
      $display("FIGURE cycles %0d", cycle);
    end else
      abort_run("give +case=NAME or +test=cfg_reset|core_reset_port|port_reset");
    finish_run();
  end

endmodule
