// Register file, core clock side

module aln_regs (
  input  logic        clk,
  input  logic        rst,
  input  logic        port_rst,
  input  logic        scan_en,

  input  logic        request,
  input  logic        command_write,
  input  logic [7:0]  command_addr,
  input  logic [12:0] command_wdata,
  output logic        ack,
  output logic [31:0] rdata,

  output logic        enable,
  output logic        enable_rise,
  output logic [12:0] mag_threshold,
  output logic [7:0]  weight_scale,
  output logic [8:0]  capture,
  output logic [4:0]  k,

  input  logic        framing_error,
  input  logic        result_taken,
  input  logic [3:0]  points_dropped,
  input  logic        edge_dropped,
  input  logic        busy,
  input  logic        sink_wait,
  input  logic        backlog
);

  localparam logic [7:0]  AddrCtrl          = 8'h00;
  localparam logic [7:0]  AddrMagThreshold  = 8'h01;
  localparam logic [7:0]  AddrWeightScale   = 8'h02;
  localparam logic [7:0]  AddrCapture       = 8'h03;
  localparam logic [7:0]  AddrK             = 8'h04;
  localparam logic [7:0]  AddrStatus        = 8'h08;
  localparam logic [7:0]  AddrTiles         = 8'h09;
  localparam logic [7:0]  AddrPointsDropped = 8'h0A;
  localparam logic [7:0]  AddrEdgesDropped  = 8'h0B;
  localparam logic [7:0]  AddrFramingErrors = 8'h0C;
  localparam logic [7:0]  AddrEvents        = 8'h0D;
  localparam logic [7:0]  AddrId            = 8'h0F;
  localparam logic [31:0] BlockId           = 32'h414C_4E01;

  logic        request_sync;
  logic        pending_q;
  logic        ack_q;
  logic        command_write_q;
  logic [7:0]  command_addr_q;
  logic [12:0] command_wdata_q;
  logic        perform;
  logic        write_strobe;
  logic        gated_clk;

  logic        enable_q;
  logic        framing_halt_q;
  logic [12:0] mag_threshold_q;
  logic [7:0]  weight_scale_q;
  logic [8:0]  capture_q;
  logic [4:0]  k_q;
  logic [31:0] rdata_q;
  logic [31:0] read_value;

  logic [3:0]  points_dropped_q;
  logic [31:0] tiles_q;
  logic [31:0] points_dropped_count_q;
  logic [31:0] edges_dropped_count_q;
  logic [31:0] framing_errors_q;
  logic [32:0] points_dropped_sum;
  logic [1:0]  events_q;
  logic [1:0]  events_clear;

  aln_sync u_request_sync (
    .clk (clk),
    .d   (request),
    .q   (request_sync)
  );

  // Capture the held command once the request arrives
  always_ff @(posedge clk) begin
    if (request_sync && !ack_q && !pending_q) begin
      command_write_q <= command_write;
      command_addr_q  <= command_addr;
      command_wdata_q <= command_wdata;
    end
  end

  // Perform the access outside a core reset, then acknowledge it
  assign perform = pending_q && !rst;

  always_ff @(posedge clk) begin
    if (port_rst) begin
      pending_q <= 1'b0;
      ack_q     <= 1'b0;
    end else begin
      if (request_sync && !ack_q && !pending_q) begin
        pending_q <= 1'b1;
      end else if (perform) begin
        pending_q <= 1'b0;
      end
      if (perform) begin
        ack_q <= 1'b1;
      end else if (!request_sync) begin
        ack_q <= 1'b0;
      end
    end
  end

  assign write_strobe = perform && command_write_q;

  // Gate the configuration and the read-data hold
  aln_clock_gate u_clock_gate (
    .clk         (clk),
    .enable      (rst || perform),
    .test_enable (scan_en),
    .gated_clk   (gated_clk)
  );

  always_ff @(posedge gated_clk) begin
    if (rst) begin
      mag_threshold_q <= 13'd256;
      weight_scale_q  <= 8'd16;
      capture_q       <= 9'd128;
      k_q             <= 5'd12;
    end else if (write_strobe) begin
      if (command_addr_q == AddrMagThreshold) begin
        mag_threshold_q <= command_wdata_q[12:0];
      end
      if (command_addr_q == AddrWeightScale) begin
        weight_scale_q <= command_wdata_q[7:0];
      end
      if (command_addr_q == AddrCapture) begin
        capture_q <= command_wdata_q[8:0];
      end
      if (command_addr_q == AddrK) begin
        k_q <= command_wdata_q[4:0];
      end
    end
  end

  // Select the read value
  always_comb begin
    read_value = '0;
    case (command_addr_q)
      AddrCtrl:          read_value[0]    = enable_q;
      AddrMagThreshold:  read_value[12:0] = mag_threshold_q;
      AddrWeightScale:   read_value[7:0]  = weight_scale_q;
      AddrCapture:       read_value[8:0]  = capture_q;
      AddrK:             read_value[4:0]  = k_q;
      AddrStatus:        read_value[1:0]  = {busy, framing_halt_q};
      AddrTiles:         read_value       = tiles_q;
      AddrPointsDropped: read_value       = points_dropped_count_q;
      AddrEdgesDropped:  read_value       = edges_dropped_count_q;
      AddrFramingErrors: read_value       = framing_errors_q;
      AddrEvents:        read_value[1:0]  = events_q;
      AddrId:            read_value       = BlockId;
      default:           read_value       = '0;
    endcase
  end

  // Hold the read data for the configuration side
  always_ff @(posedge gated_clk) begin
    if (perform) begin
      rdata_q <= command_write_q ? 32'd0 : read_value;
    end
  end

  // Update the enable; a framing error wins over a write in the same cycle
  assign enable_rise = write_strobe && command_addr_q == AddrCtrl && command_wdata_q[0] && !enable_q && !framing_error;

  always_ff @(posedge clk) begin
    if (rst) begin
      enable_q       <= 1'b0;
      framing_halt_q <= 1'b0;
    end else if (framing_error) begin
      enable_q       <= 1'b0;
      framing_halt_q <= 1'b1;
    end else if (write_strobe && command_addr_q == AddrCtrl) begin
      enable_q <= command_wdata_q[0];
      if (command_wdata_q[0]) begin
        framing_halt_q <= 1'b0;
      end
    end
  end

  // Count results, drops and framing errors
  assign points_dropped_sum = {1'b0, points_dropped_count_q} + {29'd0, points_dropped_q};

  always_ff @(posedge clk) begin
    if (rst) begin
      points_dropped_q       <= '0;
      tiles_q                <= '0;
      points_dropped_count_q <= '0;
      edges_dropped_count_q  <= '0;
      framing_errors_q       <= '0;
    end else begin
      points_dropped_q <= points_dropped;
      if (result_taken) begin
        tiles_q <= tiles_q + 32'd1;
      end
      if (points_dropped_sum[32]) begin
        points_dropped_count_q <= '1;
      end else begin
        points_dropped_count_q <= points_dropped_sum[31:0];
      end
      if (edge_dropped && !(&edges_dropped_count_q)) begin
        edges_dropped_count_q <= edges_dropped_count_q + 32'd1;
      end
      if (framing_error && !(&framing_errors_q)) begin
        framing_errors_q <= framing_errors_q + 32'd1;
      end
    end
  end

  // Record the sink events on the ungated clock
  // The set wins over a clear in the same cycle, so no event is lost.
  assign events_clear = command_wdata_q[1:0] & {2{write_strobe && command_addr_q == AddrEvents}};

  always_ff @(posedge clk) begin
    if (rst) begin
      events_q <= '0;
    end else begin
      events_q <= (events_q & ~events_clear) | {backlog, sink_wait};
    end
  end

  assign ack           = ack_q;
  assign rdata         = rdata_q;
  assign enable        = enable_q;
  assign mag_threshold = mag_threshold_q;
  assign weight_scale  = weight_scale_q;
  assign capture       = capture_q;
  assign k             = k_q;

endmodule
