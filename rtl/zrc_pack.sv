module zrc_pack (
  input  logic         clk,
  input  logic         pin_rst_n,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         res_valid,
  input  logic [3:0]   res_sslot,
  input  logic [2:0]   res_count,
  input  logic         res_full,
  input  logic [15:0]  res_choice,
  input  logic [127:0] res_map,
  output logic         res_ready,
  output logic         pr_req,
  output logic [7:0]   pr_addr,
  input  logic         pr_grant,
  output logic         pr_skip,
  // verilator lint_off UNUSEDSIGNAL
  input  logic [127:0] cand_rdata,
  // verilator lint_on UNUSEDSIGNAL
  output logic         sslot_release,
  output logic         meta_valid,
  output logic [127:0] meta_data,
  output logic         meta_last,
  input  logic         meta_ready
);

  // The selector holds its result until the record has left the packer, so
  // the choices and the pixel map are read from it and not copied.
  logic busy;
  logic [2:0] read_index;
  logic read_granted;
  logic read_valid1;
  logic read_valid2;
  logic [1:0] read_slot1;
  logic [1:0] read_slot2;
  logic sending;
  logic [1:0] beat;

  assign pr_req = busy & ~read_index[2];
  assign pr_addr = {res_sslot, res_choice[4*read_index[1:0]+:4]};
  assign read_granted = pr_req & pr_grant;

  // plane entries, zero beyond the count
  logic [83:0] plane [4];
  logic [15:0] tag;
  logic [2:0] limit;
  logic error;
  logic side_clk;

  for (genvar j = 0; j < 4; j++) begin : g_plane

    logic plane_clk;
    logic [83:0] entry;

    zrc_clock_gate u_plane_gate (
      .clk(clk),
      .en((read_valid2 & (read_slot2 == 2'(j))) | ~rst_n),
      .test_en(scan_en),
      .gclk(plane_clk)
    );

    always_ff @(posedge plane_clk) begin
      entry <= cand_rdata[83:0] & {84{res_count > 3'(j)}};
    end

    assign plane[j] = entry;

  end

  // A read whose entry the record will not hold leaves the macro idle: a slot
  // beyond the count, or a tile that is not full. Limit and error come from
  // the first entry and are in place only from the third read on.
  assign pr_skip = read_valid1 & (read_slot1 != 2'd0) &
    (~res_full | (res_count <= {1'b0, read_slot1}) | (read_slot1[1] & (error | (res_count > limit))));

  // tag, limit and error from the first entry read
  zrc_clock_gate u_side_gate (
    .clk(clk),
    .en((read_valid2 & (read_slot2 == 2'd0)) | ~rst_n),
    .test_en(scan_en),
    .gclk(side_clk)
  );

  always_ff @(posedge side_clk) begin
    tag <= cand_rdata[100:85];
    limit <= cand_rdata[103:101];
    error <= cand_rdata[104];
  end

  // record
  logic [1:0] status;
  logic compressed;
  logic [2:0] count_field;
  logic [511:0] record;
  logic [127:0] beat_data;
  logic beat_last;
  logic beat_load;
  logic off;

  always_comb begin
    if (error) begin
      status = 2'd2;
    end else if (res_full & (res_count <= limit)) begin
      status = 2'd0;
    end else begin
      status = 2'd1;
    end
  end

  // a tile without a read error whose descriptor left the queue under a plane limit of 0 is sent
  // uncompressed and marked
  assign off = ~error & (limit == 3'd0);

  assign compressed = status == 2'd0;
  assign count_field = compressed ? res_count : 3'd0;
  assign record = {16'd0, plane[3], plane[2], plane[1], plane[0], res_map, 11'd0, count_field, status, tag};

  always_comb begin
    if (!compressed) begin
      beat_data = {106'd0, off, 3'd0, status, tag};
    end else begin
      beat_data = record[128*beat+:128];
    end
  end

  assign beat_last = ~compressed | (beat == 2'd3);
  assign beat_load = sending & (~meta_valid | meta_ready);

  // sequence: four entry reads, then the beats
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      busy <= 1'b0;
      read_index <= '0;
      read_valid1 <= 1'b0;
      read_valid2 <= 1'b0;
      sending <= 1'b0;
      beat <= '0;
      res_ready <= 1'b0;
      sslot_release <= 1'b0;
    end else begin
      read_valid1 <= read_granted;
      read_valid2 <= read_valid1;
      sslot_release <= read_granted & (read_index == 3'd3);
      res_ready <= beat_load & beat_last;

      if (res_valid & ~busy & ~res_ready) begin
        busy <= 1'b1;
      end else if (res_ready) begin
        busy <= 1'b0;
      end

      if (res_ready) begin
        read_index <= '0;
      end else if (read_granted) begin
        read_index <= read_index + 3'd1;
      end

      if (read_valid2 & (read_slot2 == 2'd3)) begin
        sending <= 1'b1;
      end else if (beat_load & beat_last) begin
        sending <= 1'b0;
      end

      if (beat_load) begin
        beat <= beat_last ? 2'd0 : beat + 2'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    read_slot1 <= read_index[1:0];
    read_slot2 <= read_slot1;
  end

  // output register at the pins
  logic output_clk;

  always_ff @(posedge clk) begin
    if (!pin_rst_n || !rst_n) begin
      meta_valid <= 1'b0;
    end else if (beat_load) begin
      meta_valid <= 1'b1;
    end else if (meta_ready) begin
      meta_valid <= 1'b0;
    end
  end

  zrc_clock_gate u_output_gate (
    .clk(clk),
    .en(beat_load | ~rst_n),
    .test_en(scan_en),
    .gclk(output_clk)
  );

  always_ff @(posedge output_clk) begin
    meta_data <= beat_data;
    meta_last <= beat_last;
  end

endmodule
