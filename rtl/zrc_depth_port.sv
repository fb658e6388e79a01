module zrc_depth_port #(
  parameter bit WIDE_STORE = 1'b0
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  input  logic         fill_req,
  input  logic [7:0]   fill_addr,
  input  logic [383:0] fill_wdata,

  input  logic         fit_req,
  input  logic [7:0]   fit_addr,
  output logic         fit_grant,

  input  logic         eval_req,
  input  logic [7:0]   eval_addr,
  output logic         eval_grant,
  input  logic         read_skip,

  output logic [383:0] rd_q
);

  // request register at the macro pins
  logic         port_ce;
  logic         port_we;
  logic [7:0]   port_addr;
  logic [383:0] port_wdata;

  // read register R1
  logic         macro_ce;
  logic         r1_load;
  logic [127:0] macro_rdata [4];

  // fill, then fitter, then evaluation
  assign fit_grant = fit_req & ~fill_req;
  assign eval_grant = eval_req & ~fill_req & ~fit_req;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      port_ce <= 1'b0;
    end else begin
      port_ce <= fill_req | fit_req | eval_req;
    end
  end

  always_ff @(posedge clk) begin
    port_we <= fill_req;
    if (fill_req) begin
      port_addr <= fill_addr;
    end else if (fit_req) begin
      port_addr <= fit_addr;
    end else begin
      port_addr <= eval_addr;
    end
  end

  // an evaluation read of a candidate without a valid plane keeps its port
  // cycle but leaves the macros idle and R1 holding
  assign macro_ce = port_ce & ~read_skip;

  // read data is at the macro pins one cycle after the request register
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      r1_load <= 1'b0;
    end else begin
      r1_load <= port_ce & ~port_we & ~read_skip;
    end
  end

  // write data and R1, gated by channel: macros 0 and 1 hold x 0 to 3, macros 2 and 3 hold x 4 to 7
  for (genvar h = 0; h < 2; h++) begin : g_channel
    logic         wdata_clk;
    logic         r1_clk;
    logic [191:0] wdata_q;
    logic [95:0]  r1_row_even;
    logic [95:0]  r1_row_odd;

    zrc_clock_gate u_wdata_gate (
      .clk     (clk),
      .en      (fill_req | ~rst_n),
      .test_en (scan_en),
      .gclk    (wdata_clk)
    );

    always_ff @(posedge wdata_clk) begin
      wdata_q <= fill_wdata[192 * h +: 192];
    end

    assign port_wdata[192 * h +: 192] = wdata_q;

    zrc_clock_gate u_r1_gate (
      .clk     (clk),
      .en      (r1_load | ~rst_n),
      .test_en (scan_en),
      .gclk    (r1_clk)
    );

    always_ff @(posedge r1_clk) begin
      r1_row_even <= macro_rdata[2 * h][95:0];
      r1_row_odd <= macro_rdata[2 * h + 1][95:0];
    end

    // pixel (x, r) at 24 * (8r + x)
    assign rd_q[96 * h +: 96] = r1_row_even;
    assign rd_q[192 + 96 * h +: 96] = r1_row_odd;
  end

  if (WIDE_STORE) begin : g_wide
    logic [255:0] rdata_even;
    logic [255:0] rdata_odd;

    // one pixel row a word: row 2p in the even macro, row 2p+1 in the odd one
    zrc_sram_256x256 u_depth_ram_even (
      .clk     (clk),
      .scan_en (scan_en),
      .ce      (macro_ce),
      .we      (port_we),
      .addr    (port_addr),
      .wdata   ({64'h0, port_wdata[287:192], port_wdata[95:0]}),
      .rdata   (rdata_even)
    );

    zrc_sram_256x256 u_depth_ram_odd (
      .clk     (clk),
      .scan_en (scan_en),
      .ce      (macro_ce),
      .we      (port_we),
      .addr    (port_addr),
      .wdata   ({64'h0, port_wdata[383:288], port_wdata[191:96]}),
      .rdata   (rdata_odd)
    );

    // read data by channel half, as the pairs give it
    assign macro_rdata[0] = {32'h0, rdata_even[95:0]};
    assign macro_rdata[1] = {32'h0, rdata_odd[95:0]};
    assign macro_rdata[2] = {32'h0, rdata_even[191:96]};
    assign macro_rdata[3] = {32'h0, rdata_odd[191:96]};
  end else begin : g_pairs
    // depth macros, rows 2p in 0 and 2, rows 2p+1 in 1 and 3
    zrc_sram_256x128 u_depth_ram0 (
      .clk     (clk),
      .scan_en (scan_en),
      .ce      (macro_ce),
      .we      (port_we),
      .addr    (port_addr),
      .wdata   ({32'h0, port_wdata[95:0]}),
      .rdata   (macro_rdata[0])
    );

    zrc_sram_256x128 u_depth_ram1 (
      .clk     (clk),
      .scan_en (scan_en),
      .ce      (macro_ce),
      .we      (port_we),
      .addr    (port_addr),
      .wdata   ({32'h0, port_wdata[191:96]}),
      .rdata   (macro_rdata[1])
    );

    zrc_sram_256x128 u_depth_ram2 (
      .clk     (clk),
      .scan_en (scan_en),
      .ce      (macro_ce),
      .we      (port_we),
      .addr    (port_addr),
      .wdata   ({32'h0, port_wdata[287:192]}),
      .rdata   (macro_rdata[2])
    );

    zrc_sram_256x128 u_depth_ram3 (
      .clk     (clk),
      .scan_en (scan_en),
      .ce      (macro_ce),
      .we      (port_we),
      .addr    (port_addr),
      .wdata   ({32'h0, port_wdata[383:288]}),
      .rdata   (macro_rdata[3])
    );
  end

  // only an evaluation read in the request register is ever skipped
  assert property (@(posedge clk) disable iff (!rst_n || scan_en) read_skip |-> port_ce && !port_we);

endmodule
