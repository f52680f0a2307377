// Point compactor

module aln_compactor (
  input  logic          clk,
  input  logic          rst,

  // Groups from the extractor
  input  logic          grp_valid,
  input  logic [8:0]    grp_row,
  input  logic [5:0]    grp_group,
  input  logic          grp_parity,
  input  logic [7:0]    grp_point,
  input  logic [8*13-1:0] grp_x,
  input  logic [8*13-1:0] grp_y,
  input  logic [8*8-1:0]  grp_w,
  input  logic          grp_tile_end,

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

  // Pick the lowest column and count the rest
  logic [2:0]  pick;
  logic [3:0]  point_count;
  logic        any_point;
  logic        unused_fine_position;

  always_comb begin
    pick = 3'd0;
    point_count = 4'd0;
    for (int j = 7; j >= 0; j--) begin
      if (grp_point[j]) begin
        pick = 3'(j);
      end
    end
    for (int j = 0; j < 8; j++) begin
      point_count = point_count + 4'(grp_point[j]);
    end
  end

  assign any_point = grp_point != 8'd0;
  assign unused_fine_position = ^{grp_row[4:0], grp_group[1:0]};

  logic        pick_valid_q;
  logic        pick_end_q;
  logic [7:0]  pick_bin_q;
  logic [33:0] pick_record_q;
  logic [2:0]  pick_extra_q;
  logic        pick_parity_q;

  always_ff @(posedge clk) begin
    if (rst) begin
      pick_valid_q <= 1'b0;
      pick_end_q <= 1'b0;
      pick_extra_q <= 3'd0;
    end else begin
      pick_valid_q <= grp_valid && any_point;
      pick_end_q <= grp_tile_end;
      pick_extra_q <= (grp_valid && any_point) ? 3'(point_count - 4'd1) : 3'd0;
    end
  end

  always_ff @(posedge clk) begin
    pick_bin_q <= {grp_row[8:5], grp_group[5:2]};
    pick_record_q <= {grp_w[8*pick +: 8], grp_y[13*pick +: 13], grp_x[13*pick +: 13]};
    pick_parity_q <= grp_parity;
  end

  // Mark the first candidate of each pixel bin
  logic [255:0] seen_q;
  logic         class_valid_q;
  logic         class_end_q;
  logic         class_primary_q;
  logic [33:0]  class_record_q;
  logic [2:0]   class_extra_q;
  logic         class_parity_q;

  always_ff @(posedge clk) begin
    if (rst || pick_end_q) begin
      seen_q <= '0;
    end else if (pick_valid_q) begin
      seen_q[pick_bin_q] <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      class_valid_q <= 1'b0;
      class_end_q <= 1'b0;
      class_extra_q <= 3'd0;
    end else begin
      class_valid_q <= pick_valid_q;
      class_end_q <= pick_end_q;
      class_extra_q <= pick_extra_q;
    end
  end

  always_ff @(posedge clk) begin
    class_primary_q <= !seen_q[pick_bin_q];
    class_record_q <= pick_record_q;
    class_parity_q <= pick_parity_q;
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

  logic tile_dropped_q;
  logic any_drop;

  assign any_drop = drop || class_extra_q != 3'd0;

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
      drop_count_q <= 4'(class_extra_q) + 4'(drop);
    end
  end

  always_ff @(posedge clk) begin
    cand_addr_q <= write_address;
    cand_wdata_q <= {30'd0, class_record_q};
    cand_parity_q <= class_parity_q;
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

endmodule
