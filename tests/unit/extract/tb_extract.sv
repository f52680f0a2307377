// Extractor and compactor unit testbench

module tb_extract;

  parameter int LANES = 8;

  localparam int WORDS = 512 / LANES;

  logic clk = 1'b0;
  logic rst = 1'b1;

  always #1 clk = !clk;

  // Stimulus, one line a beat
  logic [127:0] stimulus [1 << 20];
  int           beats;
  string        stimulus_file;
  string        result_file;
  int           result;

  initial begin
    if (!$value$plusargs("stimulus=%s", stimulus_file)) $fatal(1, "no +stimulus");
    if (!$value$plusargs("result=%s", result_file)) $fatal(1, "no +result");
    if (!$value$plusargs("beats=%d", beats)) $fatal(1, "no +beats");
    $readmemh(stimulus_file, stimulus);
    result = $fopen(result_file, "w");
  end

  // Device under test
  logic         beat_valid;
  logic         beat_ready;
  logic [79:0]  beat_data;
  logic [8:0]   beat_row;
  logic [5:0]   beat_group;
  logic         tile_start;
  logic         tile_end;
  logic         tile_parity;
  logic [12:0]  mag_threshold;
  logic [7:0]   weight_scale;
  logic         lb_ren;
  logic [6:0]   lb_raddr;
  logic [383:0] lb_rdata;
  logic         lb_wen;
  logic [6:0]   lb_waddr;
  logic [383:0] lb_wdata;
  logic         stall;
  logic         grp_valid;
  logic         grp_parity;
  logic [7:0]   grp_point;
  logic [7:0]   grp_axis;
  logic [103:0] grp_x;
  logic [103:0] grp_y;
  logic [63:0]  grp_w;
  logic         grp_tile_end;
  logic         cand_we;
  logic [7:0]   cand_addr;
  logic [63:0]  cand_wdata;
  logic         cand_parity;
  logic         compact_done;
  logic         done_parity;
  logic [8:0]   done_p;
  logic [8:0]   done_s;
  logic         done_dropped;
  logic [3:0]   drop_count;

  aln_extractor #(.LANES(LANES)) u_extractor (
    .clk           (clk),
    .rst           (rst),
    .scan_en       (1'b0),
    .beat_valid    (beat_valid),
    .beat_ready    (beat_ready),
    .beat_data     (beat_data),
    .beat_row      (beat_row),
    .beat_group    (beat_group),
    .tile_start    (tile_start),
    .tile_end      (tile_end),
    .tile_parity   (tile_parity),
    .mag_threshold (mag_threshold),
    .weight_scale  (weight_scale),
    .stall         (stall),
    .lb_ren        (lb_ren),
    .lb_raddr      (lb_raddr),
    .lb_rdata      (lb_rdata),
    .lb_wen        (lb_wen),
    .lb_waddr      (lb_waddr),
    .lb_wdata      (lb_wdata),
    .grp_valid     (grp_valid),
    .grp_parity    (grp_parity),
    .grp_point     (grp_point),
    .grp_axis      (grp_axis),
    .grp_x         (grp_x),
    .grp_y         (grp_y),
    .grp_w         (grp_w),
    .grp_tile_end  (grp_tile_end)
  );

  aln_compactor u_compactor (
    .clk          (clk),
    .rst          (rst),
    .grp_valid    (grp_valid),
    .grp_parity   (grp_parity),
    .grp_point    (grp_point),
    .grp_axis     (grp_axis),
    .grp_x        (grp_x),
    .grp_y        (grp_y),
    .grp_w        (grp_w),
    .grp_tile_end (grp_tile_end),
    .stall        (stall),
    .cand_we      (cand_we),
    .cand_addr    (cand_addr),
    .cand_wdata   (cand_wdata),
    .cand_parity  (cand_parity),
    .compact_done (compact_done),
    .done_parity  (done_parity),
    .done_p       (done_p),
    .done_s       (done_s),
    .done_dropped (done_dropped),
    .drop_count   (drop_count)
  );

  // Line-buffer model; the macro keeps its word through a stall, but any
  // other cycle without a read returns junk to catch a stale read
  logic [383:0] memory [WORDS];

  always_ff @(posedge clk) begin
    if (lb_ren && lb_wen && lb_raddr == lb_waddr) begin
      $fatal(1, "line buffer read and write of word %0d in one cycle", lb_raddr);
    end
    if (lb_ren) begin
      lb_rdata <= memory[lb_raddr];
    end else if (!stall) begin
      lb_rdata <= {384{1'b1}};
    end
    if (lb_wen) begin
      memory[lb_waddr] <= lb_wdata;
    end
  end

  // Drive beats with the gaps of the stimulus
  int index = 0;
  int gap = 0;
  int cycle = 0;
  int idle = 0;
  int drops = 0;
  logic [127:0] line;

  assign line = stimulus[index];

  // Hold the beat source while the compactor stalls, as tile control does
  always_comb begin
    beat_valid = !rst && index < beats && gap == 0 && beat_ready && !stall;
    beat_data = line[79:0];
    beat_row = line[88:80];
    beat_group = line[94:89];
    tile_start = line[95];
    tile_end = line[96];
    tile_parity = line[97];
    mag_threshold = line[110:98];
    weight_scale = line[118:111];
  end

  always_ff @(posedge clk) begin
    cycle <= cycle + 1;
    if (cycle == 4) rst <= 1'b0;
    if (LANES == 8 && !beat_ready) $fatal(1, "beat_ready low with 8 lanes");
    if (!rst && index < beats) begin
      if (gap > 0) begin
        gap <= gap - 1;
      end else if (beat_valid) begin
        index <= index + 1;
        gap <= int'(stimulus[index + 1][123:119]);
        if (index % 32768 == 0) $display("beat %0d at cycle %0d", index, cycle);
      end
    end
    if (index >= beats && !stall) idle <= idle + 1;
    if (idle == 200) begin
      $fwrite(result, "END drops %0d\n", drops);
      $fclose(result);
      $display("done after %0d cycles", cycle);
      $finish;
    end
    drops <= drops + int'(drop_count);
  end

  // Count steps and stall cycles from the tile start
  int step = 0;
  int stall_cycles = 0;
  int tile_drops = 0;
  logic step_taken;
  logic end_taken;

  assign step_taken = grp_valid && !stall;
  assign end_taken = grp_tile_end && !stall;

  always_ff @(posedge clk) begin
    if (!rst) begin
      if (stall) stall_cycles <= stall_cycles + 1;
      if (step_taken) step <= step + 1;
      if (end_taken) begin
        $fwrite(result, "S %0d %0d %0d\n", grp_parity, step + int'(step_taken), stall_cycles);
        step <= 0;
        stall_cycles <= 0;
      end
    end
  end

  // Record steps with points, bank writes and tile ends
  always_ff @(posedge clk) begin
    if (step_taken && grp_point != 8'd0) begin
      $fwrite(result, "G %0d %0d %0d %02x %02x", grp_parity, 2 + step / 64, step % 64, grp_point,
              grp_axis & grp_point);
      for (int j = 0; j < 8; j++) begin
        if (grp_point[j]) $fwrite(result, " %0d:%0d:%0d", grp_x[13*j +: 13], grp_y[13*j +: 13], grp_w[8*j +: 8]);
      end
      $fwrite(result, "\n");
    end
    if (cand_we) $fwrite(result, "W %0d %0d %016x\n", cand_parity, cand_addr, cand_wdata);
    if (compact_done) begin
      $fwrite(result, "D %0d %0d %0d %0d %0d\n", done_parity, done_p, done_s, done_dropped, tile_drops);
      tile_drops <= int'(drop_count);
    end else begin
      tile_drops <= tile_drops + int'(drop_count);
    end
  end

endmodule
