// Edge-bin loader testbench
`timescale 1ns/1ps

module tb_loader;

  logic         clk = 1'b0;
  logic         rst = 1'b1;
  logic         edge_valid = 1'b0;
  logic         edge_ready;
  logic [71:0]  edge_data = '0;
  logic         edge_last = 1'b0;
  logic         enable = 1'b1;
  logic         enable_rise = 1'b0;
  logic [1:0]   tile_owned = '0;
  logic         next_parity = 1'b0;
  logic         release_bank = 1'b0;
  logic         release_parity = 1'b0;
  logic [1:0]   bank_complete;
  logic [1:0]   bank_dropped;
  logic         edge_dropped;
  logic         ram_ce;
  logic         ram_we;
  logic         ram_parity;
  logic [7:0]   ram_addr;
  logic [255:0] ram_wdata;
  logic [255:0] bank_rdata [2];
  logic         count_parity = 1'b0;
  logic [7:0]   count_bin = '0;
  logic [2:0]   count_value;

  int errors = 0;
  int drops = 0;
  int ready_runs = 0;

  always #0.5 clk = ~clk;

  aln_edge_loader u_loader (
    .clk, .rst, .scan_en (1'b0),
    .edge_valid, .edge_ready, .edge_data, .edge_last,
    .enable, .enable_rise, .tile_owned, .next_parity, .release_bank, .release_parity,
    .bank_complete, .bank_dropped, .edge_dropped,
    .ram_ce, .ram_we, .ram_parity, .ram_addr, .ram_wdata,
    .bank0_rdata (bank_rdata[0]), .bank1_rdata (bank_rdata[1]),
    .count_parity, .count_bin, .count_value
  );

  fakeram7_256x256 u_bank0 (
    .clk, .ce_in (ram_ce && !ram_parity), .we_in (ram_we), .addr_in (ram_addr), .wd_in (ram_wdata), .rd_out (bank_rdata[0])
  );

  fakeram7_256x256 u_bank1 (
    .clk, .ce_in (ram_ce && ram_parity), .we_in (ram_we), .addr_in (ram_addr), .wd_in (ram_wdata), .rd_out (bank_rdata[1])
  );

  task automatic fail(input string what);
    errors++;
    $display("FAIL %0t: %s", $realtime, what);
  endtask

  // Count drops and check that ready never stays high over two accepted beats
  logic taken_before = 1'b0;

  always @(negedge clk) begin
    if (edge_dropped) drops++;
    if (edge_valid && edge_ready && taken_before) fail("two records in consecutive cycles");
    taken_before = edge_valid && edge_ready;
    if (ram_ce && ram_we && u_loader.read_q) fail("read and write in one cycle");
  end

  function automatic logic [63:0] record(input int number);
    return {1'b1, 13'(number), 12'(number * 3), 12'(number * 5), 13'(number * 7), 13'(number)};
  endfunction

  // Offer one edge beat from a falling edge and wait until it is taken
  task automatic send(input logic [7:0] bin, input logic [63:0] data, input logic last);
    @(negedge clk);
    edge_valid = 1'b1;
    edge_data  = {bin, data};
    edge_last  = last;
    while (!edge_ready) @(negedge clk);
    @(posedge clk);
  endtask

  task automatic stop_sending();
    @(negedge clk);
    edge_valid = 1'b0;
    edge_last  = 1'b0;
  endtask

  task automatic wait_complete(input int bank);
    int cycles = 0;
    while (!bank_complete[bank] && cycles < 100) begin
      @(posedge clk);
      cycles++;
    end
    if (!bank_complete[bank]) fail($sformatf("bank %0d not complete", bank));
  endtask

  task automatic check_slot(input int bank, input int bin, input int slot, input logic [63:0] expected);
    logic [255:0] word;
    word = bank == 0 ? u_bank0.memory[bin] : u_bank1.memory[bin];
    if (word[64*slot +: 64] !== expected) fail($sformatf("bank %0d bin %0d slot %0d holds %h, expected %h", bank, bin, slot, word[64*slot +: 64], expected));
  endtask

  task automatic check_count(input int bank, input int bin, input int expected);
    count_parity = 1'(bank);
    count_bin = 8'(bin);
    #0.1;
    if (count_value !== 3'(expected)) fail($sformatf("bank %0d bin %0d count %0d, expected %0d", bank, bin, count_value, expected));
  endtask

  task automatic release_set(input int bank);
    @(posedge clk);
    release_bank <= 1'b1;
    release_parity <= 1'(bank);
    @(posedge clk);
    release_bank <= 1'b0;
  endtask

  initial begin
    $display("tb_loader: start");
    repeat (4) @(posedge clk);
    rst <= 1'b0;
    @(posedge clk);

    // Five records for one bin, two for another, one without an edge
    $display("tb_loader: set 0, fifth record and shared bins");
    send(8'd3, record(1), 1'b0);
    send(8'd9, record(2), 1'b0);
    send(8'd3, record(3), 1'b0);
    send(8'd3, record(4), 1'b0);
    send(8'd9, record(5), 1'b0);
    send(8'd9, {1'b0, 63'd77}, 1'b0);
    send(8'd3, record(6), 1'b0);
    send(8'd3, record(7), 1'b1);
    stop_sending();
    wait_complete(0);
    check_slot(0, 3, 0, record(1));
    check_slot(0, 3, 1, record(3));
    check_slot(0, 3, 2, record(4));
    check_slot(0, 3, 3, record(6));
    check_slot(0, 9, 0, record(2));
    check_slot(0, 9, 1, record(5));
    check_count(0, 3, 4);
    check_count(0, 9, 2);
    check_count(0, 4, 0);
    if (drops != 1) fail($sformatf("%0d drops, expected 1", drops));
    if (bank_dropped !== 2'b01) fail("bank 0 drop flag");

    // Two records for one bin back to back, into bank 1
    $display("tb_loader: set 1, back-to-back records for one bin");
    send(8'd200, record(10), 1'b0);
    send(8'd200, record(11), 1'b0);
    stop_sending();
    @(negedge clk);
    send(8'd200, record(13), 1'b0);
    send(8'd201, record(12), 1'b1);
    stop_sending();
    wait_complete(1);
    check_slot(1, 200, 0, record(10));
    check_slot(1, 200, 1, record(11));
    check_slot(1, 200, 2, record(13));
    check_slot(1, 201, 0, record(12));
    check_count(1, 200, 3);
    check_count(0, 3, 4);
    if (bank_dropped !== 2'b01) fail("bank 1 drop flag");

    // Both banks full: nothing more is taken until a release
    repeat (3) @(negedge clk);
    if (edge_ready) fail("ready with both banks full");

    // Empty set into bank 0 after its release
    $display("tb_loader: empty set");
    release_set(0);
    send(8'd3, 64'd0, 1'b1);
    stop_sending();
    wait_complete(0);
    check_count(0, 3, 0);
    check_count(0, 9, 0);
    if (bank_dropped !== 2'b00) fail("drop flag after an empty set");

    // With the enable low only owned sets are taken; a rise drops the rest
    $display("tb_loader: enable rule");
    release_set(1);
    @(negedge clk);
    enable = 1'b0;
    tile_owned = 2'b01;
    edge_valid = 1'b1;
    edge_data = {8'd5, record(20)};
    repeat (6) begin
      @(negedge clk);
      if (edge_ready) fail("unowned set taken with the enable low");
    end
    edge_valid = 1'b0;
    enable_rise = 1'b1;
    next_parity = 1'b0;
    tile_owned = 2'b00;
    @(negedge clk);
    enable_rise = 1'b0;
    @(negedge clk);
    if (bank_complete !== 2'b00) fail("unowned complete set kept");
    enable = 1'b1;
    send(8'd6, record(21), 1'b1);
    stop_sending();
    wait_complete(0);
    check_slot(0, 6, 0, record(21));
    check_count(0, 6, 1);

    // A reset clears the counts
    $display("tb_loader: reset");
    rst <= 1'b1;
    repeat (2) @(posedge clk);
    rst <= 1'b0;
    @(posedge clk);
    check_count(0, 6, 0);
    if (bank_complete !== 2'b00) fail("bank complete after reset");

    $display("tb_loader: %0d errors", errors);
    if (errors == 0) $display("PASS");
    else $display("FAIL");
    $finish;
  end

  initial begin
    #2000;
    $display("FAIL: watchdog");
    $finish;
  end

endmodule
