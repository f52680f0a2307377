// Extractor lane

module aln_lane (
  input  logic              clk,

  // Line-buffer slice and pixel of the arriving group
  input  logic [47:0]       lb_rdata,
  input  logic [9:0]        pixel,
  input  logic              hold_load,
  output logic [47:0]       read_word,
  output logic [9:0]        read_pixel,

  // Slot flags of the held column
  input  logic              zero_gradient,
  input  logic              point_allowed,

  // Column neighbours
  output logic [11:0]       column_sum,
  output logic signed [10:0] column_diff,
  output logic [12:0]       middle_mag,
  input  logic [11:0]       left_sum,
  input  logic signed [10:0] left_diff,
  input  logic [12:0]       left_mag,
  input  logic [11:0]       right_sum,
  input  logic signed [10:0] right_diff,
  input  logic [12:0]       right_mag,

  // Tile settings, aligned to their stages
  input  logic [12:0]       mag_threshold,
  input  logic [7:0]        weight_scale,

  output logic [47:0]       lb_wdata,
  output logic              point,
  output logic              axis,
  output logic signed [4:0] offset,
  output logic [7:0]        weight
);

  // Register the macro output and the beat pixel
  logic [47:0] lb_rdata_q;
  logic [9:0]  pixel_q;

  always_ff @(posedge clk) begin
    lb_rdata_q <= lb_rdata;
    pixel_q <= pixel;
  end

  assign read_word = lb_rdata_q;
  assign read_pixel = pixel_q;

  // Hold the group until its right neighbour arrives
  logic [47:0] hold_word_q;
  logic [9:0]  hold_pixel_q;

  always_ff @(posedge clk) begin
    if (hold_load) begin
      hold_word_q <= lb_rdata_q;
      hold_pixel_q <= pixel_q;
    end
  end

  // Split the held word into rows
  logic [9:0]  pixel_above;
  logic [9:0]  pixel_middle;
  logic [13:0] mag_middle;
  logic [12:0] mag_above;
  logic        unused_above_axis;

  assign pixel_middle = hold_word_q[9:0];
  assign pixel_above = hold_word_q[19:10];
  assign mag_middle = hold_word_q[33:20];
  assign mag_above = hold_word_q[46:34];
  assign unused_above_axis = hold_word_q[47];

  // Stage 1: column sum and difference
  logic [11:0]        column_sum_q;
  logic signed [10:0] column_diff_q;
  logic [13:0]        middle1_q;
  logic [12:0]        above1_q;
  logic [9:0]         pixel_new1_q;
  logic [9:0]         pixel_old1_q;
  logic               zero1_q;
  logic               allowed1_q;

  always_ff @(posedge clk) begin
    column_sum_q <= 12'(pixel_above) + {1'b0, pixel_middle, 1'b0} + 12'(hold_pixel_q);
    column_diff_q <= signed'({1'b0, hold_pixel_q}) - signed'({1'b0, pixel_above});
    middle1_q <= mag_middle;
    above1_q <= mag_above;
    pixel_new1_q <= hold_pixel_q;
    pixel_old1_q <= pixel_middle;
    zero1_q <= zero_gradient;
    allowed1_q <= point_allowed;
  end

  assign column_sum = column_sum_q;
  assign column_diff = column_diff_q;
  assign middle_mag = middle1_q[12:0];

  // Stage 2: gradients and suppression neighbours
  logic signed [12:0] gradient_x_q;
  logic signed [12:0] gradient_y_q;
  logic [13:0]        middle2_q;
  logic [12:0]        before2_q;
  logic [12:0]        after2_q;
  logic [9:0]         pixel_new2_q;
  logic [9:0]         pixel_old2_q;
  logic               zero2_q;
  logic               allowed2_q;

  always_ff @(posedge clk) begin
    gradient_x_q <= signed'({1'b0, right_sum}) - signed'({1'b0, left_sum});
    gradient_y_q <= {{2{left_diff[10]}}, left_diff} + {column_diff_q[10], column_diff_q, 1'b0} + {{2{right_diff[10]}}, right_diff};
    middle2_q <= middle1_q;
    before2_q <= middle1_q[13] ? above1_q : left_mag;
    after2_q <= right_mag;
    pixel_new2_q <= pixel_new1_q;
    pixel_old2_q <= pixel_old1_q;
    zero2_q <= zero1_q;
    allowed2_q <= allowed1_q;
  end

  // Stage 3: absolute values
  logic [11:0] abs_x_q;
  logic [11:0] abs_y_q;
  logic [13:0] middle3_q;
  logic [12:0] before3_q;
  logic [12:0] after3_q;
  logic [9:0]  pixel_new3_q;
  logic [9:0]  pixel_old3_q;
  logic        zero3_q;
  logic        allowed3_q;

  always_ff @(posedge clk) begin
    abs_x_q <= gradient_x_q[12] ? 12'(-gradient_x_q) : 12'(gradient_x_q);
    abs_y_q <= gradient_y_q[12] ? 12'(-gradient_y_q) : 12'(gradient_y_q);
    middle3_q <= middle2_q;
    before3_q <= before2_q;
    after3_q <= after2_q;
    pixel_new3_q <= pixel_new2_q;
    pixel_old3_q <= pixel_old2_q;
    zero3_q <= zero2_q;
    allowed3_q <= allowed2_q;
  end

  // Stage 4: magnitude and axis, the word written back
  logic [47:0] lb_wdata_q;
  logic [12:0] before4_q;
  logic [12:0] after4_q;
  logic        allowed4_q;
  logic [12:0] magnitude;
  logic        axis_y;

  assign magnitude = zero3_q ? 13'd0 : 13'(abs_x_q) + 13'(abs_y_q);
  assign axis_y = !zero3_q && (abs_y_q > abs_x_q);

  always_ff @(posedge clk) begin
    lb_wdata_q <= {middle3_q, axis_y, magnitude, pixel_old3_q, pixel_new3_q};
    before4_q <= before3_q;
    after4_q <= after3_q;
    allowed4_q <= allowed3_q;
  end

  assign lb_wdata = lb_wdata_q;

  // Stage 5: non-maximum suppression
  logic        axis4;
  logic [12:0] peak4;
  logic [12:0] after4;
  logic        point5_q;
  logic        axis5_q;
  logic [12:0] before5_q;
  logic [12:0] peak5_q;
  logic [12:0] after5_q;

  assign axis4 = lb_wdata_q[47];
  assign peak4 = lb_wdata_q[46:34];
  assign after4 = axis4 ? lb_wdata_q[32:20] : after4_q;

  always_ff @(posedge clk) begin
    point5_q <= allowed4_q && (peak4 > mag_threshold) && (peak4 > before4_q) && (peak4 >= after4);
    axis5_q <= axis4;
    before5_q <= before4_q;
    peak5_q <= peak4;
    after5_q <= after4;
  end

  // Stages 6 to 11: subpixel offset
  aln_subpixel u_subpixel (
    .clk        (clk),
    .before_mag (before5_q),
    .peak_mag   (peak5_q),
    .after_mag  (after5_q),
    .offset     (offset)
  );

  // Stages 6 and 7: weight
  logic [12:0] weight_product_q;
  logic [7:0]  weight7_q;

  always_ff @(posedge clk) begin
    weight_product_q <= 13'((21'(peak5_q) * 21'(weight_scale)) >> 8);
    weight7_q <= (weight_product_q[12:8] != 5'd0) ? 8'd255 : weight_product_q[7:0];
  end

  // Carry flags and weight to stage 11
  logic [5:0] point_delay_q;
  logic [5:0] axis_delay_q;
  logic [7:0] weight_delay_q [4];

  always_ff @(posedge clk) begin
    point_delay_q <= {point_delay_q[4:0], point5_q};
    axis_delay_q <= {axis_delay_q[4:0], axis5_q};
    weight_delay_q[0] <= weight7_q;
    for (int i = 1; i < 4; i++) begin
      weight_delay_q[i] <= weight_delay_q[i - 1];
    end
  end

  assign point = point_delay_q[5];
  assign axis = axis_delay_q[5];
  assign weight = weight_delay_q[3];

endmodule
