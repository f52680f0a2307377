// Edge comparator

module aln_edge_compare (
  input  logic               clk,

  input  logic               offset_load,
  input  logic        [23:0] offset,
  input  logic        [18:0] capture_limit,

  input  logic        [12:0] point_x,
  input  logic        [12:0] point_y,

  input  logic               edge_valid,
  input  logic        [62:0] edge_record,

  output logic               match,
  output logic        [18:0] distance,
  output logic signed [19:0] signed_distance,
  output logic signed [11:0] normal_x,
  output logic signed [11:0] normal_y
);

  // Own offset copy, {y, x}
  logic [23:0] offset_q;

  always_ff @(posedge clk) begin
    if (offset_load) begin
      offset_q <= offset;
    end
  end

  // Cycle 1: shifted point q = p + o
  logic signed [14:0] shifted_x_q;
  logic signed [14:0] shifted_y_q;

  always_ff @(posedge clk) begin
    shifted_x_q <= $signed({2'b00, point_x}) + 15'($signed(offset_q[11:0]));
    shifted_y_q <= $signed({2'b00, point_y}) + 15'($signed(offset_q[23:12]));
  end

  // Cycle 2: wait for the bin word
  logic signed [14:0] held_x_q;
  logic signed [14:0] held_y_q;

  always_ff @(posedge clk) begin
    held_x_q <= shifted_x_q;
    held_y_q <= shifted_y_q;
  end

  // Cycle 3: q - s
  // Each multiplier of cycle 4 gets its own copy of both factors, so that
  // no register drives the partial products of two multipliers.
  logic        [12:0] start_x;
  logic        [12:0] start_y;
  logic signed [14:0] delta_x;
  logic signed [14:0] delta_y;
  logic signed [14:0] delta_x_for_nx_q;
  logic signed [14:0] delta_x_for_ny_q;
  logic signed [14:0] delta_y_for_nx_q;
  logic signed [14:0] delta_y_for_ny_q;
  logic signed [11:0] normal_x_for_dx_q;
  logic signed [11:0] normal_x_for_dy_q;
  logic signed [11:0] normal_y_for_dx_q;
  logic signed [11:0] normal_y_for_dy_q;
  logic        [12:0] length3_q;
  logic               valid3_q;

  assign start_x = edge_record[12:0];
  assign start_y = edge_record[25:13];
  assign delta_x = held_x_q - $signed({2'b00, start_x});
  assign delta_y = held_y_q - $signed({2'b00, start_y});

  always_ff @(posedge clk) begin
    delta_x_for_nx_q <= delta_x;
    delta_x_for_ny_q <= delta_x;
    delta_y_for_nx_q <= delta_y;
    delta_y_for_ny_q <= delta_y;
    normal_x_for_dx_q <= $signed(edge_record[37:26]);
    normal_x_for_dy_q <= $signed(edge_record[37:26]);
    normal_y_for_dx_q <= $signed(edge_record[49:38]);
    normal_y_for_dy_q <= $signed(edge_record[49:38]);
    length3_q <= edge_record[62:50];
    valid3_q <= edge_valid;
  end

  // Cycle 4: normal products
  logic signed [26:0] nx_dx_q;
  logic signed [26:0] ny_dy_q;
  logic signed [26:0] ny_dx_q;
  logic signed [26:0] nx_dy_q;
  logic signed [11:0] normal_x4_q;
  logic signed [11:0] normal_y4_q;
  logic        [12:0] length4_q;
  logic               valid4_q;

  always_ff @(posedge clk) begin
    nx_dx_q <= 27'(normal_x_for_dx_q * delta_x_for_nx_q);
    ny_dy_q <= 27'(normal_y_for_dy_q * delta_y_for_ny_q);
    ny_dx_q <= 27'(normal_y_for_dx_q * delta_x_for_ny_q);
    nx_dy_q <= 27'(normal_x_for_dy_q * delta_y_for_nx_q);
    normal_x4_q <= normal_x_for_dx_q;
    normal_y4_q <= normal_y_for_dy_q;
    length4_q <= length3_q;
    valid4_q <= valid3_q;
  end

  // Cycle 5: d and a, segment and capture tests
  /* verilator lint_off UNUSEDSIGNAL */
  // The tests read only sign bits, and a matched d fits in 20 bits
  logic signed [28:0] d_sum;
  logic signed [28:0] d_negated;
  logic signed [28:0] a_sum;
  logic signed [28:0] a_beyond_end;
  logic signed [28:0] d_beyond_high;
  logic signed [28:0] d_beyond_low;
  /* verilator lint_on UNUSEDSIGNAL */
  logic signed [28:0] length_limit;
  logic signed [28:0] capture_bound;

  assign length_limit = $signed({6'd0, length4_q, 10'd0});
  assign capture_bound = $signed({10'd0, capture_limit});

  assign d_sum = 29'(nx_dx_q) + 29'(ny_dy_q);
  assign d_negated = -29'(nx_dx_q) - 29'(ny_dy_q);
  assign a_sum = 29'(nx_dy_q) - 29'(ny_dx_q);

  // Test each bound through the sign of a three-input sum, so no compare follows an add
  assign a_beyond_end = 29'(nx_dy_q) - 29'(ny_dx_q) - length_limit - 29'sd1;
  assign d_beyond_high = 29'(nx_dx_q) + 29'(ny_dy_q) - capture_bound - 29'sd1;
  assign d_beyond_low = -29'(nx_dx_q) - 29'(ny_dy_q) - capture_bound - 29'sd1;

  logic               match_q;
  logic        [18:0] distance_q;
  logic signed [19:0] signed_distance_q;
  logic signed [11:0] normal_x5_q;
  logic signed [11:0] normal_y5_q;

  always_ff @(posedge clk) begin
    match_q <= valid4_q & ~a_sum[28] & a_beyond_end[28] & d_beyond_high[28] & d_beyond_low[28];
    distance_q <= d_sum[28] ? d_negated[18:0] : d_sum[18:0];
    signed_distance_q <= d_sum[19:0];
    normal_x5_q <= normal_x4_q;
    normal_y5_q <= normal_y4_q;
  end

  assign match = match_q;
  assign distance = distance_q;
  assign signed_distance = signed_distance_q;
  assign normal_x = normal_x5_q;
  assign normal_y = normal_y5_q;

endmodule
