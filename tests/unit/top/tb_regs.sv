// Register port testbench
`timescale 1ns/1ps

module tb_regs;

  logic        core_clk = 1'b0;
  logic        cfg_clk = 1'b0;
  logic        core_rst_n = 1'b0;
  logic        cfg_rst_n = 1'b0;
  logic        s_cfg_req = 1'b0;
  logic        s_cfg_write = 1'b0;
  logic [7:0]  s_cfg_addr = '0;
  logic [31:0] s_cfg_wdata = '0;
  logic        s_cfg_ack;
  logic [31:0] s_cfg_rdata;
  logic        framing_error = 1'b0;
  logic        result_taken = 1'b0;
  logic [3:0]  points_dropped = '0;
  logic        edge_dropped = 1'b0;
  logic        busy = 1'b0;

  logic        core_rst_n_sync;
  logic        cfg_rst_n_sync;
  logic        port_rst_n_sync;
  logic        request;
  logic        command_write;
  logic [7:0]  command_addr;
  logic [12:0] command_wdata;
  logic        core_ack;
  logic [31:0] core_rdata;
  logic        enable;
  logic        enable_rise;
  logic [12:0] mag_threshold;
  logic [7:0]  weight_scale;
  logic [8:0]  capture;
  logic [4:0]  k;

  int errors = 0;
  int acks = 0;
  int enable_rises = 0;
  int core_acks = 0;

  always #0.5 core_clk = ~core_clk;
  always #2.05 cfg_clk = ~cfg_clk;

  aln_sync u_core_reset_sync (.clk(core_clk), .d(core_rst_n), .q(core_rst_n_sync));
  aln_sync u_cfg_reset_sync (.clk(cfg_clk), .d(cfg_rst_n), .q(cfg_rst_n_sync));
  aln_sync u_port_reset_sync (.clk(core_clk), .d(cfg_rst_n), .q(port_rst_n_sync));

  aln_cfg_port u_cfg_port (
    .clk (cfg_clk), .rst (!cfg_rst_n_sync),
    .s_cfg_req, .s_cfg_write, .s_cfg_addr, .s_cfg_wdata, .s_cfg_ack, .s_cfg_rdata,
    .request, .command_write, .command_addr, .command_wdata,
    .core_ack, .core_rdata
  );

  aln_regs u_regs (
    .clk (core_clk), .rst (!core_rst_n_sync), .port_rst (!port_rst_n_sync), .scan_en (1'b0),
    .request, .command_write, .command_addr, .command_wdata,
    .ack (core_ack), .rdata (core_rdata),
    .enable, .enable_rise, .mag_threshold, .weight_scale, .capture, .k,
    .framing_error, .result_taken, .points_dropped, .edge_dropped, .busy
  );

  // Count acknowledges and enable rises
  always @(posedge cfg_clk) begin
    if (s_cfg_ack && !$past(s_cfg_ack)) acks++;
  end

  always @(posedge core_clk) begin
    if (enable_rise) enable_rises++;
  end

  // Check that the core acknowledges once an access, and never in a core reset
  always @(posedge core_clk) begin
    if (core_ack && !$past(core_ack)) begin
      core_acks++;
      if (!$past(core_rst_n_sync)) fail("access performed in a core reset");
    end
  end

  task automatic fail(input string what);
    errors++;
    $display("FAIL %0t: %s", $realtime, what);
  endtask

  // Run one access; give up after a time-out
  task automatic access(input logic write, input logic [7:0] addr, input logic [31:0] wdata, output logic [31:0] rdata);
    int wait_cycles;
    @(posedge cfg_clk);
    s_cfg_write <= write;
    s_cfg_addr  <= addr;
    s_cfg_wdata <= wdata;
    s_cfg_req   <= 1'b1;
    wait_cycles = 0;
    do begin
      @(posedge cfg_clk);
      wait_cycles++;
    end while (!s_cfg_ack && wait_cycles < 200);
    if (!s_cfg_ack) fail($sformatf("no acknowledge for address %h", addr));
    rdata = s_cfg_rdata;
    s_cfg_req <= 1'b0;
    s_cfg_write <= 1'bx;
    s_cfg_addr  <= 'x;
    s_cfg_wdata <= 'x;
    wait_cycles = 0;
    do begin
      @(posedge cfg_clk);
      wait_cycles++;
    end while (s_cfg_ack && wait_cycles < 200);
    if (s_cfg_ack) fail("acknowledge stuck high");
  endtask

  task automatic write_reg(input logic [7:0] addr, input logic [31:0] wdata);
    logic [31:0] rdata;
    access(1'b1, addr, wdata, rdata);
    if (rdata !== 32'd0) fail($sformatf("write returned %h", rdata));
  endtask

  task automatic check_reg(input logic [7:0] addr, input logic [31:0] expected);
    logic [31:0] rdata;
    access(1'b0, addr, 32'd0, rdata);
    if (rdata !== expected) fail($sformatf("address %h read %h, expected %h", addr, rdata, expected));
  endtask

  task automatic core_reset_after(input int core_cycles);
    repeat (core_cycles) @(posedge core_clk);
    core_rst_n <= 1'b0;
    repeat (5) @(posedge core_clk);
    core_rst_n <= 1'b1;
  endtask

  logic [31:0] value;
  int count_before;

  initial begin
    $display("tb_regs: start");
    repeat (6) @(posedge cfg_clk);
    core_rst_n = 1'b1;
    cfg_rst_n = 1'b1;

    // Access in the first cycle after both resets
    $display("tb_regs: reset values");
    check_reg(8'h0F, 32'h414C4E01);
    check_reg(8'h00, 32'd0);
    check_reg(8'h01, 32'd256);
    check_reg(8'h02, 32'd16);
    check_reg(8'h03, 32'd128);
    check_reg(8'h04, 32'd12);
    check_reg(8'h08, 32'd0);
    check_reg(8'h05, 32'd0);

    $display("tb_regs: writes");
    write_reg(8'h01, 32'hFFFF_F123);
    check_reg(8'h01, 32'h1123);
    write_reg(8'h02, 32'h1AB);
    check_reg(8'h02, 32'hAB);
    write_reg(8'h03, 32'h3FF);
    check_reg(8'h03, 32'h1FF);
    if (capture !== 9'h1FF) fail("capture output");
    write_reg(8'h04, 32'h3F);
    check_reg(8'h04, 32'h1F);
    write_reg(8'h0F, 32'h0);
    check_reg(8'h0F, 32'h414C4E01);
    write_reg(8'h09, 32'h55);
    check_reg(8'h09, 32'h0);
    write_reg(8'h77, 32'h55);
    check_reg(8'h77, 32'h0);

    $display("tb_regs: enable, framing and counters");
    count_before = enable_rises;
    write_reg(8'h00, 32'h1);
    check_reg(8'h00, 32'h1);
    if (enable_rises != count_before + 1) fail("enable rise not seen");
    write_reg(8'h00, 32'h1);
    if (enable_rises != count_before + 1) fail("enable rise on a write of 1 over 1");
    @(posedge core_clk);
    framing_error <= 1'b1;
    edge_dropped <= 1'b1;
    result_taken <= 1'b1;
    points_dropped <= 4'd7;
    busy <= 1'b1;
    @(posedge core_clk);
    framing_error <= 1'b0;
    edge_dropped <= 1'b0;
    points_dropped <= 4'd8;
    @(posedge core_clk);
    result_taken <= 1'b0;
    points_dropped <= 4'd0;
    check_reg(8'h00, 32'h0);
    check_reg(8'h08, 32'h3);
    check_reg(8'h0C, 32'd1);
    check_reg(8'h0B, 32'd1);
    check_reg(8'h09, 32'd2);
    check_reg(8'h0A, 32'd15);
    busy <= 1'b0;
    write_reg(8'h00, 32'h1);
    check_reg(8'h08, 32'h0);
    if (enable_rises != count_before + 2) fail("enable rise after a framing halt");

    // Core reset at each phase of a write and of a read
    $display("tb_regs: core reset during accesses");
    for (int phase = 0; phase < 24; phase++) begin
      write_reg(8'h01, 32'h0AA);
      count_before = acks;
      fork
        access(1'b1, 8'h01, 32'h055, value);
        core_reset_after(phase);
      join
      if (acks != count_before + 1) fail($sformatf("phase %0d: %0d acknowledges", phase, acks - count_before));
      if (core_acks != acks) fail($sformatf("phase %0d: %0d core acknowledges for %0d", phase, core_acks, acks));
      if (value !== 32'd0) fail($sformatf("phase %0d: write returned %h", phase, value));
      access(1'b0, 8'h01, 32'd0, value);
      if (value !== 32'h055 && value !== 32'd256) fail($sformatf("phase %0d: threshold %h after write and reset", phase, value));
      check_reg(8'h0F, 32'h414C4E01);
      write_reg(8'h02, 32'h33);
      fork
        access(1'b0, 8'h02, 32'd0, value);
        core_reset_after(phase);
      join
      if (value !== 32'h33 && value !== 32'd16) fail($sformatf("phase %0d: read %h during reset", phase, value));
      check_reg(8'h02, 32'd16);
    end

    // Access in the first cycle after a core reset
    $display("tb_regs: access right after a core reset");
    core_rst_n <= 1'b0;
    repeat (4) @(posedge core_clk);
    core_rst_n <= 1'b1;
    check_reg(8'h0F, 32'h414C4E01);

    // Configuration reset in the middle of an access
    $display("tb_regs: configuration reset during accesses");
    write_reg(8'h01, 32'h077);
    for (int phase = 0; phase < 16; phase++) begin
      fork
        begin
          @(posedge cfg_clk);
          s_cfg_write <= 1'b1;
          s_cfg_addr  <= 8'h04;
          s_cfg_wdata <= 32'd3;
          s_cfg_req   <= 1'b1;
        end
        begin
          repeat (phase) @(posedge core_clk);
          cfg_rst_n <= 1'b0;
        end
      join
      repeat (3) @(posedge cfg_clk);
      s_cfg_req <= 1'b0;
      repeat (3) @(posedge cfg_clk);
      if (s_cfg_ack !== 1'b0) fail($sformatf("phase %0d: acknowledge high in a configuration reset", phase));
      cfg_rst_n <= 1'b1;
      check_reg(8'h01, 32'h077);
      access(1'b0, 8'h04, 32'd0, value);
      if (value !== 32'd3 && value !== 32'd12) fail($sformatf("phase %0d: k %h", phase, value));
      write_reg(8'h04, 32'd12);
    end

    $display("tb_regs: %0d acknowledges, %0d errors", acks, errors);
    if (errors == 0) $display("PASS");
    else $display("FAIL");
    $finish;
  end

  initial begin
    #200000;
    $display("FAIL: watchdog");
    $finish;
  end

endmodule
