module zrc_fetch (
  input  logic         clk,
  input  logic         pin_rst_n,
  input  logic         rst_n,
  input  logic         scan_en,

  input  logic         desc_valid,
  input  logic [39:0]  desc_addr,
  input  logic [15:0]  desc_tag,
  input  logic [2:0]   desc_limit,
  input  logic [3:0]   desc_cache,
  input  logic [2:0]   desc_prot,
  input  logic [3:0]   desc_qos,
  output logic         desc_take,

  output logic         axi_arvalid,
  input  logic         axi_arready,
  output logic [47:0]  axi_araddr,
  output logic [7:0]   axi_arlen,
  output logic [2:0]   axi_arsize,
  output logic [1:0]   axi_arburst,
  output logic [3:0]   axi_arcache,
  output logic [2:0]   axi_arprot,
  output logic [3:0]   axi_arqos,

  input  logic         axi_rvalid,
  output logic         axi_rready,
  // verilator lint_off UNUSEDSIGNAL
  input  logic [255:0] axi_rdata,
  // verilator lint_on UNUSEDSIGNAL
  input  logic [1:0]   axi_rresp,
  input  logic         axi_rlast,

  output logic         fill_req,
  output logic [7:0]   fill_addr,
  output logic [383:0] fill_wdata,

  output logic         filled_valid,
  output logic [5:0]   filled_slot,
  output logic [15:0]  filled_tag,
  output logic [2:0]   filled_limit,
  output logic         filled_err,
  input  logic         fit_take,

  input  logic         slot_release
);

  localparam int SLOTS = 64;

  // slot ring pointers carry a wrap bit
  logic [6:0]   alloc_pointer;
  logic [6:0]   fill_pointer;
  logic [6:0]   fit_pointer;
  logic [6:0]   free_pointer;
  logic [6:0]   alloc_next;
  logic [6:0]   free_next;
  logic         slots_full;

  // read address register
  logic         ar_clk;
  logic [39:0]  ar_tile;
  logic [10:0]  ar_attr;

  // read data pin registers
  logic         rbeat_valid;
  logic [191:0] rbeat_depth;
  logic [1:0]   rbeat_resp;
  logic         rbeat_last;
  logic         ar_accepted;

  // beat count and read status
  logic [6:0]   reads_pending;
  logic [6:0]   reads_pending_next;
  logic         reads_outstanding;
  logic         read_done;
  logic         beat_accept;
  logic [2:0]   beat_count;
  logic         beat_seventh;
  logic         beat_error;
  logic         tile_error;
  logic [191:0] even_depth;

  // side table
  logic [18:0]  side_entry [SLOTS];
  logic [SLOTS-1:0] side_error;

  // allocation, with the ring full flag registered
  assign desc_take = desc_valid & ~axi_arvalid & ~slots_full;
  assign alloc_next = alloc_pointer + {6'b0, desc_take};
  assign free_next = free_pointer + {6'b0, slot_release};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      alloc_pointer <= '0;
      fit_pointer <= '0;
      free_pointer <= '0;
      slots_full <= 1'b0;
    end else begin
      alloc_pointer <= alloc_next;
      free_pointer <= free_next;
      slots_full <= (alloc_next[5:0] == free_next[5:0]) & (alloc_next[6] != free_next[6]);
      if (fit_take) begin
        fit_pointer <= fit_pointer + 7'd1;
      end
    end
  end

  // read address
  always_ff @(posedge clk) begin
    if (!pin_rst_n) begin
      axi_arvalid <= 1'b0;
    end else if (!rst_n) begin
      axi_arvalid <= 1'b0;
    end else if (desc_take) begin
      axi_arvalid <= 1'b1;
    end else if (axi_arready) begin
      axi_arvalid <= 1'b0;
    end
  end

  zrc_clock_gate u_ar_gate (
    .clk     (clk),
    .en      (desc_take | ~rst_n),
    .test_en (scan_en),
    .gclk    (ar_clk)
  );

  always_ff @(posedge ar_clk) begin
    ar_tile <= desc_addr;
    ar_attr <= {desc_qos, desc_prot, desc_cache};
  end

  assign axi_araddr = {ar_tile, 8'h00};
  assign axi_arlen = 8'd7;
  assign axi_arsize = 3'd5;
  assign axi_arburst = 2'd1;
  assign axi_arcache = ar_attr[3:0];
  assign axi_arprot = ar_attr[6:4];
  assign axi_arqos = ar_attr[10:7];

  // axi_rready
  always_ff @(posedge clk) begin
    if (!pin_rst_n) begin
      axi_rready <= 1'b0;
    end else begin
      axi_rready <= 1'b1;
    end
  end

  // pin registers
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rbeat_valid <= 1'b0;
      ar_accepted <= 1'b0;
    end else begin
      rbeat_valid <= axi_rvalid & axi_rready;
      ar_accepted <= axi_arvalid & axi_arready;
    end
  end

  // beat data, gated by channel as rdata is split over the two channels at the north pins
  for (genvar h = 0; h < 2; h++) begin : g_channel
    logic        beat_clk;
    logic [95:0] beat_q;

    zrc_clock_gate u_beat_gate (
      .clk     (clk),
      .en      (axi_rvalid | ~rst_n),
      .test_en (scan_en),
      .gclk    (beat_clk)
    );

    for (genvar j = 0; j < 4; j++) begin : g_pixel
      always_ff @(posedge beat_clk) begin
        beat_q[24 * j +: 24] <= axi_rdata[32 * (4 * h + j) +: 24];
      end
    end

    assign rbeat_depth[96 * h +: 96] = beat_q;

    if (h == 0) begin : g_status
      always_ff @(posedge beat_clk) begin
        rbeat_resp <= axi_rresp;
        rbeat_last <= axi_rlast;
      end
    end
  end

  // reads outstanding
  assign read_done = beat_accept & beat_seventh;
  assign reads_pending_next = reads_pending + {6'b0, ar_accepted} - {6'b0, read_done};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      reads_pending <= '0;
      reads_outstanding <= 1'b0;
    end else begin
      reads_pending <= reads_pending_next;
      reads_outstanding <= reads_pending_next != 7'd0;
    end
  end

  // beats without a read outstanding are dropped
  assign beat_accept = rbeat_valid & reads_outstanding;
  assign beat_error = (rbeat_resp != 2'b00) | (rbeat_last != beat_seventh);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      beat_count <= '0;
      beat_seventh <= 1'b0;
      tile_error <= 1'b0;
      fill_pointer <= '0;
    end else if (beat_accept) begin
      beat_count <= beat_count + 3'd1;
      beat_seventh <= beat_count == 3'd6;
      tile_error <= ~read_done & (tile_error | beat_error);
      if (read_done) begin
        fill_pointer <= fill_pointer + 7'd1;
      end
    end
  end

  // even row waits for its odd row
  for (genvar h = 0; h < 2; h++) begin : g_even
    logic        even_clk;
    logic [95:0] even_q;

    zrc_clock_gate u_even_gate (
      .clk     (clk),
      .en      ((beat_accept & ~beat_count[0]) | ~rst_n),
      .test_en (scan_en),
      .gclk    (even_clk)
    );

    always_ff @(posedge even_clk) begin
      even_q <= rbeat_depth[96 * h +: 96];
    end

    assign even_depth[96 * h +: 96] = even_q;
  end

  // row pair write
  assign fill_req = beat_accept & beat_count[0];
  assign fill_addr = {fill_pointer[5:0], beat_count[2:1]};
  assign fill_wdata = {rbeat_depth[191:96], even_depth[191:96], rbeat_depth[95:0], even_depth[95:0]};

  // side table
  for (genvar i = 0; i < SLOTS; i++) begin : g_side
    logic        side_clk;
    logic [18:0] side_q;

    zrc_clock_gate u_side_gate (
      .clk     (clk),
      .en      ((desc_take & (alloc_pointer[5:0] == i)) | ~rst_n),
      .test_en (scan_en),
      .gclk    (side_clk)
    );

    always_ff @(posedge side_clk) begin
      side_q <= {desc_limit, desc_tag};
    end

    assign side_entry[i] = side_q;

    always_ff @(posedge clk) begin
      if (read_done & (fill_pointer[5:0] == i)) begin
        side_error[i] <= tile_error | beat_error;
      end
    end
  end

  // oldest filled tile, registered for the fitter, which pulses fit_take when it is done with it
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      filled_valid <= 1'b0;
    end else begin
      filled_valid <= (fill_pointer != fit_pointer) & ~fit_take;
    end
  end

  always_ff @(posedge clk) begin
    filled_tag <= side_entry[fit_pointer[5:0]][15:0];
    filled_limit <= side_entry[fit_pointer[5:0]][18:16];
    filled_err <= side_error[fit_pointer[5:0]];
  end

  assign filled_slot = fit_pointer[5:0];

endmodule
