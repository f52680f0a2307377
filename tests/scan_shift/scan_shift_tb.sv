// Scan shift through every chain

`timescale 1ns/10ps

module scan_shift_tb;
  `include "scan_chains.svh"

  localparam real PERIOD = 10.0;
  localparam int EXTRA = 64;

  logic core_clk = 1'b0;
  logic cfg_clk = 1'b0;
  logic scan_en = 1'b1;
  logic [15:0] scan_in = '0;
  wire [15:0] scan_out;

  aln dut (
    .core_clk(core_clk),
    .cfg_clk(cfg_clk),
    .core_rst_n(1'b1),
    .cfg_rst_n(1'b1),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // Shift both clocks together at 100 MHz
  always #(PERIOD / 2) core_clk = ~core_clk;
  always #(PERIOD / 2) cfg_clk = ~cfg_clk;

  int longest;
  int errors [CHAINS];
  int checked [CHAINS];
  bit pattern [CHAINS][$];

  initial begin
    longest = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (LENGTHS[chain] > longest) longest = LENGTHS[chain];
      errors[chain] = 0;
      checked[chain] = 0;
    end
    $display("scan_shift_tb: %0d chains, longest %0d flops", CHAINS, longest);

    // Drive a new bit before each rising edge and check the bit that left
    // SDFH stages shift QN, so a chain of odd length inverts its data.
    for (int cycle = 0; cycle < longest + EXTRA; cycle++) begin
      @(negedge core_clk);
      for (int chain = 0; chain < CHAINS; chain++) begin
        int age;
        bit expected;
        age = cycle - LENGTHS[chain];
        if (age >= 0) begin
          expected = pattern[chain][age] ^ LENGTHS[chain][0];
          if (scan_out[chain] !== expected) begin
            if (errors[chain] < 4)
              $display("scan_shift_tb: chain %0d cycle %0d scan_out %b, expected %b", chain, cycle, scan_out[chain], expected);
            errors[chain]++;
          end
          checked[chain]++;
        end
        scan_in[chain] = $urandom_range(0, 1);
        pattern[chain].push_back(scan_in[chain]);
      end
      if (cycle % 200 == 0) $display("scan_shift_tb: cycle %0d", cycle);
    end

    // Report each chain
    for (int chain = 0; chain < CHAINS; chain++) begin
      $display("scan_shift_tb: chain %0d length %0d, %0d bits checked, %0d errors", chain, LENGTHS[chain], checked[chain], errors[chain]);
      if (errors[chain] != 0 || checked[chain] < EXTRA)
        $error("scan_shift_tb: chain %0d failed", chain);
    end
    $finish;
  end
endmodule
