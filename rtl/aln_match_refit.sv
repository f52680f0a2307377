// Match-refit loop

module aln_match_refit (
  input  logic         clk,
  input  logic         rst,
  input  logic         scan_en,

  // Tile to pair, with its configuration copy
  input  logic         start,
  /* verilator lint_off UNUSEDSIGNAL */
  // The top routes both banks by the parity, and status bits 7:3 are zero
  input  logic         start_parity,
  input  logic   [7:0] status_in,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic   [8:0] point_p,
  input  logic   [8:0] point_s,
  input  logic   [8:0] capture,
  input  logic   [4:0] k,
  input  logic   [6:0] tile_number,

  // Candidate bank
  output logic         cand_ce,
  output logic         cand_we,
  output logic   [7:0] cand_addr,
  output logic  [63:0] cand_wdata,
  input  logic  [63:0] cand_rdata,

  // Edge bank and counts
  output logic         bin_ce,
  output logic   [7:0] bin_addr,
  input  logic [255:0] bin_rdata,
  output logic   [7:0] count_bin,
  input  logic   [2:0] count_value,

  output logic         busy,
  output logic         bank_release,

  output logic         res_valid,
  output logic  [63:0] res_data,
  input  logic         res_ready
);

  localparam logic [2:0] StateIdle       = 3'd0;
  localparam logic [2:0] StateClear      = 3'd1;
  localparam logic [2:0] StateLoad       = 3'd2;
  localparam logic [2:0] StateRead       = 3'd3;
  localparam logic [2:0] StateDrain      = 3'd4;
  localparam logic [2:0] StateSolveStart = 3'd5;
  localparam logic [2:0] StateSolveWait  = 3'd6;
  localparam logic [2:0] StateFinish     = 3'd7;

  // Gate the datapath clock outside a tile
  logic busy_q;
  logic datapath_clk;

  aln_clock_gate u_clock_gate (
    .clk         (clk),
    .enable      (busy_q | rst),
    .test_enable (scan_en),
    .gated_clk   (datapath_clk)
  );

  // Latch the tile copy at start
  logic  [8:0] point_p_q;
  logic  [8:0] point_s_q;
  logic [18:0] capture_limit_q;
  logic  [4:0] k_q;
  logic  [2:0] status_q;
  logic  [6:0] tile_q;

  always_ff @(posedge clk) begin
    if (start) begin
      point_p_q <= point_p;
      point_s_q <= point_s;
      capture_limit_q <= (capture > 9'd256) ? 19'd262144 : {capture, 10'd0};
      k_q <= k;
      status_q <= status_in[2:0];
      tile_q <= tile_number;
    end
  end

  // Entry order: 0 to p - 1, then s to 255
  logic [8:0] first_entry;
  logic [8:0] read_entry_q;
  logic [8:0] write_entry_q;
  logic [8:0] read_next;
  logic [8:0] write_next;

  assign first_entry = (point_p_q == 9'd0) ? point_s_q : 9'd0;
  assign read_next = (read_entry_q + 9'd1 == point_p_q) ? point_s_q : read_entry_q + 9'd1;
  assign write_next = (write_entry_q + 9'd1 == point_p_q) ? point_s_q : write_entry_q + 9'd1;

  // Loop control
  logic [2:0] state_q;
  logic [2:0] pass_q;
  logic       read_phase_q;
  logic [3:0] drain_q;
  logic       singular_q;
  logic       converged_q;
  logic       issue_read;
  logic       solve_done;
  logic       solve_singular;
  logic       changed;

  assign issue_read = (state_q == StateRead) && !read_phase_q && !read_entry_q[8];

  always_ff @(posedge clk) begin
    if (rst) begin
      state_q <= StateIdle;
      busy_q <= 1'b0;
      pass_q <= 3'd1;
      read_phase_q <= 1'b0;
      drain_q <= 4'd0;
      singular_q <= 1'b0;
      converged_q <= 1'b0;
    end else begin
      case (state_q)
        StateIdle: begin
          if (start) begin
            state_q <= StateClear;
            busy_q <= 1'b1;
            pass_q <= 3'd1;
            singular_q <= 1'b0;
            converged_q <= 1'b0;
          end
        end
        StateClear: begin
          state_q <= StateLoad;
        end
        StateLoad: begin
          state_q <= StateRead;
          read_phase_q <= 1'b0;
        end
        StateRead: begin
          read_phase_q <= !read_phase_q;
          if (read_entry_q[8]) begin
            state_q <= StateDrain;
            drain_q <= 4'd0;
          end
        end
        StateDrain: begin
          drain_q <= drain_q + 4'd1;
          if (drain_q == 4'd8) begin
            state_q <= StateSolveStart;
          end
        end
        StateSolveStart: begin
          state_q <= StateSolveWait;
        end
        StateSolveWait: begin
          if (solve_done) begin
            if (solve_singular) begin
              singular_q <= 1'b1;
              state_q <= StateFinish;
            end else if ((pass_q == 3'd4) || ((pass_q != 3'd1) && !changed)) begin
              converged_q <= (pass_q != 3'd1) && !changed;
              state_q <= StateFinish;
            end else begin
              pass_q <= pass_q + 3'd1;
              state_q <= StateClear;
            end
          end
        end
        default: begin
          busy_q <= 1'b0;
          state_q <= StateIdle;
        end
      endcase
    end
  end

  // Candidate bank port: reads on one cycle, pair records written back on the other
  logic        cand_ce_q;
  logic        cand_we_q;
  logic  [7:0] cand_addr_q;
  logic [63:0] cand_wdata_q;
  logic        point_valid_q;
  logic        record_valid;
  logic [51:0] record;

  always_ff @(posedge clk) begin
    if (rst) begin
      cand_ce_q <= 1'b0;
      cand_we_q <= 1'b0;
      point_valid_q <= 1'b0;
    end else begin
      cand_ce_q <= issue_read || record_valid;
      cand_we_q <= record_valid;
      point_valid_q <= cand_ce_q && !cand_we_q;
    end
  end

  always_ff @(posedge clk) begin
    if (state_q == StateLoad) begin
      read_entry_q <= first_entry;
      write_entry_q <= first_entry;
    end else begin
      if (issue_read) begin
        read_entry_q <= read_next;
      end
      if (record_valid) begin
        write_entry_q <= write_next;
      end
    end

    if (record_valid) begin
      cand_addr_q <= write_entry_q[7:0];
    end else if (issue_read) begin
      cand_addr_q <= read_entry_q[7:0];
    end
  end

  always_ff @(posedge datapath_clk) begin
    if (record_valid) begin
      cand_wdata_q <= {12'd0, record};
    end
  end

  assign cand_ce = cand_ce_q;
  assign cand_we = cand_we_q;
  assign cand_addr = cand_addr_q;
  assign cand_wdata = cand_wdata_q;

  // Pairing unit and refit engine
  logic        offset_load;
  logic [23:0] offset;
  logic        pair_valid;
  logic [34:0] pair_point;
  logic        paired;
  logic  [1:0] slot;
  logic signed [13:0] residual;
  logic signed [11:0] normal_x;
  logic signed [11:0] normal_y;
  logic        accumulate;
  logic  [8:0] inlier_count;
  logic  [7:0] rms;

  assign offset_load = (state_q == StateLoad);

  aln_pair_unit u_pair_unit (
    .clk           (datapath_clk),
    .rst           (rst),
    .offset_load   (offset_load),
    .offset        (offset),
    .capture_limit (capture_limit_q),
    .point_valid   (point_valid_q),
    .cand_rdata    (cand_rdata),
    .bin_ce        (bin_ce),
    .bin_addr      (bin_addr),
    .bin_rdata     (bin_rdata),
    .count_bin     (count_bin),
    .count_value   (count_value),
    .pair_valid    (pair_valid),
    .pair_point    (pair_point),
    .paired        (paired),
    .slot          (slot),
    .residual      (residual),
    .normal_x      (normal_x),
    .normal_y      (normal_y)
  );

  aln_refit u_refit (
    .clk          (datapath_clk),
    .rst          (rst),
    .tile_start   ((state_q == StateClear) && (pass_q == 3'd1)),
    .pass_start   (state_q == StateClear),
    .first_pass   (pass_q == 3'd1),
    .k            (k_q),
    .pair_valid   (pair_valid),
    .pair_point   (pair_point),
    .paired       (paired),
    .slot         (slot),
    .residual     (residual),
    .normal_x     (normal_x),
    .normal_y     (normal_y),
    .record_valid (record_valid),
    .record       (record),
    .accumulate   (accumulate),
    .changed      (changed),
    .inlier_count (inlier_count),
    .solve_start  (state_q == StateSolveStart),
    .solve_done   (solve_done),
    .singular     (solve_singular),
    .offset       (offset),
    .rms          (rms)
  );

  // Result beat, held until taken
  logic        res_valid_q;
  logic [63:0] res_data_q;

  always_ff @(posedge clk) begin
    if (rst) begin
      res_valid_q <= 1'b0;
    end else if (state_q == StateFinish) begin
      res_valid_q <= 1'b1;
    end else if (res_ready) begin
      res_valid_q <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (state_q == StateFinish) begin
      res_data_q <= {tile_q, status_q, singular_q, converged_q, pass_q, rms, inlier_count,
                     {4{offset[23]}}, offset[23:12], {4{offset[11]}}, offset[11:0]};
    end
  end

  assign busy = busy_q;
  assign bank_release = (state_q == StateFinish);
  assign res_valid = res_valid_q;
  assign res_data = res_data_q;

`ifndef SYNTHESIS
  // Check that every accumulator update lands within 11 cycles of its read address
  logic [9:0] read_age_q;
  int         overdue_q;
  int         outstanding_q;
  int         overdue_next;
  int         outstanding_next;

  assign overdue_next = overdue_q + int'(read_age_q[9]) - int'(accumulate);
  assign outstanding_next = outstanding_q + int'(cand_ce_q && !cand_we_q) - int'(accumulate);

  always_ff @(posedge clk) begin
    if (rst) begin
      read_age_q <= 10'd0;
      overdue_q <= 0;
      outstanding_q <= 0;
    end else begin
      read_age_q <= {read_age_q[8:0], cand_ce_q && !cand_we_q};
      overdue_q <= overdue_next;
      outstanding_q <= outstanding_next;
    end
  end

  // Skip the checks while the reset is still unknown at power-up
  always_ff @(posedge clk) begin
    if (rst == 1'b0) begin
      assert (overdue_next <= 0)
        else $error("accumulator update later than 11 cycles after its read");
      assert (outstanding_next >= 0)
        else $error("accumulator update without a read");
      assert (!(issue_read && record_valid))
        else $error("read and write-back in one cycle");
      assert (!(start && (busy_q || res_valid_q)))
        else $error("start while the loop or its result is busy");
    end
  end
`endif

endmodule
