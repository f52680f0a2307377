// Register port, configuration clock side

module aln_cfg_port (
  input  logic        clk,
  input  logic        rst,

  input  logic        s_cfg_req,
  input  logic        s_cfg_write,
  input  logic [7:0]  s_cfg_addr,
  input  logic [31:0] s_cfg_wdata,
  output logic        s_cfg_ack,
  output logic [31:0] s_cfg_rdata,

  output logic        request,
  output logic        command_write,
  output logic [7:0]  command_addr,
  output logic [12:0] command_wdata,
  input  logic        core_ack,
  input  logic [31:0] core_rdata
);

  logic        request_pin_q;
  logic        write_q;
  logic [7:0]  addr_q;
  logic [12:0] wdata_q;
  logic        unused_wdata;
  logic        request_q;
  logic        ack_q;
  logic [31:0] rdata_q;
  logic        core_ack_sync;
  logic        idle;

  aln_sync u_ack_sync (
    .clk (clk),
    .d   (core_ack),
    .q   (core_ack_sync)
  );

  assign idle = !request_q && !ack_q;

  // No register has a writable bit above 12
  assign unused_wdata = ^s_cfg_wdata[31:13];

  // Register the request pin
  always_ff @(posedge clk) begin
    if (rst) begin
      request_pin_q <= 1'b0;
    end else begin
      request_pin_q <= s_cfg_req;
    end
  end

  // Register the command pins while no access is in flight
  always_ff @(posedge clk) begin
    if (idle) begin
      write_q <= s_cfg_write;
      addr_q  <= s_cfg_addr;
      wdata_q <= s_cfg_wdata[12:0];
    end
  end

  // Raise the request once the core has dropped its last acknowledge
  always_ff @(posedge clk) begin
    if (rst) begin
      request_q <= 1'b0;
    end else if (request_q && core_ack_sync) begin
      request_q <= 1'b0;
    end else if (idle && request_pin_q && !core_ack_sync) begin
      request_q <= 1'b1;
    end
  end

  // Acknowledge and capture the read data
  always_ff @(posedge clk) begin
    if (rst) begin
      ack_q   <= 1'b0;
      rdata_q <= '0;
    end else if (request_q && core_ack_sync) begin
      ack_q   <= 1'b1;
      rdata_q <= core_rdata;
    end else if (!request_pin_q) begin
      ack_q   <= 1'b0;
    end
  end

  assign s_cfg_ack     = ack_q;
  assign s_cfg_rdata   = rdata_q;
  assign request       = request_q;
  assign command_write = write_q;
  assign command_addr  = addr_q;
  assign command_wdata = wdata_q;

endmodule
