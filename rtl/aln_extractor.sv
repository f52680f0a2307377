// Edge extractor

module aln_extractor #(
  parameter int LANES = 8
) (
  input  logic                 clk,
  input  logic                 rst,
  input  logic                 scan_en,

  // Accepted pixel beats
  input  logic                 beat_valid,
  output logic                 beat_ready,
  input  logic [79:0]          beat_data,
  input  logic [8:0]           beat_row,
  input  logic [5:0]           beat_group,
  input  logic                 tile_start,
  input  logic                 tile_end,
  input  logic                 tile_parity,
  input  logic [12:0]          mag_threshold,
  input  logic [7:0]           weight_scale,
  input  logic                 stall,

  // Line buffer
  output logic                 lb_ren,
  output logic [6:0]           lb_raddr,
  input  logic [383:0]         lb_rdata,
  output logic                 lb_wen,
  output logic [6:0]           lb_waddr,
  output logic [383:0]         lb_wdata,

  // Groups to the compactor
  output logic                 grp_valid,
  output logic                 grp_parity,
  output logic [7:0]           grp_point,
  output logic [7:0]           grp_axis,
  output logic [8*13-1:0]      grp_x,
  output logic [8*13-1:0]      grp_y,
  output logic [8*8-1:0]       grp_w,
  output logic                 grp_tile_end
);

  localparam int SPLIT = 8 / LANES;
  localparam int GROUP_BITS = (LANES == 8) ? 6 : 7;
  localparam int LAST_GROUP = 512 / LANES - 1;
  localparam int WORD_BITS = 48 * LANES;
  localparam int STAGES = 11;

  // Gate the clock while no group is in flight, and freeze the whole
  // pipeline while the compactor stalls
  logic gated_clk;
  logic active;

  aln_clock_gate u_clock_gate (
    .clk         (clk),
    .enable      ((active && !stall) || rst),
    .test_enable (scan_en),
    .gated_clk   (gated_clk)
  );

  // Split beats into lane groups
  logic                    in_valid;
  logic [GROUP_BITS-1:0]   in_group;
  logic [LANES*10-1:0]     in_pixels;
  logic                    in_start;
  logic                    in_end;
  logic [8:0]              in_row;
  logic                    in_parity;
  logic                    second_q;

  if (LANES == 8) begin : g_whole
    assign in_valid = beat_valid;
    assign in_group = beat_group;
    assign in_pixels = beat_data;
    assign in_start = tile_start;
    assign in_end = tile_end;
    assign in_row = beat_row;
    assign in_parity = tile_parity;
    assign second_q = 1'b0;
  end else begin : g_split
    logic [39:0] upper_q;
    logic [5:0]  upper_group_q;
    logic [8:0]  upper_row_q;
    logic        upper_parity_q;
    logic        upper_end_q;
    logic        pending_q;

    always_ff @(posedge gated_clk) begin
      if (rst) begin
        pending_q <= 1'b0;
      end else begin
        pending_q <= beat_valid && !pending_q;
      end
    end

    always_ff @(posedge gated_clk) begin
      if (beat_valid && !pending_q) begin
        upper_q <= beat_data[79:40];
        upper_group_q <= beat_group;
        upper_row_q <= beat_row;
        upper_parity_q <= tile_parity;
        upper_end_q <= tile_end;
      end
    end

    assign second_q = pending_q;
    assign in_valid = beat_valid || pending_q;
    assign in_group = pending_q ? {upper_group_q, 1'b1} : {beat_group, 1'b0};
    assign in_pixels = pending_q ? upper_q : beat_data[39:0];
    assign in_start = !pending_q && tile_start;
    assign in_end = pending_q && upper_end_q;
    assign in_row = pending_q ? upper_row_q : beat_row;
    assign in_parity = pending_q ? upper_parity_q : tile_parity;
  end

  assign beat_ready = !second_q;

  // Take the tile's settings at its first beat
  logic [12:0] threshold_q;
  logic [7:0]  scale_q;
  logic [12:0] in_threshold;
  logic [7:0]  in_scale;

  assign in_threshold = in_start ? mag_threshold : threshold_q;
  assign in_scale = in_start ? weight_scale : scale_q;

  always_ff @(posedge gated_clk) begin
    if (in_valid && in_start) begin
      threshold_q <= mag_threshold;
      scale_q <= weight_scale;
    end
  end

  // Read the group's word; row 0 of a tile reads nothing, so a tile that
  // follows a short one never reads a word that the short one still writes.
  // No access during a stall, so the read word waits at the macro outputs.
  assign lb_ren = in_valid && (in_row != 9'd0) && !stall;
  assign lb_raddr = 7'(in_group);

  // Register the beat while the word is read
  logic                  read_valid_q;
  logic [GROUP_BITS-1:0] read_group_q;
  logic [8:0]            read_row_q;
  logic                  read_parity_q;
  logic                  read_end_q;
  logic [12:0]           read_threshold_q;
  logic [7:0]            read_scale_q;
  logic [LANES*10-1:0]   read_pixels_q;

  always_ff @(posedge gated_clk) begin
    if (rst) begin
      read_valid_q <= 1'b0;
    end else begin
      read_valid_q <= in_valid;
    end
  end

  always_ff @(posedge gated_clk) begin
    read_group_q <= in_group;
    read_row_q <= in_row;
    read_parity_q <= in_parity;
    read_end_q <= in_end;
    read_threshold_q <= in_threshold;
    read_scale_q <= in_scale;
    read_pixels_q <= in_pixels;
  end

  // Register the arrival beside the lanes' read data
  logic                  arrive_valid_q;
  logic [GROUP_BITS-1:0] arrive_group_q;
  logic [8:0]            arrive_row_q;
  logic                  arrive_parity_q;
  logic                  arrive_end_q;
  logic [12:0]           arrive_threshold_q;
  logic [7:0]            arrive_scale_q;

  always_ff @(posedge gated_clk) begin
    if (rst) begin
      arrive_valid_q <= 1'b0;
    end else begin
      arrive_valid_q <= read_valid_q;
    end
  end

  always_ff @(posedge gated_clk) begin
    arrive_group_q <= read_group_q;
    arrive_row_q <= read_row_q;
    arrive_parity_q <= read_parity_q;
    arrive_end_q <= read_end_q;
    arrive_threshold_q <= read_threshold_q;
    arrive_scale_q <= read_scale_q;
  end

  // Hold the previous group as the slot centre
  logic [GROUP_BITS-1:0] hold_group_q;
  logic [8:0]            hold_row_q;
  logic                  hold_parity_q;
  logic                  hold_end_q;
  logic [12:0]           hold_threshold_q;
  logic [7:0]            hold_scale_q;

  always_ff @(posedge gated_clk) begin
    if (arrive_valid_q) begin
      hold_group_q <= arrive_group_q;
      hold_row_q <= arrive_row_q;
      hold_parity_q <= arrive_parity_q;
      hold_end_q <= arrive_end_q;
      hold_threshold_q <= arrive_threshold_q;
      hold_scale_q <= arrive_scale_q;
    end
  end

  // Finish the last group of a row, or of a short tile, one cycle later
  // without waiting for another beat
  logic extra_q;

  always_ff @(posedge gated_clk) begin
    if (rst) begin
      extra_q <= 1'b0;
    end else begin
      extra_q <= arrive_valid_q && (arrive_group_q == GROUP_BITS'(LAST_GROUP) || arrive_end_q);
    end
  end

  // Start a slot for the held group
  logic slot_valid;
  logic slot_end;

  assign slot_valid = extra_q || (arrive_valid_q && arrive_group_q != '0);
  assign slot_end = extra_q && hold_end_q;

  // Flag border columns and rows
  logic [LANES-1:0] zero_gradient;
  logic [LANES-1:0] point_allowed;
  logic             row_gradient_zero;
  logic             row_point_allowed;

  assign row_gradient_zero = hold_row_q <= 9'd1;
  assign row_point_allowed = hold_row_q >= 9'd4;

  for (genvar j = 0; j < LANES; j++) begin : g_flags
    logic [8:0] column;

    assign column = 9'(hold_group_q * LANES + j);
    assign zero_gradient[j] = row_gradient_zero || column == 9'd0 || column == 9'd511;
    assign point_allowed[j] = row_point_allowed && column >= 9'd2 && column <= 9'd509;
  end

  // Control pipeline beside the lanes
  logic                  stage_valid_q     [1:STAGES];
  logic                  stage_end_q       [1:STAGES];
  logic [GROUP_BITS-1:0] stage_group_q     [1:STAGES];
  logic [8:0]            stage_row_q       [1:STAGES];
  logic                  stage_parity_q    [1:STAGES];
  logic [12:0]           stage_threshold_q [1:4];
  logic [7:0]            stage_scale_q     [1:5];

  always_ff @(posedge gated_clk) begin
    if (rst) begin
      for (int k = 1; k <= STAGES; k++) begin
        stage_valid_q[k] <= 1'b0;
        stage_end_q[k] <= 1'b0;
      end
    end else begin
      stage_valid_q[1] <= slot_valid;
      stage_end_q[1] <= slot_end;
      for (int k = 2; k <= STAGES; k++) begin
        stage_valid_q[k] <= stage_valid_q[k - 1];
        stage_end_q[k] <= stage_end_q[k - 1];
      end
    end
  end

  always_ff @(posedge gated_clk) begin
    stage_group_q[1] <= hold_group_q;
    stage_row_q[1] <= hold_row_q;
    stage_parity_q[1] <= hold_parity_q;
    stage_threshold_q[1] <= hold_threshold_q;
    stage_scale_q[1] <= hold_scale_q;
    for (int k = 2; k <= STAGES; k++) begin
      stage_group_q[k] <= stage_group_q[k - 1];
      stage_row_q[k] <= stage_row_q[k - 1];
      stage_parity_q[k] <= stage_parity_q[k - 1];
    end
    for (int k = 2; k <= 4; k++) begin
      stage_threshold_q[k] <= stage_threshold_q[k - 1];
    end
    for (int k = 2; k <= 5; k++) begin
      stage_scale_q[k] <= stage_scale_q[k - 1];
    end
  end

  // Right neighbour column from the arriving group
  logic [47:0]        read_word  [LANES];
  logic [9:0]         read_pixel [LANES];
  logic [11:0]        right_sum_q;
  logic signed [10:0] right_diff_q;
  logic [12:0]        right_mag_q;

  always_ff @(posedge gated_clk) begin
    right_sum_q <= 12'(read_word[0][19:10]) + {1'b0, read_word[0][9:0], 1'b0} + 12'(read_pixel[0]);
    right_diff_q <= signed'({1'b0, read_pixel[0]}) - signed'({1'b0, read_word[0][19:10]});
    right_mag_q <= read_word[0][32:20];
  end

  // Left neighbour column from the previous slot
  logic [11:0]        column_sum  [LANES];
  logic signed [10:0] column_diff [LANES];
  logic [12:0]        middle_mag  [LANES];
  logic [11:0]        left_sum_q;
  logic signed [10:0] left_diff_q;
  logic [12:0]        left_mag_q;

  always_ff @(posedge gated_clk) begin
    if (stage_valid_q[1]) begin
      left_sum_q <= column_sum[LANES-1];
      left_diff_q <= column_diff[LANES-1];
      left_mag_q <= middle_mag[LANES-1];
    end
  end

  // Lanes
  logic [LANES-1:0]   lane_point;
  logic [LANES-1:0]   lane_axis;
  logic signed [4:0]  lane_offset [LANES];
  logic [7:0]         lane_weight [LANES];
  logic [WORD_BITS-1:0] word_out;

  for (genvar j = 0; j < LANES; j++) begin : g_lane
    logic [11:0]        neighbour_left_sum;
    logic signed [10:0] neighbour_left_diff;
    logic [12:0]        neighbour_left_mag;
    logic [11:0]        neighbour_right_sum;
    logic signed [10:0] neighbour_right_diff;
    logic [12:0]        neighbour_right_mag;

    if (j == 0) begin : g_first
      assign neighbour_left_sum = left_sum_q;
      assign neighbour_left_diff = left_diff_q;
      assign neighbour_left_mag = left_mag_q;
    end else begin : g_inner_left
      assign neighbour_left_sum = column_sum[j-1];
      assign neighbour_left_diff = column_diff[j-1];
      assign neighbour_left_mag = middle_mag[j-1];
    end

    if (j == LANES - 1) begin : g_last
      assign neighbour_right_sum = right_sum_q;
      assign neighbour_right_diff = right_diff_q;
      assign neighbour_right_mag = right_mag_q;
    end else begin : g_inner_right
      assign neighbour_right_sum = column_sum[j+1];
      assign neighbour_right_diff = column_diff[j+1];
      assign neighbour_right_mag = middle_mag[j+1];
    end

    aln_lane u_lane (
      .clk           (gated_clk),
      .lb_rdata      (lb_rdata[48*j +: 48]),
      .pixel         (read_pixels_q[10*j +: 10]),
      .hold_load     (arrive_valid_q),
      .read_word     (read_word[j]),
      .read_pixel    (read_pixel[j]),
      .zero_gradient (zero_gradient[j]),
      .point_allowed (point_allowed[j]),
      .column_sum    (column_sum[j]),
      .column_diff   (column_diff[j]),
      .middle_mag    (middle_mag[j]),
      .left_sum      (neighbour_left_sum),
      .left_diff     (neighbour_left_diff),
      .left_mag      (neighbour_left_mag),
      .right_sum     (neighbour_right_sum),
      .right_diff    (neighbour_right_diff),
      .right_mag     (neighbour_right_mag),
      .mag_threshold (stage_threshold_q[4]),
      .weight_scale  (stage_scale_q[5]),
      .lb_wdata      (word_out[48*j +: 48]),
      .point         (lane_point[j]),
      .axis          (lane_axis[j]),
      .offset        (lane_offset[j]),
      .weight        (lane_weight[j])
    );
  end

  // Write the word back with the new rows
  logic                  lb_wen_q;
  logic [GROUP_BITS-1:0] lb_waddr_q;

  always_ff @(posedge gated_clk) begin
    if (rst) begin
      lb_wen_q <= 1'b0;
    end else begin
      lb_wen_q <= stage_valid_q[3];
    end
  end

  always_ff @(posedge gated_clk) begin
    lb_waddr_q <= stage_group_q[3];
  end

  assign lb_wen = lb_wen_q && !stall;
  assign lb_waddr = 7'(lb_waddr_q);
  assign lb_wdata = 384'(word_out);

  // Only the low words of the bus carry lanes when LANES is 4
  logic unused_read_upper;

  if (LANES == 8) begin : g_full_bus
    assign unused_read_upper = 1'b0;
  end else begin : g_half_bus
    assign unused_read_upper = ^lb_rdata[383:WORD_BITS];
  end

  // Form positions and register the group
  logic [8:0]  out_row;
  logic        out_last_part;
  logic [2:0]  out_part;

  assign out_row = stage_row_q[STAGES] - 9'd2;
  assign out_part = 3'((int'(stage_group_q[STAGES]) % SPLIT) * LANES);
  assign out_last_part = (int'(stage_group_q[STAGES]) % SPLIT) == SPLIT - 1;

  logic        grp_valid_q;
  logic        grp_tile_end_q;
  logic        grp_parity_q;
  logic [7:0]  grp_point_q;
  logic [7:0]  grp_axis_q;
  logic [12:0] grp_x_q [8];
  logic [12:0] grp_y_q [8];
  logic [7:0]  grp_w_q [8];

  always_ff @(posedge gated_clk) begin
    if (rst) begin
      grp_valid_q <= 1'b0;
      grp_tile_end_q <= 1'b0;
    end else begin
      grp_valid_q <= stage_valid_q[STAGES] && out_last_part && stage_row_q[STAGES] >= 9'd4;
      grp_tile_end_q <= stage_valid_q[STAGES] && stage_end_q[STAGES];
    end
  end

  always_ff @(posedge gated_clk) begin
    if (stage_valid_q[STAGES]) begin
      grp_parity_q <= stage_parity_q[STAGES];
    end
  end

  logic [12:0] lane_x [LANES];
  logic [12:0] lane_y [LANES];

  for (genvar j = 0; j < LANES; j++) begin : g_position
    logic [8:0]  column;
    logic [12:0] base_x;
    logic [12:0] base_y;
    logic [12:0] shift;

    assign column = 9'(stage_group_q[STAGES] * LANES + j);
    assign base_x = {column, 4'd0};
    assign base_y = {out_row, 4'd0};
    assign shift = {{8{lane_offset[j][4]}}, lane_offset[j]};
    assign lane_x[j] = lane_axis[j] ? base_x : base_x + shift;
    assign lane_y[j] = lane_axis[j] ? base_y + shift : base_y;
  end

  always_ff @(posedge gated_clk) begin
    if (stage_valid_q[STAGES]) begin
      for (int j = 0; j < LANES; j++) begin
        grp_point_q[out_part + 3'(j)] <= lane_point[j];
        grp_axis_q[out_part + 3'(j)] <= lane_axis[j];
        grp_x_q[out_part + 3'(j)] <= lane_x[j];
        grp_y_q[out_part + 3'(j)] <= lane_y[j];
        grp_w_q[out_part + 3'(j)] <= lane_weight[j];
      end
    end
  end

  assign grp_valid = grp_valid_q;
  assign grp_tile_end = grp_tile_end_q;
  assign grp_parity = grp_parity_q;
  assign grp_point = grp_point_q;
  assign grp_axis = grp_axis_q;

  for (genvar j = 0; j < 8; j++) begin : g_pack
    assign grp_x[13*j +: 13] = grp_x_q[j];
    assign grp_y[13*j +: 13] = grp_y_q[j];
    assign grp_w[8*j +: 8] = grp_w_q[j];
  end

  // Keep the clock while anything is in flight
  logic stages_busy;

  always_comb begin
    stages_busy = 1'b0;
    for (int k = 1; k <= STAGES; k++) begin
      stages_busy = stages_busy | stage_valid_q[k];
    end
  end

  assign active = beat_valid || second_q || read_valid_q || arrive_valid_q || extra_q
               || stages_busy || lb_wen_q || grp_valid_q || grp_tile_end_q;

endmodule
