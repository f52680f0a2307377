// Subpixel peak offset

module aln_subpixel (
  input  logic              clk,
  input  logic [12:0]       before_mag,
  input  logic [12:0]       peak_mag,
  input  logic [12:0]       after_mag,
  output logic signed [4:0] offset
);

  // Build the reciprocal table from its definition
  function automatic logic [7:0] reciprocal_entry(input int index);
    return 8'((8192 + 32 + index) / (2 * (32 + index)));
  endfunction

  logic [7:0] reciprocal_table [32];

  for (genvar i = 0; i < 32; i++) begin : g_table
    assign reciprocal_table[i] = reciprocal_entry(i);
  end

  // Form numerator and denominator
  logic signed [13:0] numerator_q;
  logic        [13:0] denominator_q;

  always_ff @(posedge clk) begin
    numerator_q <= signed'({1'b0, after_mag}) - signed'({1'b0, before_mag});
    denominator_q <= {peak_mag, 1'b0} - 14'(before_mag) - 14'(after_mag);
  end

  // Find bit length and table index
  logic [3:0]  length;
  logic [4:0]  index;
  logic [12:0] magnitude_q;
  logic        negative_q;
  logic [3:0]  length_q;
  logic [4:0]  index_q;

  always_comb begin
    length = 4'd0;
    for (int b = 0; b < 14; b++) begin
      if (denominator_q[b]) begin
        length = 4'(b + 1);
      end
    end
  end

  assign index = 5'((denominator_q << (4'd14 - length)) >> 8);

  always_ff @(posedge clk) begin
    magnitude_q <= numerator_q[13] ? 13'(-numerator_q) : 13'(numerator_q);
    negative_q <= numerator_q[13];
    length_q <= length;
    index_q <= index;
  end

  // Look up the reciprocal
  logic [7:0]  reciprocal_q;
  logic [12:0] magnitude2_q;
  logic        negative2_q;
  logic [3:0]  length2_q;

  always_ff @(posedge clk) begin
    reciprocal_q <= reciprocal_table[index_q];
    magnitude2_q <= magnitude_q;
    negative2_q <= negative_q;
    length2_q <= length_q;
  end

  // Multiply by the reciprocal
  logic [20:0] product_q;
  logic        negative3_q;
  logic [3:0]  length3_q;

  always_ff @(posedge clk) begin
    product_q <= 21'(magnitude2_q) * 21'(reciprocal_q);
    negative3_q <= negative2_q;
    length3_q <= length2_q;
  end

  // Shift down to half steps of 1/16 pixel
  logic [20:0] shifted;
  logic [4:0]  steps_q;
  logic        saturated_q;
  logic        negative4_q;

  assign shifted = product_q >> (5'(length3_q) + 5'd2);

  always_ff @(posedge clk) begin
    steps_q <= shifted[4:0];
    saturated_q <= (shifted > 21'd16);
    negative4_q <= negative3_q;
  end

  // Round, clamp and sign
  logic [3:0] rounded;

  assign rounded = saturated_q ? 4'd8 : 4'((steps_q + 5'd1) >> 1);

  logic signed [4:0] offset_q;

  always_ff @(posedge clk) begin
    offset_q <= negative4_q ? -signed'({1'b0, rounded}) : signed'({1'b0, rounded});
  end

  assign offset = offset_q;

endmodule
