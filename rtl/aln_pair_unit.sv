// Pairing unit

module aln_pair_unit (
  input  logic               clk,
  input  logic               rst,

  input  logic               offset_load,
  input  logic        [23:0] offset,
  input  logic        [18:0] capture_limit,

  // Point record from the candidate bank, cycle 1
  input  logic               point_valid,
  /* verilator lint_off UNUSEDSIGNAL */
  // Only position, weight and the previous inlier flag are read back
  input  logic        [63:0] cand_rdata,
  /* verilator lint_on UNUSEDSIGNAL */

  // Edge bank and count lookup
  output logic               bin_ce,
  output logic         [7:0] bin_addr,
  /* verilator lint_off UNUSEDSIGNAL */
  // Slots below the count are valid, so the record valid bits are not read
  input  logic       [255:0] bin_rdata,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic         [7:0] count_bin,
  input  logic         [2:0] count_value,

  // Pair, cycle 6
  output logic               pair_valid,
  output logic        [34:0] pair_point,
  output logic               paired,
  output logic         [1:0] slot,
  output logic signed [13:0] residual,
  output logic signed [11:0] normal_x,
  output logic signed [11:0] normal_y
);

  // Point fields: {previous inlier, W, Y, X}
  logic [34:0] point;

  assign point = {cand_rdata[37], cand_rdata[33:0]};

  // Cycle 1: pairing bin straight to the edge bank
  assign bin_ce = point_valid;
  assign bin_addr = {cand_rdata[25:22], cand_rdata[12:9]};
  assign count_bin = bin_addr;

  logic        valid1_q;
  logic [34:0] cand_rdata_q;
  logic  [2:0] count1_q;

  always_ff @(posedge clk) begin
    if (rst) begin
      valid1_q <= 1'b0;
    end else begin
      valid1_q <= point_valid;
    end
  end

  always_ff @(posedge clk) begin
    cand_rdata_q <= point;
    count1_q <= count_value;
  end

  // Cycle 2: bin word at the macro pins
  logic          valid2_q;
  logic   [34:0] point2_q;
  logic    [2:0] count2_q;
  logic [4*63-1:0] bin_word_q;

  always_ff @(posedge clk) begin
    if (rst) begin
      valid2_q <= 1'b0;
    end else begin
      valid2_q <= valid1_q;
    end
  end

  always_ff @(posedge clk) begin
    point2_q <= cand_rdata_q;
    count2_q <= count1_q;
    for (int i = 0; i < 4; i++) begin
      bin_word_q[63*i +: 63] <= bin_rdata[64*i +: 63];
    end
  end

  // Cycles 3 to 5: four comparators
  logic               match [4];
  logic        [18:0] distance [4];
  logic signed [19:0] signed_distance [4];
  logic signed [11:0] slot_normal_x [4];
  logic signed [11:0] slot_normal_y [4];

  for (genvar i = 0; i < 4; i++) begin : g_compare
    aln_edge_compare u_compare (
      .clk             (clk),
      .offset_load     (offset_load),
      .offset          (offset),
      .capture_limit   (capture_limit),
      .point_x         (point[12:0]),
      .point_y         (point[25:13]),
      .edge_valid      (count2_q > 3'(i)),
      .edge_record     (bin_word_q[63*i +: 63]),
      .match           (match[i]),
      .distance        (distance[i]),
      .signed_distance (signed_distance[i]),
      .normal_x        (slot_normal_x[i]),
      .normal_y        (slot_normal_y[i])
    );
  end

  // Carry the point beside the comparators
  logic        valid3_q;
  logic        valid4_q;
  logic        valid5_q;
  logic [34:0] point3_q;
  logic [34:0] point4_q;
  logic [34:0] point5_q;

  always_ff @(posedge clk) begin
    if (rst) begin
      valid3_q <= 1'b0;
      valid4_q <= 1'b0;
      valid5_q <= 1'b0;
    end else begin
      valid3_q <= valid2_q;
      valid4_q <= valid3_q;
      valid5_q <= valid4_q;
    end
  end

  always_ff @(posedge clk) begin
    point3_q <= point2_q;
    point4_q <= point3_q;
    point5_q <= point4_q;
  end

  // Cycle 6: nearest match, lower slot on a tie
  logic [3:0] wins;

  always_comb begin
    for (int i = 0; i < 4; i++) begin
      wins[i] = match[i];
      for (int j = 0; j < 4; j++) begin
        if (j < i) begin
          wins[i] = wins[i] & (~match[j] | (distance[i] < distance[j]));
        end
        if (j > i) begin
          wins[i] = wins[i] & (~match[j] | (distance[i] <= distance[j]));
        end
      end
    end
  end

  // Round each residual, r = rsh(d, 6)
  logic signed [13:0] slot_residual [4];

  always_comb begin
    for (int i = 0; i < 4; i++) begin
      slot_residual[i] = 14'((signed_distance[i] + 20'sd31 + 20'(!signed_distance[i][19])) >>> 6);
    end
  end

  logic               valid6_q;
  logic        [34:0] point6_q;
  logic               paired_q;
  logic         [1:0] slot_q;
  logic signed [13:0] residual_q;
  logic signed [11:0] normal_x_q;
  logic signed [11:0] normal_y_q;

  always_ff @(posedge clk) begin
    if (rst) begin
      valid6_q <= 1'b0;
    end else begin
      valid6_q <= valid5_q;
    end
  end

  always_ff @(posedge clk) begin
    point6_q <= point5_q;
    paired_q <= |wins;
    slot_q <= 2'd0;
    residual_q <= 14'sd0;
    normal_x_q <= 12'sd0;
    normal_y_q <= 12'sd0;
    for (int i = 0; i < 4; i++) begin
      if (wins[i]) begin
        slot_q <= 2'(i);
        residual_q <= slot_residual[i];
        normal_x_q <= slot_normal_x[i];
        normal_y_q <= slot_normal_y[i];
      end
    end
  end

  assign pair_valid = valid6_q;
  assign pair_point = point6_q;
  assign paired = paired_q;
  assign slot = slot_q;
  assign residual = residual_q;
  assign normal_x = normal_x_q;
  assign normal_y = normal_y_q;

endmodule
