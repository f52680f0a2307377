// Result output register

module aln_result_out (
  input  logic        clk,
  input  logic        rst,
  input  logic        scan_en,

  input  logic        res_valid,
  output logic        res_ready,
  input  logic [63:0] res_data,

  output logic        e_res_valid,
  input  logic        e_res_ready,
  output logic [63:0] e_res_data,
  output logic        handoff,
  output logic        taken,
  output logic        sink_wait,
  output logic        backlog
);

  logic        valid_q;
  logic [63:0] data_q;

  // Take a result only into an empty register, so the sink's ready stays local
  assign res_ready   = !valid_q;
  assign handoff     = res_valid && !valid_q;
  assign e_res_valid = valid_q && !rst;
  assign taken       = e_res_valid && e_res_ready;

  // Events for the EVENTS register
  assign sink_wait = e_res_valid && !e_res_ready;
  assign backlog   = res_valid && !res_ready;

  always_ff @(posedge clk) begin
    if (rst) begin
      valid_q <= 1'b0;
    end else if (handoff) begin
      valid_q <= 1'b1;
    end else if (taken) begin
      valid_q <= 1'b0;
    end
  end

  // The result register is clocked only on a hand-off
  logic data_clk;

  aln_clock_gate u_clock_gate (
    .clk         (clk),
    .enable      (handoff),
    .test_enable (scan_en),
    .gated_clk   (data_clk)
  );

  always_ff @(posedge data_clk) begin
    data_q <= res_data;
  end

  assign e_res_data = data_q;

endmodule
