// Point compactor

module aln_compactor (
  input  logic          clk,
  input  logic          rst,
  input  logic          scan_en,

  // Steps from the extractor
  input  logic          grp_valid,
  input  logic          grp_parity,
  input  logic [7:0]    grp_point,
  input  logic [7:0]    grp_axis,
  input  logic [8*13-1:0] grp_x,
  input  logic [8*13-1:0] grp_y,
  input  logic [8*8-1:0]  grp_w,
  input  logic          grp_tile_end,

  // Stall of the extractor and the pixel port
  output logic          stall,

  // Candidate bank write port
  output logic          cand_we,
  output logic [7:0]    cand_addr,
  output logic [63:0]   cand_wdata,
  output logic          cand_parity,

  // Tile done
  output logic          compact_done,
  output logic          done_parity,
  output logic [8:0]    done_p,
  output logic [8:0]    done_s,
  output logic          done_dropped,
  output logic [3:0]    drop_count
);

  localparam int DEPTH = 32;
  localparam int FULL_STEP_LIMIT = DEPTH - 8;
  localparam logic [6:0] STALL_BUDGET = 7'd96;

  // Queue entry: axis, weight, dominant-axis position, other axis in pixels
  typedef struct packed {
    logic        axis;
    logic [7:0]  weight;
    logic [12:0] major;
    logic [8:0]  minor;
  } entry_t;

  logic   stall_q;
  logic   fire;
  logic   end_fire;
  logic   op;
  entry_t step_entry [8];

  assign fire     = grp_valid && !stall_q;
  assign end_fire = grp_tile_end && !stall_q;
  assign op       = fire || end_fire || stall_q;

  for (genvar j = 0; j < 8; j++) begin : g_entry
    logic [12:0] x;
    logic [12:0] y;

    assign x = grp_x[13*j +: 13];
    assign y = grp_y[13*j +: 13];
    assign step_entry[j].axis   = grp_axis[j];
    assign step_entry[j].weight = grp_w[8*j +: 8];
    assign step_entry[j].major  = grp_axis[j] ? y : x;
    assign step_entry[j].minor  = grp_axis[j] ? x[12:4] : y[12:4];
  end

  // Rank the step's points in column order
  logic [2:0] rank [8];
  logic [3:0] point_count;

  always_comb begin
    logic [3:0] running;
    running = 4'd0;
    for (int j = 0; j < 8; j++) begin
      rank[j] = running[2:0];
      running = running + 4'(grp_point[j]);
    end
    point_count = running;
  end

  // Track the queue as the step sequence leaves it
  logic [5:0] occupancy_q;
  logic [6:0] budget_q;
  logic [4:0] tail_q;
  logic       pop;
  logic [5:0] after_pop;
  logic [5:0] free;
  logic [7:0] keep;
  logic [3:0] kept;
  logic [3:0] step_dropped;
  logic [5:0] occupancy_step;

  logic end_fire_only;

  assign end_fire_only = end_fire && !fire;
  assign pop       = op && !end_fire_only && occupancy_q != 6'd0;
  assign after_pop = occupancy_q - 6'(pop);
  assign free      = 6'(DEPTH) - after_pop;

  always_comb begin
    kept = 4'd0;
    for (int j = 0; j < 8; j++) begin
      keep[j] = fire && grp_point[j] && 6'(rank[j]) < free;
      kept = kept + 4'(keep[j]);
    end
  end

  assign step_dropped   = (fire ? point_count : 4'd0) - kept;
  assign occupancy_step = after_pop + 6'(kept);

  // Hold the pixel stream while a full step would not fit
  logic [5:0] occupancy_next;
  logic [6:0] budget_next;
  logic       stall_next;

  always_comb begin
    occupancy_next = occupancy_q;
    budget_next = budget_q;
    stall_next = 1'b0;
    if (end_fire) begin
      occupancy_next = 6'd0;
      budget_next = STALL_BUDGET;
    end else if (fire) begin
      occupancy_next = occupancy_step;
      stall_next = occupancy_step > 6'(FULL_STEP_LIMIT) && budget_q != 7'd0;
    end else if (stall_q) begin
      occupancy_next = after_pop;
      budget_next = budget_q - 7'd1;
      stall_next = after_pop > 6'(FULL_STEP_LIMIT) && budget_q != 7'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      occupancy_q <= 6'd0;
      budget_q <= STALL_BUDGET;
      tail_q <= 5'd0;
      stall_q <= 1'b0;
    end else begin
      occupancy_q <= occupancy_next;
      budget_q <= budget_next;
      tail_q <= tail_q + 5'(kept);
      stall_q <= stall_next;
    end
  end

  assign stall = stall_q;

  // Rotate the kept points to the queue tail
  entry_t      slot [8];
  logic [31:0] write_mask;

  always_comb begin
    for (int k = 0; k < 8; k++) begin
      slot[k] = '0;
      for (int j = 0; j < 8; j++) begin
        if (keep[j] && 3'(tail_q[2:0] + rank[j]) == 3'(k)) begin
          slot[k] = slot[k] | step_entry[j];
        end
      end
    end
    for (int i = 0; i < DEPTH; i++) begin
      write_mask[i] = 5'(5'(i) - tail_q) < {1'b0, kept};
    end
  end

  logic        op_pop_q;
  logic        op_end_q;
  logic        op_parity_q;
  logic [31:0] op_mask_q;
  logic [3:0]  op_dropped_q;
  logic [3:0]  op_kept_q;
  entry_t      op_slot_q [8];

  always_ff @(posedge clk) begin
    if (rst) begin
      op_pop_q <= 1'b0;
      op_end_q <= 1'b0;
      op_mask_q <= '0;
      op_dropped_q <= 4'd0;
      op_kept_q <= 4'd0;
    end else begin
      op_pop_q <= pop;
      op_end_q <= end_fire;
      op_mask_q <= write_mask & {32{fire}};
      op_dropped_q <= step_dropped;
      op_kept_q <= kept;
    end
  end

  always_ff @(posedge clk) begin
    if (op) begin
      op_parity_q <= grp_parity;
    end
  end

  // The slots are read only through a queue write in the next cycle, which
  // needs a step with a point in this one, so they are clocked only then.
  logic slot_load;
  logic slot_clk;

  assign slot_load = fire && grp_point != 8'd0;

  aln_clock_gate u_slot_gate (
    .clk         (clk),
    .enable      (slot_load),
    .test_enable (scan_en),
    .gated_clk   (slot_clk)
  );

  always_ff @(posedge slot_clk) begin
    for (int k = 0; k < 8; k++) begin
      op_slot_q[k] <= slot[k];
    end
  end

  // Point queue; each entry is written from one fixed slot
  entry_t     queue [DEPTH];
  logic [4:0] head_q;
  logic [5:0] count_q;
  logic       drain_q;
  logic       take;
  logic       drain_end;

  assign take      = op_pop_q || (drain_q && count_q != 6'd0);
  assign drain_end = drain_q && count_q == 6'd0;

  // Each entry is clocked only in a cycle that writes it
  // The entries are registers of their own, not an array written from 32
  // processes, which the RTL reader would take as a memory with 32 clocks.
  for (genvar i = 0; i < DEPTH; i++) begin : g_queue
    logic   entry_clk;
    entry_t entry_q;

    aln_clock_gate u_clock_gate (
      .clk         (clk),
      .enable      (op_mask_q[i]),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      entry_q <= op_slot_q[i % 8];
    end

    assign queue[i] = entry_q;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      head_q <= 5'd0;
      count_q <= 6'd0;
      drain_q <= 1'b0;
    end else begin
      head_q <= head_q + 5'(take);
      count_q <= count_q - 6'(take) + 6'(op_kept_q);
      if (op_end_q) begin
        drain_q <= 1'b1;
      end else if (drain_end) begin
        drain_q <= 1'b0;
      end
    end
  end

  // Read the oldest entry
  logic   out_valid_q;
  logic   out_end_q;
  logic   out_parity_q;
  entry_t out_entry_q;

  always_ff @(posedge clk) begin
    if (rst) begin
      out_valid_q <= 1'b0;
      out_end_q <= 1'b0;
    end else begin
      out_valid_q <= take;
      out_end_q <= drain_end;
    end
  end

  always_ff @(posedge clk) begin
    out_parity_q <= op_parity_q;
  end

  // The entry is read only while out_valid_q is set, so it is clocked only
  // on a take.
  logic entry_clk;

  aln_clock_gate u_entry_gate (
    .clk         (clk),
    .enable      (take),
    .test_enable (scan_en),
    .gated_clk   (entry_clk)
  );

  always_ff @(posedge entry_clk) begin
    out_entry_q <= queue[head_q];
  end

  // Mark the first point of each axis in each 64 x 32 px region
  logic [12:0] out_x;
  logic [12:0] out_y;
  logic [7:0]  out_region;

  assign out_x = out_entry_q.axis ? {out_entry_q.minor, 4'd0} : out_entry_q.major;
  assign out_y = out_entry_q.axis ? out_entry_q.major : {out_entry_q.minor, 4'd0};
  assign out_region = {out_entry_q.axis, out_y[12:9], out_x[12:10]};

  logic [255:0] seen_q;
  logic         class_valid_q;
  logic         class_end_q;
  logic         class_primary_q;
  logic [33:0]  class_record_q;
  logic         class_parity_q;

  // The region flags change only on a reset, a tile end or a point, and the
  // gate opens on each, the core reset included.
  logic seen_clk;

  aln_clock_gate u_seen_gate (
    .clk         (clk),
    .enable      (rst || class_end_q || out_valid_q),
    .test_enable (scan_en),
    .gated_clk   (seen_clk)
  );

  always_ff @(posedge seen_clk) begin
    if (rst || class_end_q) begin
      seen_q <= '0;
    end else if (out_valid_q) begin
      seen_q[out_region] <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      class_valid_q <= 1'b0;
      class_end_q <= 1'b0;
    end else begin
      class_valid_q <= out_valid_q;
      class_end_q <= out_end_q;
    end
  end

  always_ff @(posedge clk) begin
    class_parity_q <= out_parity_q;
  end

  // The class and the record are read only while class_valid_q is set, so
  // they are clocked only with a point.
  logic class_clk;

  aln_clock_gate u_class_gate (
    .clk         (clk),
    .enable      (out_valid_q),
    .test_enable (scan_en),
    .gated_clk   (class_clk)
  );

  always_ff @(posedge class_clk) begin
    class_primary_q <= !seen_q[out_region];
    class_record_q <= {out_entry_q.weight, out_y, out_x};
  end

  // Place primaries from the bottom and surplus from the top
  logic [8:0] primary_q;
  logic [8:0] surplus_q;
  logic       full;
  logic       write;
  logic       drop;
  logic [8:0] primary_next;
  logic [8:0] surplus_next;
  logic [7:0] write_address;

  assign full = primary_q == surplus_q;
  assign write = class_valid_q && (class_primary_q || !full);
  assign drop = class_valid_q && !class_primary_q && full;
  assign write_address = class_primary_q ? primary_q[7:0] : 8'(surplus_q - 9'd1);

  always_comb begin
    primary_next = primary_q;
    surplus_next = surplus_q;
    if (class_valid_q && class_primary_q) begin
      primary_next = primary_q + 9'd1;
      if (full) begin
        surplus_next = surplus_q + 9'd1;
      end
    end else if (write) begin
      surplus_next = surplus_q - 9'd1;
    end
  end

  // Queue drops of a tile come before its last point reaches this stage
  logic tile_dropped_q;
  logic any_drop;

  assign any_drop = drop || op_dropped_q != 4'd0;

  always_ff @(posedge clk) begin
    if (rst || class_end_q) begin
      primary_q <= 9'd0;
      surplus_q <= 9'd256;
      tile_dropped_q <= 1'b0;
    end else begin
      primary_q <= primary_next;
      surplus_q <= surplus_next;
      tile_dropped_q <= tile_dropped_q || any_drop;
    end
  end

  // Register the write and the drop count
  logic        cand_we_q;
  logic [7:0]  cand_addr_q;
  logic [63:0] cand_wdata_q;
  logic        cand_parity_q;
  logic [3:0]  drop_count_q;

  always_ff @(posedge clk) begin
    if (rst) begin
      cand_we_q <= 1'b0;
      drop_count_q <= 4'd0;
    end else begin
      cand_we_q <= write;
      drop_count_q <= op_dropped_q + 4'(drop);
    end
  end

  always_ff @(posedge clk) begin
    cand_parity_q <= class_parity_q;
  end

  // The address and data are read only with cand_we_q, so they are clocked
  // only on a write.
  logic write_clk;

  aln_clock_gate u_write_gate (
    .clk         (clk),
    .enable      (write),
    .test_enable (scan_en),
    .gated_clk   (write_clk)
  );

  always_ff @(posedge write_clk) begin
    cand_addr_q <= write_address;
    cand_wdata_q <= {30'd0, class_record_q};
  end

  assign cand_we = cand_we_q;
  assign cand_addr = cand_addr_q;
  assign cand_wdata = cand_wdata_q;
  assign cand_parity = cand_parity_q;
  assign drop_count = drop_count_q;

  // Signal the tile once its last write is done
  logic       finish_q;
  logic       finish_parity_q;
  logic [8:0] finish_p_q;
  logic [8:0] finish_s_q;
  logic       finish_dropped_q;
  logic       done_q;
  logic       done_parity_q;
  logic [8:0] done_p_q;
  logic [8:0] done_s_q;
  logic       done_dropped_q;

  always_ff @(posedge clk) begin
    if (rst) begin
      finish_q <= 1'b0;
      done_q <= 1'b0;
    end else begin
      finish_q <= class_end_q;
      done_q <= finish_q;
    end
  end

  always_ff @(posedge clk) begin
    if (class_end_q) begin
      finish_parity_q <= class_parity_q;
      finish_p_q <= primary_next;
      finish_s_q <= surplus_next;
      finish_dropped_q <= tile_dropped_q || any_drop;
    end
    done_parity_q <= finish_parity_q;
    done_p_q <= finish_p_q;
    done_s_q <= finish_s_q;
    done_dropped_q <= finish_dropped_q;
  end

  assign compact_done = done_q;
  assign done_parity = done_parity_q;
  assign done_p = done_p_q;
  assign done_s = done_s_q;
  assign done_dropped = done_dropped_q;

`ifndef SYNTHESIS
  // The next tile's first point comes long after this tile's queue has
  // emptied, so an append never meets the drain
  always_ff @(posedge clk) begin
    if (!rst) begin
      assert (!(drain_q && op_mask_q != 32'd0))
        else $error("compactor: a step reached the queue while it drained");
      assert (count_q <= 6'(DEPTH))
        else $error("compactor: queue overflow");
    end
  end
`endif

endmodule
