// Four-state reset check
`timescale 1ns/1ps

module aln_reset_x_tb;

  logic core_clk = 1'b0;
  logic cfg_clk = 1'b0;
  logic core_rst_n = 1'b0;
  logic cfg_rst_n = 1'b0;
  logic w_pix_valid = 1'b0;
  logic [79:0] w_pix_data = '0;
  logic w_pix_last = 1'b0;
  logic n_edge_valid = 1'b0;
  logic [71:0] n_edge_data = '0;
  logic n_edge_last = 1'b0;
  logic e_res_ready = 1'b0;
  logic s_cfg_req = 1'b0;
  logic s_cfg_write = 1'b0;
  logic [7:0] s_cfg_addr = '0;
  logic [31:0] s_cfg_wdata = '0;
  logic scan_en = 1'b0;
  logic [15:0] scan_in = '0;
  wire w_pix_ready;
  wire n_edge_ready;
  wire e_res_valid;
  wire [63:0] e_res_data;
  wire s_cfg_ack;
  wire [31:0] s_cfg_rdata;
  wire [15:0] scan_out;
  int unknown_cycles = 0;
  int checked_cycles = 0;

  aln dut (.*);

  always #0.5 core_clk = ~core_clk;
  always #2.05 cfg_clk = ~cfg_clk;

  // Hold both resets for some cycles of the slower clock
  initial begin
    repeat (12) @(posedge cfg_clk);
    core_rst_n = 1'b1;
    cfg_rst_n = 1'b1;
  end

  // Check control outputs once the synchronisers have passed the reset
  always @(posedge core_clk) begin
    if (core_rst_n && $realtime > 60.0) begin
      checked_cycles++;
      if ($isunknown({w_pix_ready, n_edge_ready, e_res_valid})) begin
        unknown_cycles++;
        if (unknown_cycles <= 5)
          $display("RESETX unknown core output at %0t: w_pix_ready=%b n_edge_ready=%b e_res_valid=%b", $realtime, w_pix_ready, n_edge_ready, e_res_valid);
      end
    end
  end

  always @(posedge cfg_clk) begin
    if (cfg_rst_n && $realtime > 60.0) begin
      checked_cycles++;
      if ($isunknown(s_cfg_ack)) begin
        unknown_cycles++;
        if (unknown_cycles <= 5)
          $display("RESETX unknown s_cfg_ack at %0t", $realtime);
      end
    end
  end

  // Report after a few hundred core cycles
  initial begin
    $display("RESETX resets held for 12 cfg_clk cycles, checking from 60 ns");
    #400;
    $display("RESETX checked %0d clock edges, %0d with an unknown control output", checked_cycles, unknown_cycles);
    if (checked_cycles == 0 || unknown_cycles != 0) begin
      $error("RESETX FAIL");
    end
    else begin
      $display("RESETX PASS");
    end
    $finish;
  end

endmodule
