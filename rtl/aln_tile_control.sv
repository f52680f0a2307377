// Tile control

module aln_tile_control #(
  parameter int LANES = 8
) (
  input  logic        clk,
  input  logic        rst,
  input  logic        scan_en,

  // Pixel stream
  input  logic        w_pix_valid,
  output logic        w_pix_ready,
  input  logic [79:0] w_pix_data,
  input  logic        w_pix_last,

  // Configuration
  input  logic        enable,
  input  logic [12:0] mag_threshold,
  input  logic [7:0]  weight_scale,
  input  logic [8:0]  capture,
  input  logic [4:0]  k,
  output logic        framing_error,

  // Beats to the extractor
  input  logic        beat_ready,
  input  logic        stall,
  output logic        beat_valid,
  output logic [79:0] beat_data,
  output logic [8:0]  beat_row,
  output logic [5:0]  beat_group,
  output logic        tile_start,
  output logic        tile_end,
  output logic        tile_parity,
  output logic [12:0] tile_mag_threshold,
  output logic [7:0]  tile_weight_scale,

  // Compactor
  input  logic        compact_done,
  input  logic        done_parity,
  input  logic [8:0]  done_p,
  input  logic [8:0]  done_s,
  input  logic        done_dropped,

  // Edge loader
  input  logic [1:0]  edge_complete,
  input  logic [1:0]  edge_dropped,
  output logic [1:0]  tile_owned,
  output logic        next_parity,

  // Pairing
  output logic        pair_start,
  output logic        pair_parity,
  output logic        pair_owns,
  output logic [8:0]  pair_point_p,
  output logic [8:0]  pair_point_s,
  output logic [8:0]  pair_capture,
  output logic [4:0]  pair_k,
  output logic [7:0]  pair_status,
  output logic [6:0]  pair_tile_number,
  input  logic        pair_release,
  input  logic        result_handoff,
  input  logic        result_taken,
  output logic        busy
);

  // Pixel side
  logic        in_tile_q;
  logic [14:0] beat_q;
  logic        current_parity_q;
  logic        next_parity_q;
  logic        accept;
  logic        start;
  logic        last_beat;
  logic        ends;
  logic        beat_parity;
  logic        extractor_free;

  // Registered beat
  logic        beat_valid_q;
  logic [79:0] beat_data_q;
  logic [8:0]  beat_row_q;
  logic [5:0]  beat_group_q;
  logic        tile_start_q;
  logic        tile_end_q;
  logic        tile_parity_q;

  // Per-bank state
  logic [1:0]  cand_busy_q;
  logic [1:0]  cand_done_q;
  logic [1:0]  framing_q;
  logic [1:0]  points_dropped_q;
  logic [8:0]  point_p_q [2];
  logic [8:0]  point_s_q [2];
  logic [12:0] copy_mag_threshold [2];
  logic [7:0]  copy_weight_scale [2];
  logic [8:0]  copy_capture [2];
  logic [4:0]  copy_k [2];
  logic [8:0]  capture_limited;

  // Pairing
  logic        pair_next_q;
  logic        pair_active_q;
  logic        pairing_q;
  logic        pair_owns_q;
  logic        pair_start_q;
  logic [6:0]  pair_count_q;
  logic [6:0]  pair_tile_q;
  logic [7:0]  pair_status_q;
  logic        pair_ready;
  logic [2:0]  tiles_in_block_q;

  // Accept beats only from registered state; with four lanes the extractor
  // takes a beat in two cycles, and a beat taken now reaches it next cycle
  if (LANES == 8) begin : g_whole
    logic unused_ready;
    assign unused_ready   = beat_ready;
    assign extractor_free = 1'b1;
  end else begin : g_split
    assign extractor_free = !(beat_valid_q && beat_ready);
  end

  assign w_pix_ready = !rst && !stall && extractor_free && (in_tile_q || (enable && !cand_busy_q[next_parity_q]));
  assign accept      = w_pix_valid && w_pix_ready;
  assign start       = accept && !in_tile_q;
  assign last_beat   = &beat_q;
  assign ends        = accept && (w_pix_last || last_beat);
  assign beat_parity = in_tile_q ? current_parity_q : next_parity_q;

  // Flag a tile whose end and last beat differ
  assign framing_error = accept && (w_pix_last ^ last_beat);

  // Count beats and tiles
  always_ff @(posedge clk) begin
    if (rst) begin
      in_tile_q        <= 1'b0;
      beat_q           <= '0;
      current_parity_q <= 1'b0;
      next_parity_q    <= 1'b0;
    end else if (accept) begin
      in_tile_q <= !ends;
      beat_q    <= ends ? 15'd0 : beat_q + 15'd1;
      if (start) begin
        current_parity_q <= next_parity_q;
        next_parity_q    <= !next_parity_q;
      end
    end
  end

  // Register the beat for the extractor
  always_ff @(posedge clk) begin
    if (rst) begin
      beat_valid_q <= 1'b0;
    end else if (!stall) begin
      beat_valid_q <= accept;
    end
  end

  always_ff @(posedge clk) begin
    if (accept) begin
      beat_data_q   <= w_pix_data;
      beat_row_q    <= beat_q[14:6];
      beat_group_q  <= beat_q[5:0];
      tile_start_q  <= start;
      tile_end_q    <= ends;
      tile_parity_q <= beat_parity;
    end
  end

  // Copy the configuration at the first beat
  assign capture_limited = capture > 9'd256 ? 9'd256 : capture;

  // Each bank's copy is clocked only on the core reset, which it takes, and
  // on the first beat of a tile of its parity
  for (genvar bank = 0; bank < 2; bank++) begin : g_copy
    logic        copy_load;
    logic        copy_clk;
    logic [12:0] mag_threshold_q;
    logic [7:0]  weight_scale_q;
    logic [8:0]  capture_q;
    logic [4:0]  k_q;

    assign copy_load = start && next_parity_q == bank[0];

    aln_clock_gate u_clock_gate (
      .clk         (clk),
      .enable      (rst || copy_load),
      .test_enable (scan_en),
      .gated_clk   (copy_clk)
    );

    always_ff @(posedge copy_clk) begin
      if (rst) begin
        mag_threshold_q <= '0;
        weight_scale_q  <= '0;
        capture_q       <= '0;
        k_q             <= '0;
      end else begin
        mag_threshold_q <= mag_threshold;
        weight_scale_q  <= weight_scale;
        capture_q       <= capture_limited;
        k_q             <= k;
      end
    end

    assign copy_mag_threshold[bank] = mag_threshold_q;
    assign copy_weight_scale[bank]  = weight_scale_q;
    assign copy_capture[bank]       = capture_q;
    assign copy_k[bank]             = k_q;
  end

  // Track candidate banks
  always_ff @(posedge clk) begin
    if (rst) begin
      cand_busy_q <= '0;
      cand_done_q <= '0;
      framing_q   <= '0;
    end else begin
      for (int bank = 0; bank < 2; bank++) begin
        if (start && next_parity_q == bank[0]) begin
          cand_busy_q[bank] <= 1'b1;
        end else if (pair_release && pair_active_q == bank[0]) begin
          cand_busy_q[bank] <= 1'b0;
        end
        if (compact_done && done_parity == bank[0]) begin
          cand_done_q[bank] <= 1'b1;
        end else if (pair_ready && pair_next_q == bank[0]) begin
          cand_done_q[bank] <= 1'b0;
        end
        if (ends && beat_parity == bank[0]) begin
          framing_q[bank] <= framing_error;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (compact_done) begin
      point_p_q[done_parity]        <= done_p;
      point_s_q[done_parity]        <= done_s;
      points_dropped_q[done_parity] <= done_dropped;
    end
  end

  // Start pairing in tile order
  assign pair_ready = !pairing_q && cand_done_q[pair_next_q] && edge_complete[pair_next_q];

  always_ff @(posedge clk) begin
    if (rst) begin
      pair_next_q   <= 1'b0;
      pair_active_q <= 1'b0;
      pairing_q     <= 1'b0;
      pair_owns_q   <= 1'b0;
      pair_start_q  <= 1'b0;
      pair_count_q  <= '0;
    end else begin
      pair_start_q <= pair_ready;
      if (pair_ready) begin
        pair_next_q   <= !pair_next_q;
        pair_active_q <= pair_next_q;
        pair_count_q  <= pair_count_q + 7'd1;
      end
      if (pair_ready) begin
        pairing_q <= 1'b1;
      end else if (result_handoff) begin
        pairing_q <= 1'b0;
      end
      if (pair_ready) begin
        pair_owns_q <= 1'b1;
      end else if (pair_release) begin
        pair_owns_q <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (pair_ready) begin
      pair_tile_q   <= pair_count_q;
      pair_status_q <= {5'd0, framing_q[pair_next_q], edge_dropped[pair_next_q], points_dropped_q[pair_next_q]};
    end
  end

  // Count tiles from first beat to result transfer
  always_ff @(posedge clk) begin
    if (rst) begin
      tiles_in_block_q <= '0;
    end else if (start && !result_taken) begin
      tiles_in_block_q <= tiles_in_block_q + 3'd1;
    end else if (result_taken && !start) begin
      tiles_in_block_q <= tiles_in_block_q - 3'd1;
    end
  end

  assign beat_valid         = beat_valid_q;
  assign beat_data          = beat_data_q;
  assign beat_row           = beat_row_q;
  assign beat_group         = beat_group_q;
  assign tile_start         = tile_start_q;
  assign tile_end           = tile_end_q;
  assign tile_parity        = tile_parity_q;
  assign tile_mag_threshold = copy_mag_threshold[tile_parity_q];
  assign tile_weight_scale  = copy_weight_scale[tile_parity_q];

  assign tile_owned         = cand_busy_q;
  assign next_parity        = next_parity_q;

  assign pair_start         = pair_start_q;
  assign pair_parity        = pair_active_q;
  assign pair_owns          = pair_owns_q;
  assign pair_point_p       = point_p_q[pair_active_q];
  assign pair_point_s       = point_s_q[pair_active_q];
  assign pair_capture       = copy_capture[pair_active_q];
  assign pair_k             = copy_k[pair_active_q];
  assign pair_status        = pair_status_q;
  assign pair_tile_number   = pair_tile_q;
  assign busy               = tiles_in_block_q != 3'd0;

endmodule
