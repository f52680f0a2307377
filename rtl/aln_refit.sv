// Refit engine

module aln_refit (
  input  logic               clk,
  input  logic               rst,

  input  logic               tile_start,
  input  logic               pass_start,
  input  logic               first_pass,
  input  logic         [4:0] k,

  // Pair from the pairing unit, cycle 6
  input  logic               pair_valid,
  input  logic        [34:0] pair_point,
  input  logic               paired,
  input  logic         [1:0] slot,
  input  logic signed [13:0] residual,
  input  logic signed [11:0] normal_x,
  input  logic signed [11:0] normal_y,

  // Pair record for the write-back, cycle 8
  output logic               record_valid,
  output logic        [51:0] record,

  output logic               accumulate,
  output logic               changed,
  output logic         [8:0] inlier_count,

  input  logic               solve_start,
  output logic               solve_done,
  output logic               singular,
  output logic        [23:0] offset,
  output logic         [7:0] rms
);

  // Offset of the loop, {y, x}
  logic [23:0] offset_q;
  logic [12:0] residual_limit_q;
  logic  [7:0] rms_q;

  // Cycle 7: inlier test and products of the pair
  logic        [12:0] point_x;
  logic        [12:0] point_y;
  logic         [7:0] point_weight;
  logic               previous_inlier;
  logic signed [14:0] limit;
  logic               in_limit;
  logic               inlier;

  assign point_x = pair_point[12:0];
  assign point_y = pair_point[25:13];
  assign point_weight = pair_point[33:26];
  assign previous_inlier = pair_point[34];

  assign limit = $signed({2'b00, residual_limit_q});
  assign in_limit = (15'(residual) <= limit) && (15'(residual) >= -limit);
  assign inlier = paired && (first_pass || in_limit);

  logic               valid7_q;
  logic               inlier7_q;
  logic               previous7_q;
  logic         [7:0] weight7_q;
  logic        [51:0] record7_q;
  logic signed [23:0] xx7_q;
  logic signed [23:0] xy7_q;
  logic signed [23:0] yy7_q;
  logic signed [25:0] xr7_q;
  logic signed [25:0] yr7_q;
  logic signed [27:0] rr7_q;

  always_ff @(posedge clk) begin
    if (rst) begin
      valid7_q <= 1'b0;
    end else begin
      valid7_q <= pair_valid;
    end
  end

  always_ff @(posedge clk) begin
    inlier7_q <= inlier;
    previous7_q <= previous_inlier;
    weight7_q <= inlier ? point_weight : 8'd0;
    record7_q <= {residual, inlier, paired, slot, point_weight, point_y, point_x};
    xx7_q <= 24'(normal_x * normal_x);
    xy7_q <= 24'(normal_x * normal_y);
    yy7_q <= 24'(normal_y * normal_y);
    xr7_q <= 26'(normal_x * residual);
    yr7_q <= 26'(normal_y * residual);
    rr7_q <= 28'(residual * residual);
  end

  assign record_valid = valid7_q;
  assign record = record7_q;

  // Cycle 8: weighted products
  logic               valid8_q;
  logic               inlier8_q;
  logic         [7:0] weight8_q;
  logic signed [32:0] wxx8_q;
  logic signed [32:0] wxy8_q;
  logic signed [32:0] wyy8_q;
  logic signed [34:0] wxr8_q;
  logic signed [34:0] wyr8_q;
  logic signed [36:0] wrr8_q;
  logic signed  [8:0] weight_signed;

  assign weight_signed = $signed({1'b0, weight7_q});

  always_ff @(posedge clk) begin
    if (rst) begin
      valid8_q <= 1'b0;
    end else begin
      valid8_q <= valid7_q;
    end
  end

  always_ff @(posedge clk) begin
    inlier8_q <= inlier7_q;
    weight8_q <= weight7_q;
    wxx8_q <= 33'(weight_signed * xx7_q);
    wxy8_q <= 33'(weight_signed * xy7_q);
    wyy8_q <= 33'(weight_signed * yy7_q);
    wxr8_q <= 35'(weight_signed * xr7_q);
    wyr8_q <= 35'(weight_signed * yr7_q);
    wrr8_q <= 37'(weight_signed * rr7_q);
  end

  // Inlier set change against the previous pass
  logic changed_q;

  always_ff @(posedge clk) begin
    if (pass_start) begin
      changed_q <= 1'b0;
    end else if (valid7_q && (inlier7_q != previous7_q)) begin
      changed_q <= 1'b1;
    end
  end

  // Cycle 9: accumulate, modulo 2^40
  logic [39:0] sum_xx_q;
  logic [39:0] sum_xy_q;
  logic [39:0] sum_yy_q;
  logic [39:0] sum_bx_q;
  logic [39:0] sum_by_q;
  logic [39:0] sum_rr_q;
  logic [15:0] sum_w_q;
  logic  [8:0] count_q;

  always_ff @(posedge clk) begin
    if (pass_start) begin
      sum_xx_q <= 40'd0;
      sum_xy_q <= 40'd0;
      sum_yy_q <= 40'd0;
      sum_bx_q <= 40'd0;
      sum_by_q <= 40'd0;
      sum_rr_q <= 40'd0;
      sum_w_q <= 16'd0;
      count_q <= 9'd0;
    end else if (valid8_q) begin
      sum_xx_q <= sum_xx_q + 40'(wxx8_q);
      sum_xy_q <= sum_xy_q + 40'(wxy8_q);
      sum_yy_q <= sum_yy_q + 40'(wyy8_q);
      sum_bx_q <= sum_bx_q + 40'(wxr8_q);
      sum_by_q <= sum_by_q + 40'(wyr8_q);
      sum_rr_q <= sum_rr_q + 40'(wrr8_q);
      sum_w_q <= sum_w_q + 16'(weight8_q);
      count_q <= count_q + 9'(inlier8_q);
    end
  end

  assign accumulate = valid8_q;
  assign changed = changed_q;
  assign inlier_count = count_q;

  // Solve
  logic        solver_singular;
  logic [23:0] solver_offset;
  logic [12:0] solver_limit;
  logic  [7:0] solver_rms;

  aln_solver u_solver (
    .clk            (clk),
    .rst            (rst),
    .start          (solve_start),
    .sum_xx         (sum_xx_q),
    .sum_yy         (sum_yy_q),
    .sum_xy         (sum_xy_q),
    .sum_bx         (sum_bx_q),
    .sum_by         (sum_by_q),
    .sum_rr         (sum_rr_q),
    .sum_w          (sum_w_q),
    .offset         (offset_q),
    .k              (k),
    .done           (solve_done),
    .singular       (solver_singular),
    .offset_new     (solver_offset),
    .residual_limit (solver_limit),
    .rms            (solver_rms)
  );

  // Keep the offset, limit and RMS of the last solve that was not singular
  always_ff @(posedge clk) begin
    if (tile_start) begin
      offset_q <= 24'd0;
      rms_q <= 8'd0;
    end else if (solve_done && !solver_singular) begin
      offset_q <= solver_offset;
      residual_limit_q <= solver_limit;
      rms_q <= solver_rms;
    end
  end

  assign singular = solver_singular;
  assign offset = offset_q;
  assign rms = rms_q;

endmodule
