module zrc_mask_acc #(
  parameter int LANES = 16
) (
  input  logic              clk,
  input  logic              rst_n,
  input  logic              scan_en,
  input  logic [LANES-1:0]  match,
  input  logic              e2_valid,
  // verilator lint_off UNUSEDSIGNAL
  input  logic              e2_first,
  input  logic              e2_half,
  // verilator lint_on UNUSEDSIGNAL
  input  logic              e2_last,
  input  logic [1:0]        e2_pair,
  input  logic [3:0]        e2_cand,
  input  logic [3:0]        e2_sslot,
  input  logic              bc_valid,
  input  logic              sr_req,
  input  logic [7:0]        sr_addr,
  output logic              sr_grant,
  output logic [63:0]       mask_rdata,
  output logic              tile_masked
);

  // a read fills one group of LANES mask bits: row pair p at 16 lanes, row 2p+h at 8
  localparam int GROUPS = 64 / LANES;
  localparam int GROUP_BITS = $clog2(GROUPS);
  localparam int TAG_STAGES = 5;

  logic [GROUP_BITS-1:0] e2_group;

  if (GROUPS == 4) begin : g_pairs
    assign e2_group = e2_pair;
  end else begin : g_rows
    assign e2_group = {e2_pair, e2_half};
  end

  // tag delay line beside R5 to R7 and the two match delays
  logic [TAG_STAGES-1:0] tag_valid;
  logic [TAG_STAGES-1:0] tag_last;
  logic [TAG_STAGES-1:0] tag_plane;
  logic [GROUP_BITS-1:0] tag_group [TAG_STAGES];
  logic [7:0] tag_addr [TAG_STAGES];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tag_valid <= '0;
    end else begin
      tag_valid <= {tag_valid[TAG_STAGES-2:0], e2_valid};
    end
  end

  always_ff @(posedge clk) begin
    tag_last <= {tag_last[TAG_STAGES-2:0], e2_last};
    tag_plane <= {tag_plane[TAG_STAGES-2:0], bc_valid};
    tag_group[0] <= e2_group;
    tag_addr[0] <= {e2_sslot, e2_cand};
    for (int s = 1; s < TAG_STAGES; s++) begin
      tag_group[s] <= tag_group[s-1];
      tag_addr[s] <= tag_addr[s-1];
    end
  end

  // R8 accumulator, one gated group a read
  logic [LANES-1:0] placed;
  logic [63:0] r8_mask;
  logic r8_write;
  logic [7:0] r8_addr;

  assign placed = match & {LANES{tag_plane[TAG_STAGES-1]}};

  for (genvar g = 0; g < GROUPS; g++) begin : g_group

    logic group_clk;
    logic [LANES-1:0] r8_group;

    zrc_clock_gate u_group_gate (
      .clk(clk),
      .en((tag_valid[TAG_STAGES-1] & (tag_group[TAG_STAGES-1] == GROUP_BITS'(g))) | ~rst_n),
      .test_en(scan_en),
      .gclk(group_clk)
    );

    always_ff @(posedge group_clk) begin
      r8_group <= placed;
    end

    assign r8_mask[LANES*g+LANES-1:LANES*g] = r8_group;

  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      r8_write <= 1'b0;
    end else begin
      r8_write <= tag_valid[TAG_STAGES-1] & tag_last[TAG_STAGES-1];
    end
  end

  always_ff @(posedge clk) begin
    r8_addr <= tag_addr[TAG_STAGES-1];
  end

  // R9 and R10 transport
  logic r9_valid;
  logic [7:0] r9_addr;
  logic [63:0] r9_mask;
  logic r10_valid;
  logic [7:0] r10_addr;
  logic [63:0] r10_mask;
  logic r9_clk;
  logic r10_clk;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      r9_valid <= 1'b0;
      r10_valid <= 1'b0;
    end else begin
      r9_valid <= r8_write;
      r10_valid <= r9_valid;
    end
  end

  zrc_clock_gate u_r9_gate (
    .clk(clk),
    .en(r8_write | ~rst_n),
    .test_en(scan_en),
    .gclk(r9_clk)
  );

  always_ff @(posedge r9_clk) begin
    r9_addr <= r8_addr;
    r9_mask <= r8_mask;
  end

  zrc_clock_gate u_r10_gate (
    .clk(clk),
    .en(r9_valid | ~rst_n),
    .test_en(scan_en),
    .gclk(r10_clk)
  );

  always_ff @(posedge r10_clk) begin
    r10_addr <= r9_addr;
    r10_mask <= r9_mask;
  end

  // R11 mask port request: a booked write, else a selector read
  logic r11_ce;
  logic r11_we;
  logic [7:0] r11_addr;
  logic [63:0] r11_wdata;
  logic address_clk;
  logic wdata_clk;

  assign sr_grant = sr_req & ~r10_valid;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      r11_ce <= 1'b0;
      r11_we <= 1'b0;
      tile_masked <= 1'b0;
    end else begin
      r11_ce <= r10_valid | sr_grant;
      r11_we <= r10_valid;
      tile_masked <= r10_valid & (r10_addr[3:0] == 4'd15);
    end
  end

  zrc_clock_gate u_address_gate (
    .clk(clk),
    .en(r10_valid | sr_grant | ~rst_n),
    .test_en(scan_en),
    .gclk(address_clk)
  );

  always_ff @(posedge address_clk) begin
    r11_addr <= r10_valid ? r10_addr : sr_addr;
  end

  zrc_clock_gate u_wdata_gate (
    .clk(clk),
    .en(r10_valid | ~rst_n),
    .test_en(scan_en),
    .gclk(wdata_clk)
  );

  always_ff @(posedge wdata_clk) begin
    r11_wdata <= r10_mask;
  end

  zrc_sram_256x64 u_mask_ram (
    .clk(clk),
    .scan_en(scan_en),
    .ce(r11_ce),
    .we(r11_we),
    .addr(r11_addr),
    .wdata(r11_wdata),
    .rdata(mask_rdata)
  );

  // the port never takes a read and a write in one cycle
  assert property (@(posedge clk) disable iff (!rst_n || scan_en) !(r10_valid & sr_grant));

endmodule
