// Edge-bin loader

module aln_edge_loader (
  input  logic         clk,
  input  logic         rst,
  input  logic         scan_en,

  // Edge stream
  input  logic         edge_valid,
  output logic         edge_ready,
  input  logic [71:0]  edge_data,
  input  logic         edge_last,

  // Ownership
  input  logic         enable,
  input  logic         enable_rise,
  input  logic [1:0]   tile_owned,
  input  logic         next_parity,
  input  logic         release_bank,
  input  logic         release_parity,
  output logic [1:0]   bank_complete,
  output logic [1:0]   bank_dropped,
  output logic         edge_dropped,

  // Edge bank port
  output logic         ram_ce,
  output logic         ram_we,
  output logic         ram_parity,
  output logic [7:0]   ram_addr,
  output logic [255:0] ram_wdata,
  input  logic [255:0] bank0_rdata,
  input  logic [255:0] bank1_rdata,

  // Count lookup for pairing
  input  logic         count_parity,
  input  logic [7:0]   count_bin,
  output logic [2:0]   count_value
);

  // Fill state
  logic         fill_parity_q;
  logic         in_set_q;
  logic [1:0]   full_q;
  logic [1:0]   dropped_q;
  logic         may_take;
  logic         last_taken;
  logic         set_open;
  logic         parity_after;
  logic [1:0]   full_after;
  logic         discard;

  // Port registers and read stage
  logic         port_valid_q;
  logic         port_last_q;
  logic         ready_q;
  logic         reading;
  logic         read_parity;
  logic         read_first;
  logic [7:0]   read_bin_q;
  logic [63:0]  read_record_q;
  logic [2:0]   read_count;
  logic         read_store;
  logic         read_drop;

  // Merge stage
  logic         merge_q;
  logic         merge_parity_q;
  logic         merge_store_q;
  logic [7:0]   merge_bin_q;
  logic [1:0]   merge_slot_q;
  logic [63:0]  merge_record_q;
  logic         forward;
  logic [255:0] merge_base;

  // Write stages
  logic         pending_q;
  logic         pending_parity_q;
  logic [7:0]   pending_bin_q;
  logic         write_q;
  logic         write_parity_q;
  logic [7:0]   write_bin_q;
  logic [255:0] bin_wdata_q;

  // Per-bin counts of both banks
  logic [2:0]   count_q [2][256];
  logic         gated_clk;

  // Take one record every two cycles, and none in the cycle before a write
  assign may_take   = (enable || tile_owned[fill_parity_q]) && (in_set_q || !full_q[fill_parity_q]);
  assign edge_ready = !rst && !reading && !pending_q && may_take;

  // Register the port in every cycle
  // The inputs reach nothing but these flops. A record accepted in one cycle
  // is read in the next, when the registered valid and ready are both set.
  always_ff @(posedge clk) begin
    port_valid_q  <= edge_valid;
    port_last_q   <= edge_last;
    ready_q       <= edge_ready;
    read_bin_q    <= edge_data[71:64];
    read_record_q <= edge_data[63:0];
  end

  assign reading     = port_valid_q && ready_q;
  assign read_parity = fill_parity_q;
  assign read_first  = !in_set_q;

  // Apply the record to the fill state in its read cycle
  assign last_taken   = reading && port_last_q;
  assign set_open     = reading ? !port_last_q : in_set_q;
  assign parity_after = last_taken ? !fill_parity_q : fill_parity_q;

  for (genvar bank = 0; bank < 2; bank++) begin : g_full
    assign full_after[bank] = full_q[bank] || (last_taken && fill_parity_q == bank[0]);
  end

  // Drop every set that no started tile owns when the enable rises
  assign discard = enable_rise && ((set_open && !tile_owned[parity_after]) || |(full_after & ~tile_owned));

  always_ff @(posedge clk) begin
    if (rst) begin
      fill_parity_q <= 1'b0;
      in_set_q      <= 1'b0;
      full_q        <= '0;
    end else begin
      in_set_q      <= set_open;
      fill_parity_q <= parity_after;
      for (int bank = 0; bank < 2; bank++) begin
        if (release_bank && release_parity == bank[0]) begin
          full_q[bank] <= 1'b0;
        end else if (enable_rise && !tile_owned[bank]) begin
          full_q[bank] <= 1'b0;
        end else begin
          full_q[bank] <= full_after[bank];
        end
      end
      if (discard) begin
        in_set_q      <= 1'b0;
        fill_parity_q <= next_parity;
      end
    end
  end

  // Look up the bin's slot; the first record of a set sees cleared counts
  assign read_count = read_first ? 3'd0 : count_q[read_parity][read_bin_q];
  assign read_store = read_record_q[63] && read_count != 3'd4;
  assign read_drop  = reading && read_record_q[63] && read_count == 3'd4;

  always_ff @(posedge clk) begin
    if (rst) begin
      merge_q <= 1'b0;
    end else begin
      merge_q <= reading;
    end
  end

  always_ff @(posedge clk) begin
    if (reading) begin
      merge_parity_q <= read_parity;
      merge_store_q  <= read_store;
      merge_bin_q    <= read_bin_q;
      merge_slot_q   <= read_count[1:0];
      merge_record_q <= read_record_q;
    end
  end

  // Mark each bank's drops for its tile's result
  always_ff @(posedge clk) begin
    if (rst) begin
      dropped_q <= '0;
    end else if (reading && read_first) begin
      dropped_q[read_parity] <= 1'b0;
    end else if (read_drop) begin
      dropped_q[read_parity] <= 1'b1;
    end
  end

  // Gate the counts and the write data
  aln_clock_gate u_clock_gate (
    .clk         (clk),
    .enable      (rst || reading || merge_q),
    .test_enable (scan_en),
    .gated_clk   (gated_clk)
  );

  // Clear a bank's counts at its set's first record, then count stored records
  always_ff @(posedge gated_clk) begin
    for (int bank = 0; bank < 2; bank++) begin
      for (int bin = 0; bin < 256; bin++) begin
        if (rst || (reading && read_first && read_parity == bank[0])) begin
          count_q[bank][bin] <= 3'd0;
        end
      end
    end
    if (!rst && reading && read_store) begin
      count_q[read_parity][read_bin_q] <= read_count + 3'd1;
    end
  end

  // Merge the record into its slot; the word of a write not yet done is taken from the register
  assign forward    = write_q && write_parity_q == merge_parity_q && write_bin_q == merge_bin_q;
  assign merge_base = forward ? bin_wdata_q : (merge_parity_q ? bank1_rdata : bank0_rdata);

  logic [255:0] merged_word;

  for (genvar slot = 0; slot < 4; slot++) begin : g_slot
    assign merged_word[64 * slot +: 64] = merge_slot_q == slot ? merge_record_q : merge_base[64 * slot +: 64];
  end

  always_ff @(posedge gated_clk) begin
    if (merge_q && merge_store_q) begin
      bin_wdata_q <= merged_word;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      pending_q <= 1'b0;
      write_q   <= 1'b0;
    end else begin
      pending_q <= merge_q && merge_store_q;
      write_q   <= pending_q;
    end
  end

  always_ff @(posedge clk) begin
    pending_parity_q <= merge_parity_q;
    pending_bin_q    <= merge_bin_q;
    write_parity_q   <= pending_parity_q;
    write_bin_q      <= pending_bin_q;
  end

  // Drive the bank port
  assign ram_ce     = (reading && read_record_q[63]) || write_q;
  assign ram_we     = write_q;
  assign ram_parity = write_q ? write_parity_q : read_parity;
  assign ram_addr   = write_q ? write_bin_q : read_bin_q;
  assign ram_wdata  = bin_wdata_q;

  // A bank is complete once its last record has left the pipeline
  always_comb begin
    for (int bank = 0; bank < 2; bank++) begin
      bank_complete[bank] = full_q[bank]
                         && !(reading && read_parity == bank[0])
                         && !(merge_q && merge_parity_q == bank[0])
                         && !(pending_q && pending_parity_q == bank[0])
                         && !(write_q && write_parity_q == bank[0]);
    end
  end

  assign bank_dropped = dropped_q;
  assign edge_dropped = read_drop;
  assign count_value  = count_q[count_parity][count_bin];

endmodule
