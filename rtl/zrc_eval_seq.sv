module zrc_eval_seq #(
  parameter int LANES = 16
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         tile_fitted,
  output logic         eval_req,
  output logic [7:0]   eval_addr,
  input  logic         eval_grant,
  output logic         slot_release,
  input  logic         cw_req,
  input  logic [7:0]   cw_addr,
  // verilator lint_off UNUSEDSIGNAL
  input  logic [127:0] cw_data,
  // verilator lint_on UNUSEDSIGNAL
  output logic         cw_grant,
  input  logic         pr_req,
  input  logic [7:0]   pr_addr,
  output logic         pr_grant,
  input  logic         pr_skip,
  output logic [127:0] cand_rdata,
  output logic         stage_load,
  output logic         q1_valid,
  output logic         q1_first,
  output logic         q2_valid,
  output logic         q2_first,
  output logic [1:0]   q2_pair,
  output logic         q2_half,
  output logic         e1_valid,
  output logic         e1_first,
  output logic         e1_last,
  output logic [1:0]   e1_pair,
  output logic         e1_half,
  output logic [3:0]   e1_cand,
  output logic [3:0]   e1_sslot,
  output logic         e2_valid,
  output logic         e2_first,
  output logic         e2_last,
  output logic [1:0]   e2_pair,
  output logic         e2_half,
  output logic [3:0]   e2_cand,
  output logic [3:0]   e2_sslot
);

  localparam int READS = 64 / LANES;
  localparam int READ_BITS = $clog2(READS);

  logic [4:0] fitted_count;
  logic [5:0] depth_slot;
  logic [3:0] search_slot;
  logic [3:0] candidate;
  logic [READ_BITS-1:0] read_index;
  logic plane_own;
  logic plane_next;
  logic active;
  logic next_tile;
  logic last_candidate;
  logic last_read;
  logic second_done;
  logic plane_own_req;
  logic plane_next_req;
  logic plane_req;
  logic plane_pending;
  logic first_ready;
  logic [3:0] plane_candidate;
  logic [3:0] plane_search_slot;
  logic [1:0] pair;
  logic candidate_done;
  logic tile_done;

  // position of the next read
  assign active = fitted_count != 5'd0;
  assign next_tile = fitted_count > 5'd1;
  assign last_candidate = candidate == 4'd15;
  assign last_read = read_index == READ_BITS'(READS - 1);
  assign second_done = read_index >= READ_BITS'(2);

  if (READS == 4) begin : g_pairs
    assign pair = read_index;
  end else begin : g_halves
    assign pair = read_index[2:1];
  end

  // plane reads: a candidate's own plane is read when its tile becomes active,
  // the next candidate's once two reads of this one are granted
  assign plane_own_req = active & ~plane_own;
  assign plane_next_req = plane_own & ~plane_next & second_done & (~last_candidate | next_tile);
  assign plane_req = plane_own_req | plane_next_req;
  assign plane_candidate = plane_own_req ? candidate : candidate + 4'd1;
  assign plane_search_slot = (plane_next_req & last_candidate) ? search_slot + 4'd1 : search_slot;

  // The broadcast takes the plane when the first read leaves q1, so a first
  // read waits until its plane read is at least two cycles old. Only an own
  // plane read or a late read of the next tile's first plane makes it wait.
  assign first_ready = plane_own & ~plane_pending;

  // depth reads
  assign eval_req = active & (first_ready | (read_index != '0));
  assign eval_addr = {depth_slot, pair};
  assign candidate_done = eval_grant & last_read;
  assign tile_done = candidate_done & last_candidate;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fitted_count <= '0;
      depth_slot <= '0;
      search_slot <= '0;
      candidate <= '0;
      read_index <= '0;
      plane_own <= 1'b0;
      plane_next <= 1'b0;
      slot_release <= 1'b0;
    end else begin
      fitted_count <= fitted_count + 5'(tile_fitted) - 5'(tile_done);
      slot_release <= tile_done;

      if (eval_grant) begin
        read_index <= read_index + READ_BITS'(1);
      end

      if (candidate_done) begin
        candidate <= candidate + 4'd1;
      end

      if (tile_done) begin
        depth_slot <= depth_slot + 6'd1;
        search_slot <= search_slot + 4'd1;
      end

      if (candidate_done) begin
        plane_own <= plane_next | plane_next_req;
        plane_next <= 1'b0;
      end else begin
        plane_own <= plane_own | plane_own_req;
        plane_next <= plane_next | plane_next_req;
      end
    end
  end

  // read tags, each valid while its read is in one place: q1 in the depth port
  // request register, q2 in the macro, e1 in R1 and e2 in R2
  logic q1_last;
  logic [1:0] q1_pair;
  logic [3:0] q1_candidate;
  logic [3:0] q1_search_slot;
  logic q2_last;
  logic [3:0] q2_candidate;
  logic [3:0] q2_search_slot;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      q1_valid <= 1'b0;
      q2_valid <= 1'b0;
      e1_valid <= 1'b0;
      e2_valid <= 1'b0;
    end else begin
      q1_valid <= eval_grant;
      q2_valid <= q1_valid;
      e1_valid <= q2_valid;
      e2_valid <= e1_valid;
    end
  end

  always_ff @(posedge clk) begin
    q1_first <= read_index == '0;
    q1_last <= last_read;
    q1_pair <= pair;
    q1_candidate <= candidate;
    q1_search_slot <= search_slot;
    q2_first <= q1_first;
    q2_last <= q1_last;
    q2_pair <= q1_pair;
    q2_candidate <= q1_candidate;
    q2_search_slot <= q1_search_slot;
    e1_first <= q2_first;
    e1_last <= q2_last;
    e1_pair <= q2_pair;
    e1_cand <= q2_candidate;
    e1_sslot <= q2_search_slot;
    e2_first <= e1_first;
    e2_last <= e1_last;
    e2_pair <= e1_pair;
    e2_cand <= e1_cand;
    e2_sslot <= e1_sslot;
  end

  if (READS == 4) begin : g_no_half
    assign q2_half = 1'b0;
    assign e1_half = 1'b0;
    assign e2_half = 1'b0;
  end else begin : g_half
    logic q1_half;

    always_ff @(posedge clk) begin
      q1_half <= read_index[0];
      q2_half <= q1_half;
      e1_half <= q2_half;
      e2_half <= e1_half;
    end
  end

  // candidate port: evaluation read, then packer read, then fitter write
  logic port_any;
  logic [7:0] port_addr;
  logic ram_ce;
  logic ram_we;
  logic [7:0] ram_addr;
  logic [104:0] ram_wdata;
  logic address_clk;
  logic wdata_clk;
  logic macro_ce;

  assign pr_grant = pr_req & ~plane_req;
  assign cw_grant = cw_req & ~plane_req & ~pr_req;
  assign port_any = plane_req | pr_req | cw_req;

  always_comb begin
    if (plane_req) begin
      port_addr = {plane_search_slot, plane_candidate};
    end else if (pr_req) begin
      port_addr = pr_addr;
    end else begin
      port_addr = cw_addr;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ram_ce <= 1'b0;
      ram_we <= 1'b0;
      plane_pending <= 1'b0;
      stage_load <= 1'b0;
    end else begin
      ram_ce <= port_any;
      ram_we <= cw_grant;
      plane_pending <= plane_req;
      stage_load <= plane_pending;
    end
  end

  zrc_clock_gate u_address_gate (
    .clk(clk),
    .en(port_any | ~rst_n),
    .test_en(scan_en),
    .gclk(address_clk)
  );

  always_ff @(posedge address_clk) begin
    ram_addr <= port_addr;
  end

  // entry bits 127:105 are always 0
  zrc_clock_gate u_wdata_gate (
    .clk(clk),
    .en(cw_grant | ~rst_n),
    .test_en(scan_en),
    .gclk(wdata_clk)
  );

  always_ff @(posedge wdata_clk) begin
    ram_wdata <= cw_data[104:0];
  end

  // a packer read whose entry goes unused keeps its port cycle, macro idle
  assign macro_ce = ram_ce & ~pr_skip;

  zrc_sram_256x128 u_cand_ram (
    .clk(clk),
    .scan_en(scan_en),
    .ce(macro_ce),
    .we(ram_we),
    .addr(ram_addr),
    .wdata({23'd0, ram_wdata}),
    .rdata(cand_rdata)
  );

  // checks
  assert property (@(posedge clk) disable iff (!rst_n || scan_en) eval_grant |-> eval_req);
  assert property (@(posedge clk) disable iff (!rst_n || scan_en) eval_grant && read_index == '0 |-> plane_own && !plane_pending);
  assert property (@(posedge clk) disable iff (!rst_n || scan_en) tile_fitted |-> fitted_count < 5'd16);
  assert property (@(posedge clk) disable iff (!rst_n || scan_en) pr_skip |-> ram_ce && !ram_we);

endmodule
