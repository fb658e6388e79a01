module zrc_select (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         tile_masked,
  output logic         sr_req,
  output logic [7:0]   sr_addr,
  input  logic         sr_grant,
  input  logic [63:0]  mask_rdata,
  output logic         res_valid,
  output logic [3:0]   res_sslot,
  output logic [2:0]   res_count,
  output logic         res_full,
  output logic [15:0]  res_choice,
  output logic [127:0] res_map,
  input  logic         res_ready
);

  logic [4:0] masked_count;
  logic load_active;
  logic load_start;
  logic [4:0] load_index;
  logic [3:0] load_slot;
  logic read_valid1;
  logic read_valid2;
  logic [3:0] read_index1;
  logic [3:0] read_index2;
  logic load_done;
  logic file_full;
  logic round_start;
  logic round_end;
  logic stage_count;
  logic stage_sum;
  logic stage_pick;
  logic stage_merge;
  logic round_active;
  logic [63:0] file [16];
  logic [63:0] covered;

  // a tile whose 16 masks are written is loaded once the file is free
  assign load_start = ~load_active & ~file_full & (masked_count != 5'd0);
  assign load_done = read_valid2 & (read_index2 == 4'd15);
  assign round_active = stage_count | stage_sum | stage_pick | stage_merge;
  assign round_start = file_full & ~round_active & (~res_valid | res_ready);

  // mask reads, in slots left free by booked writes
  assign sr_req = load_active & ~load_index[4];
  assign sr_addr = {load_slot, load_index[3:0]};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      masked_count <= '0;
      load_active <= 1'b0;
      load_index <= '0;
      load_slot <= '0;
      read_valid1 <= 1'b0;
      read_valid2 <= 1'b0;
      file_full <= 1'b0;
    end else begin
      masked_count <= masked_count + 5'(tile_masked) - 5'(load_start);
      read_valid1 <= sr_grant;
      read_valid2 <= read_valid1;

      if (load_start) begin
        load_active <= 1'b1;
      end else if (load_done) begin
        load_active <= 1'b0;
      end

      if (load_start) begin
        load_index <= '0;
      end else if (sr_grant) begin
        load_index <= load_index + 5'd1;
      end

      if (load_done) begin
        file_full <= 1'b1;
      end else if (round_end) begin
        file_full <= 1'b0;
      end

      if (round_end) begin
        load_slot <= load_slot + 4'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    read_index1 <= load_index[3:0];
    read_index2 <= read_index1;
  end

  // local mask file
  for (genvar i = 0; i < 16; i++) begin : g_file

    logic entry_clk;
    logic [63:0] entry;

    zrc_clock_gate u_entry_gate (
      .clk(clk),
      .en((read_valid2 & (read_index2 == 4'(i))) | ~rst_n),
      .test_en(scan_en),
      .gclk(entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      entry <= mask_rdata;
    end

    assign file[i] = entry;

  end

  // round stages: count, sum, pick, merge
  logic stop;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stage_count <= 1'b0;
      stage_sum <= 1'b0;
      stage_pick <= 1'b0;
      stage_merge <= 1'b0;
      res_valid <= 1'b0;
    end else begin
      stage_count <= round_start | (stage_merge & ~stop);
      stage_sum <= stage_count;
      stage_pick <= stage_sum;
      stage_merge <= stage_pick;

      if (round_end) begin
        res_valid <= 1'b1;
      end else if (res_ready) begin
        res_valid <= 1'b0;
      end
    end
  end

  // uncovered pixels of each mask, counted by halves
  logic [5:0] partial [16][2];
  logic count_clk;

  zrc_clock_gate u_count_gate (
    .clk(clk),
    .en(stage_count | ~rst_n),
    .test_en(scan_en),
    .gclk(count_clk)
  );

  always_ff @(posedge count_clk) begin
    for (int i = 0; i < 16; i++) begin
      for (int h = 0; h < 2; h++) begin
        partial[i][h] <= 6'($countones(file[i][32*h+:32] & ~covered[32*h+:32]));
      end
    end
  end

  // gains
  logic [6:0] gain [16];
  logic sum_clk;

  zrc_clock_gate u_sum_gate (
    .clk(clk),
    .en(stage_sum | ~rst_n),
    .test_en(scan_en),
    .gclk(sum_clk)
  );

  always_ff @(posedge sum_clk) begin
    for (int i = 0; i < 16; i++) begin
      gain[i] <= 7'(partial[i][0]) + 7'(partial[i][1]);
    end
  end

  // largest gain, ties to the lower index: one compare a pair of candidates
  logic [15:0] greater [16];
  logic [15:0] best;
  logic any_gain;
  logic [15:0] pick_best;
  logic pick_gain;
  logic pick_clk;

  always_comb begin
    for (int i = 0; i < 16; i++) begin
      greater[i] = '0;
      for (int j = 0; j < i; j++) begin
        greater[i][j] = gain[i] > gain[j];
      end
    end
  end

  always_comb begin
    for (int i = 0; i < 16; i++) begin
      best[i] = 1'b1;
      for (int j = 0; j < i; j++) begin
        best[i] = best[i] & greater[i][j];
      end
      for (int j = i + 1; j < 16; j++) begin
        best[i] = best[i] & ~greater[j][i];
      end
    end
  end

  always_comb begin
    any_gain = 1'b0;
    for (int i = 0; i < 16; i++) begin
      any_gain = any_gain | (gain[i] != 7'd0);
    end
  end

  zrc_clock_gate u_pick_gate (
    .clk(clk),
    .en(stage_pick | ~rst_n),
    .test_en(scan_en),
    .gclk(pick_clk)
  );

  always_ff @(posedge pick_clk) begin
    pick_best <= best;
    pick_gain <= any_gain;
  end

  // merge the chosen mask. With no gain candidate 0 is taken and adds no
  // pixel, so covered and the map stay as they are.
  logic [63:0] chosen;
  logic [63:0] fresh;
  logic [63:0] covered_next;
  logic [3:0] pick_index;
  logic [15:0] choice_next;
  logic [127:0] map_next;
  logic result_clk;

  always_comb begin
    chosen = '0;
    pick_index = '0;
    for (int i = 0; i < 16; i++) begin
      chosen = chosen | (file[i] & {64{pick_best[i]}});
      pick_index = pick_index | (4'(i) & {4{pick_best[i]}});
    end
  end

  assign fresh = chosen & ~covered;
  assign covered_next = covered | chosen;
  assign stop = ~pick_gain | (&covered_next) | (res_count == 3'd3);
  assign round_end = stage_merge & stop;

  always_comb begin
    for (int p = 0; p < 64; p++) begin
      map_next[2*p+:2] = fresh[p] ? res_count[1:0] : res_map[2*p+:2];
    end
  end

  // Each place has its own mux. A part-select written at a variable offset
  // comes out of Yosys as a read at a negative offset, which Verilator gets wrong.
  always_comb begin
    for (int j = 0; j < 4; j++) begin
      choice_next[4*j+:4] = (res_count[1:0] == 2'(j)) ? pick_index : res_choice[4*j+:4];
    end
  end

  zrc_clock_gate u_result_gate (
    .clk(clk),
    .en(round_start | stage_merge | ~rst_n),
    .test_en(scan_en),
    .gclk(result_clk)
  );

  always_ff @(posedge result_clk) begin
    if (round_start) begin
      covered <= '0;
      res_map <= '0;
      res_choice <= '0;
      res_count <= '0;
    end else begin
      covered <= covered_next;
      res_map <= map_next;

      if (pick_gain) begin
        res_choice <= choice_next;
        res_count <= res_count + 3'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (round_start) begin
      res_sslot <= load_slot;
    end

    if (round_end) begin
      res_full <= &covered_next;
    end
  end

  // checks
  assert property (@(posedge clk) disable iff (!rst_n || scan_en) stage_merge |-> $onehot(pick_best));
  assert property (@(posedge clk) disable iff (!rst_n || scan_en) tile_masked |-> masked_count < 5'd16);

endmodule
