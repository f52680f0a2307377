// Franeker-ALN top

module aln #(
  parameter int LANES = 8
) (
  input  logic        core_clk,
  input  logic        cfg_clk,
  input  logic        core_rst_n,
  input  logic        cfg_rst_n,

  input  logic        w_pix_valid,
  output logic        w_pix_ready,
  input  logic [79:0] w_pix_data,
  input  logic        w_pix_last,

  input  logic        n_edge_valid,
  output logic        n_edge_ready,
  input  logic [71:0] n_edge_data,
  input  logic        n_edge_last,

  output logic        e_res_valid,
  input  logic        e_res_ready,
  output logic [63:0] e_res_data,

  input  logic        s_cfg_req,
  input  logic        s_cfg_write,
  input  logic [7:0]  s_cfg_addr,
  input  logic [31:0] s_cfg_wdata,
  output logic        s_cfg_ack,
  output logic [31:0] s_cfg_rdata,

  input  logic        scan_en,
  input  logic [15:0] scan_in,
  output logic [15:0] scan_out
);

  // Resets
  logic core_rst_n_sync;
  logic cfg_rst_n_sync;
  logic port_rst_n_sync;
  logic core_rst;
  logic cfg_rst;
  logic port_rst;

  // Register port
  logic        port_request;
  logic        port_write;
  logic [7:0]  port_addr;
  logic [12:0] port_wdata;
  logic        port_ack;
  logic [31:0] port_rdata;
  logic        enable;
  logic        enable_rise;
  logic [12:0] mag_threshold;
  logic [7:0]  weight_scale;
  logic [8:0]  capture;
  logic [4:0]  k;
  logic        framing_error;
  logic        busy;

  // Beats to the extractor
  logic        beat_valid;
  logic        beat_ready;
  logic [79:0] beat_data;
  logic [8:0]  beat_row;
  logic [5:0]  beat_group;
  logic        tile_start;
  logic        tile_end;
  logic        tile_parity;
  logic [12:0] tile_mag_threshold;
  logic [7:0]  tile_weight_scale;

  // Line buffer
  logic         lb_ren;
  logic [6:0]   lb_raddr;
  logic [383:0] lb_rdata;
  logic         lb_wen;
  logic [6:0]   lb_waddr;
  logic [383:0] lb_wdata;

  // Groups to the compactor
  logic          grp_valid;
  logic          grp_parity;
  logic [7:0]    grp_point;
  logic [7:0]    grp_axis;
  logic [8*13-1:0] grp_x;
  logic [8*13-1:0] grp_y;
  logic [8*8-1:0]  grp_w;
  logic          grp_tile_end;

  // Compactor
  logic        compact_stall;
  logic        compact_we;
  logic [7:0]  compact_addr;
  logic [63:0] compact_wdata;
  logic        compact_parity;
  logic        compact_done;
  logic        done_parity;
  logic [8:0]  done_p;
  logic [8:0]  done_s;
  logic        done_dropped;
  logic [3:0]  drop_count;

  // Edge loader
  logic [1:0]   tile_owned;
  logic         next_parity;
  logic [1:0]   edge_complete;
  logic [1:0]   edge_bank_dropped;
  logic         edge_dropped;
  logic         loader_ce;
  logic         loader_we;
  logic         loader_parity;
  logic [7:0]   loader_addr;
  logic [255:0] loader_wdata;
  logic [2:0]   count_value;

  // Pairing
  logic        pair_start;
  logic        pair_parity;
  logic        pair_owns;
  logic [8:0]  pair_point_p;
  logic [8:0]  pair_point_s;
  logic [8:0]  pair_capture;
  logic [4:0]  pair_k;
  logic [7:0]  pair_status;
  logic [6:0]  pair_tile_number;
  logic        pair_release;
  logic        pair_busy;
  logic        loop_cand_ce;
  logic        loop_cand_we;
  logic [7:0]  loop_cand_addr;
  logic [63:0] loop_cand_wdata;
  logic [63:0] loop_cand_rdata;
  logic        loop_bin_ce;
  logic [7:0]  loop_bin_addr;
  logic [255:0] loop_bin_rdata;
  logic [7:0]  count_bin;
  logic        loop_res_valid;
  logic        loop_res_ready;
  logic [63:0] loop_res_data;
  logic        result_handoff;
  logic        result_taken;
  logic        result_sink_wait;
  logic        result_backlog;

  // Macro pins
  logic [63:0]  cand_rdata [2];
  logic [255:0] bin_rdata [2];

  // Synchronise the resets
  aln_sync u_core_reset_sync (
    .clk (core_clk),
    .d   (core_rst_n),
    .q   (core_rst_n_sync)
  );

  aln_sync u_cfg_reset_sync (
    .clk (cfg_clk),
    .d   (cfg_rst_n),
    .q   (cfg_rst_n_sync)
  );

  aln_sync u_port_reset_sync (
    .clk (core_clk),
    .d   (cfg_rst_n),
    .q   (port_rst_n_sync)
  );

  assign core_rst = !core_rst_n_sync;
  assign cfg_rst  = !cfg_rst_n_sync;
  assign port_rst = !port_rst_n_sync;

  // Register port
  aln_cfg_port u_cfg_port (
    .clk           (cfg_clk),
    .rst           (cfg_rst),
    .s_cfg_req     (s_cfg_req),
    .s_cfg_write   (s_cfg_write),
    .s_cfg_addr    (s_cfg_addr),
    .s_cfg_wdata   (s_cfg_wdata),
    .s_cfg_ack     (s_cfg_ack),
    .s_cfg_rdata   (s_cfg_rdata),
    .request       (port_request),
    .command_write (port_write),
    .command_addr  (port_addr),
    .command_wdata (port_wdata),
    .core_ack      (port_ack),
    .core_rdata    (port_rdata)
  );

  aln_regs u_regs (
    .clk            (core_clk),
    .rst            (core_rst),
    .port_rst       (port_rst),
    .scan_en        (scan_en),
    .request        (port_request),
    .command_write  (port_write),
    .command_addr   (port_addr),
    .command_wdata  (port_wdata),
    .ack            (port_ack),
    .rdata          (port_rdata),
    .enable         (enable),
    .enable_rise    (enable_rise),
    .mag_threshold  (mag_threshold),
    .weight_scale   (weight_scale),
    .capture        (capture),
    .k              (k),
    .framing_error  (framing_error),
    .result_taken   (result_taken),
    .points_dropped (drop_count),
    .edge_dropped   (edge_dropped),
    .busy           (busy),
    .sink_wait      (result_sink_wait),
    .backlog        (result_backlog)
  );

  // Tile control
  aln_tile_control #(
    .LANES (LANES)
  ) u_tile_control (
    .clk                (core_clk),
    .rst                (core_rst),
    .scan_en            (scan_en),
    .w_pix_valid        (w_pix_valid),
    .w_pix_ready        (w_pix_ready),
    .w_pix_data         (w_pix_data),
    .w_pix_last         (w_pix_last),
    .enable             (enable),
    .mag_threshold      (mag_threshold),
    .weight_scale       (weight_scale),
    .capture            (capture),
    .k                  (k),
    .framing_error      (framing_error),
    .beat_ready         (beat_ready),
    .stall              (compact_stall),
    .beat_valid         (beat_valid),
    .beat_data          (beat_data),
    .beat_row           (beat_row),
    .beat_group         (beat_group),
    .tile_start         (tile_start),
    .tile_end           (tile_end),
    .tile_parity        (tile_parity),
    .tile_mag_threshold (tile_mag_threshold),
    .tile_weight_scale  (tile_weight_scale),
    .compact_done       (compact_done),
    .done_parity        (done_parity),
    .done_p             (done_p),
    .done_s             (done_s),
    .done_dropped       (done_dropped),
    .edge_complete      (edge_complete),
    .edge_dropped       (edge_bank_dropped),
    .tile_owned         (tile_owned),
    .next_parity        (next_parity),
    .pair_start         (pair_start),
    .pair_parity        (pair_parity),
    .pair_owns          (pair_owns),
    .pair_point_p       (pair_point_p),
    .pair_point_s       (pair_point_s),
    .pair_capture       (pair_capture),
    .pair_k             (pair_k),
    .pair_status        (pair_status),
    .pair_tile_number   (pair_tile_number),
    .pair_release       (pair_release),
    .result_handoff     (result_handoff),
    .result_taken       (result_taken),
    .busy               (busy)
  );

  // Extractor
  aln_extractor #(
    .LANES (LANES)
  ) u_extractor (
    .clk           (core_clk),
    .rst           (core_rst),
    .scan_en       (scan_en),
    .beat_valid    (beat_valid),
    .beat_ready    (beat_ready),
    .beat_data     (beat_data),
    .beat_row      (beat_row),
    .beat_group    (beat_group),
    .tile_start    (tile_start),
    .tile_end      (tile_end),
    .tile_parity   (tile_parity),
    .mag_threshold (tile_mag_threshold),
    .weight_scale  (tile_weight_scale),
    .stall         (compact_stall),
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

  // Line buffer
  logic [5:0]  lb_macro_ren;
  logic [5:0]  lb_macro_wen;
  logic [63:0] lb_macro_wdata [6];
  logic [63:0] lb_macro_rdata [6];

  if (LANES == 8) begin : g_lb_whole
    logic unused_lb_address;
    assign unused_lb_address = lb_raddr[6] ^ lb_waddr[6];

    for (genvar i = 0; i < 6; i++) begin : g_macro
      assign lb_macro_ren[i]       = lb_ren;
      assign lb_macro_wen[i]       = lb_wen;
      assign lb_macro_wdata[i]     = lb_wdata[64*i +: 64];
      assign lb_rdata[64*i +: 64]  = lb_macro_rdata[i];
    end
  end else begin : g_lb_split
    // Hold words 0 to 63 in macros 0 to 2 and words 64 to 127 in macros 3 to 5
    logic         read_upper_q;
    logic [191:0] unused_lb_wdata;
    assign unused_lb_wdata = lb_wdata[383:192];

    always_ff @(posedge core_clk) begin
      if (lb_ren) begin
        read_upper_q <= lb_raddr[6];
      end
    end

    for (genvar i = 0; i < 6; i++) begin : g_macro
      assign lb_macro_ren[i]   = lb_ren && (lb_raddr[6] == (i >= 3));
      assign lb_macro_wen[i]   = lb_wen && (lb_waddr[6] == (i >= 3));
      assign lb_macro_wdata[i] = lb_wdata[64*(i%3) +: 64];
    end

    for (genvar i = 0; i < 3; i++) begin : g_read
      assign lb_rdata[64*i +: 64] = read_upper_q ? lb_macro_rdata[i+3] : lb_macro_rdata[i];
    end
    assign lb_rdata[383:192] = '0;
  end

  aln_lb_ram u_lb_ram0 (
    .clk     (core_clk),
    .scan_en (scan_en),
    .ren     (lb_macro_ren[0]),
    .raddr   (lb_raddr[5:0]),
    .rdata   (lb_macro_rdata[0]),
    .wen     (lb_macro_wen[0]),
    .waddr   (lb_waddr[5:0]),
    .wdata   (lb_macro_wdata[0])
  );

  aln_lb_ram u_lb_ram1 (
    .clk     (core_clk),
    .scan_en (scan_en),
    .ren     (lb_macro_ren[1]),
    .raddr   (lb_raddr[5:0]),
    .rdata   (lb_macro_rdata[1]),
    .wen     (lb_macro_wen[1]),
    .waddr   (lb_waddr[5:0]),
    .wdata   (lb_macro_wdata[1])
  );

  aln_lb_ram u_lb_ram2 (
    .clk     (core_clk),
    .scan_en (scan_en),
    .ren     (lb_macro_ren[2]),
    .raddr   (lb_raddr[5:0]),
    .rdata   (lb_macro_rdata[2]),
    .wen     (lb_macro_wen[2]),
    .waddr   (lb_waddr[5:0]),
    .wdata   (lb_macro_wdata[2])
  );

  aln_lb_ram u_lb_ram3 (
    .clk     (core_clk),
    .scan_en (scan_en),
    .ren     (lb_macro_ren[3]),
    .raddr   (lb_raddr[5:0]),
    .rdata   (lb_macro_rdata[3]),
    .wen     (lb_macro_wen[3]),
    .waddr   (lb_waddr[5:0]),
    .wdata   (lb_macro_wdata[3])
  );

  aln_lb_ram u_lb_ram4 (
    .clk     (core_clk),
    .scan_en (scan_en),
    .ren     (lb_macro_ren[4]),
    .raddr   (lb_raddr[5:0]),
    .rdata   (lb_macro_rdata[4]),
    .wen     (lb_macro_wen[4]),
    .waddr   (lb_waddr[5:0]),
    .wdata   (lb_macro_wdata[4])
  );

  aln_lb_ram u_lb_ram5 (
    .clk     (core_clk),
    .scan_en (scan_en),
    .ren     (lb_macro_ren[5]),
    .raddr   (lb_raddr[5:0]),
    .rdata   (lb_macro_rdata[5]),
    .wen     (lb_macro_wen[5]),
    .waddr   (lb_waddr[5:0]),
    .wdata   (lb_macro_wdata[5])
  );

  // Compactor
  aln_compactor u_compactor (
    .clk          (core_clk),
    .rst          (core_rst),
    .scan_en      (scan_en),
    .grp_valid    (grp_valid),
    .grp_parity   (grp_parity),
    .grp_point    (grp_point),
    .grp_axis     (grp_axis),
    .grp_x        (grp_x),
    .grp_y        (grp_y),
    .grp_w        (grp_w),
    .grp_tile_end (grp_tile_end),
    .stall        (compact_stall),
    .cand_we      (compact_we),
    .cand_addr    (compact_addr),
    .cand_wdata   (compact_wdata),
    .cand_parity  (compact_parity),
    .compact_done (compact_done),
    .done_parity  (done_parity),
    .done_p       (done_p),
    .done_s       (done_s),
    .done_dropped (done_dropped),
    .drop_count   (drop_count)
  );

  // Edge-bin loader
  aln_edge_loader u_edge_loader (
    .clk            (core_clk),
    .rst            (core_rst),
    .scan_en        (scan_en),
    .edge_valid     (n_edge_valid),
    .edge_ready     (n_edge_ready),
    .edge_data      (n_edge_data),
    .edge_last      (n_edge_last),
    .enable         (enable),
    .enable_rise    (enable_rise),
    .tile_owned     (tile_owned),
    .next_parity    (next_parity),
    .release_bank   (pair_release),
    .release_parity (pair_parity),
    .bank_complete  (edge_complete),
    .bank_dropped   (edge_bank_dropped),
    .edge_dropped   (edge_dropped),
    .ram_ce         (loader_ce),
    .ram_we         (loader_we),
    .ram_parity     (loader_parity),
    .ram_addr       (loader_addr),
    .ram_wdata      (loader_wdata),
    .bank0_rdata    (bin_rdata[0]),
    .bank1_rdata    (bin_rdata[1]),
    .count_parity   (pair_parity),
    .count_bin      (count_bin),
    .count_value    (count_value)
  );

  // Match-refit loop
  aln_match_refit u_match_refit (
    .clk          (core_clk),
    .rst          (core_rst),
    .scan_en      (scan_en),
    .start        (pair_start),
    .start_parity (pair_parity),
    .point_p      (pair_point_p),
    .point_s      (pair_point_s),
    .capture      (pair_capture),
    .k            (pair_k),
    .status_in    (pair_status),
    .tile_number  (pair_tile_number),
    .cand_ce      (loop_cand_ce),
    .cand_we      (loop_cand_we),
    .cand_addr    (loop_cand_addr),
    .cand_wdata   (loop_cand_wdata),
    .cand_rdata   (loop_cand_rdata),
    .bin_ce       (loop_bin_ce),
    .bin_addr     (loop_bin_addr),
    .bin_rdata    (loop_bin_rdata),
    .count_bin    (count_bin),
    .count_value  (count_value),
    .busy         (pair_busy),
    .bank_release (pair_release),
    .res_valid    (loop_res_valid),
    .res_data     (loop_res_data),
    .res_ready    (loop_res_ready)
  );

  logic unused_pair_busy;
  assign unused_pair_busy = pair_busy;

  // Route each bank to the compactor or loader, or to the loop while it pairs that bank
  logic [1:0] loop_owns;
  assign loop_owns[0] = pair_owns && !pair_parity;
  assign loop_owns[1] = pair_owns && pair_parity;

  aln_cand_ram u_cand_ram0 (
    .clk     (core_clk),
    .scan_en (scan_en),
    .ce      (loop_owns[0] ? loop_cand_ce : compact_we && !compact_parity),
    .we      (loop_owns[0] ? loop_cand_we : compact_we && !compact_parity),
    .addr    (loop_owns[0] ? loop_cand_addr : compact_addr),
    .wdata   (loop_owns[0] ? loop_cand_wdata : compact_wdata),
    .rdata   (cand_rdata[0])
  );

  aln_cand_ram u_cand_ram1 (
    .clk     (core_clk),
    .scan_en (scan_en),
    .ce      (loop_owns[1] ? loop_cand_ce : compact_we && compact_parity),
    .we      (loop_owns[1] ? loop_cand_we : compact_we && compact_parity),
    .addr    (loop_owns[1] ? loop_cand_addr : compact_addr),
    .wdata   (loop_owns[1] ? loop_cand_wdata : compact_wdata),
    .rdata   (cand_rdata[1])
  );

  aln_bin_ram u_bin_ram0 (
    .clk     (core_clk),
    .scan_en (scan_en),
    .ce      (loop_owns[0] ? loop_bin_ce : loader_ce && !loader_parity),
    .we      (!loop_owns[0] && loader_we && !loader_parity),
    .addr    (loop_owns[0] ? loop_bin_addr : loader_addr),
    .wdata   (loader_wdata),
    .rdata   (bin_rdata[0])
  );

  aln_bin_ram u_bin_ram1 (
    .clk     (core_clk),
    .scan_en (scan_en),
    .ce      (loop_owns[1] ? loop_bin_ce : loader_ce && loader_parity),
    .we      (!loop_owns[1] && loader_we && loader_parity),
    .addr    (loop_owns[1] ? loop_bin_addr : loader_addr),
    .wdata   (loader_wdata),
    .rdata   (bin_rdata[1])
  );

  assign loop_cand_rdata = pair_parity ? cand_rdata[1] : cand_rdata[0];
  assign loop_bin_rdata  = pair_parity ? bin_rdata[1] : bin_rdata[0];

  // Result output
  aln_result_out u_result_out (
    .clk         (core_clk),
    .rst         (core_rst),
    .scan_en     (scan_en),
    .res_valid   (loop_res_valid),
    .res_ready   (loop_res_ready),
    .res_data    (loop_res_data),
    .e_res_valid (e_res_valid),
    .e_res_ready (e_res_ready),
    .e_res_data  (e_res_data),
    .handoff     (result_handoff),
    .taken       (result_taken),
    .sink_wait   (result_sink_wait),
    .backlog     (result_backlog)
  );

  // Tie the scan outputs until the chains are stitched after synthesis
  logic unused_scan_in;
  assign unused_scan_in = ^scan_in;
  assign scan_out       = '0;

endmodule
