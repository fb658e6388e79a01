// the wide-memory derivative's build defines ZRC_WIDE_DEPTH_STORE, since its design file sets no parameter
module akagi_zrc #(
  parameter int LANES = 16,
`ifdef ZRC_WIDE_DEPTH_STORE
  parameter bit WIDE_DEPTH_STORE = 1'b1
`else
  parameter bit WIDE_DEPTH_STORE = 1'b0
`endif
) (
  input  logic         clk,
  input  logic         rst_n,

  input  logic         cmd_valid,
  output logic         cmd_ready,
  input  logic [63:0]  cmd_data,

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
  input  logic [255:0] axi_rdata,
  input  logic [1:0]   axi_rresp,
  input  logic         axi_rlast,

  output logic         meta_valid,
  input  logic         meta_ready,
  output logic [127:0] meta_data,
  output logic         meta_last,

  input  logic         scan_en,
  // verilator lint_off UNUSEDSIGNAL
  input  logic [15:0]  scan_in,
  // verilator lint_on UNUSEDSIGNAL
  output logic [15:0]  scan_out
);

  localparam int ROWS = LANES / 8;

  // reset copy
  logic         reset_copy_n;

  // command queue to fetch
  logic         desc_valid;
  logic [39:0]  desc_addr;
  logic [15:0]  desc_tag;
  logic [2:0]   desc_limit;
  logic [3:0]   desc_cache;
  logic [2:0]   desc_prot;
  logic [3:0]   desc_qos;
  logic         desc_take;

  // depth port
  logic         fill_req;
  logic [7:0]   fill_addr;
  logic [383:0] fill_wdata;
  logic         fit_req;
  logic [7:0]   fit_addr;
  logic         fit_grant;
  logic         eval_req;
  logic [7:0]   eval_addr;
  logic         eval_grant;
  logic         read_skip;
  logic [383:0] rd_q;

  // fetch to fitter
  logic         filled_valid;
  logic [5:0]   filled_slot;
  logic [15:0]  filled_tag;
  logic [2:0]   filled_limit;
  logic         filled_err;
  logic         fit_take;
  logic         slot_release;

  // candidate port
  logic         cw_req;
  logic [7:0]   cw_addr;
  logic [127:0] cw_data;
  logic         cw_grant;
  logic         pr_req;
  logic [7:0]   pr_addr;
  logic         pr_grant;
  logic         pr_skip;
  logic [127:0] cand_rdata;
  logic         tile_fitted;
  logic         sslot_release;

  // evaluation tags
  logic         stage_load;
  logic         q1_valid;
  logic         q1_first;
  logic         q2_valid;
  logic         q2_first;
  logic [1:0]   q2_pair;
  logic         q2_half;
  logic         e1_valid;
  logic         e1_first;
  logic         e1_last;
  // e1_pair is not needed at the top, and e1_half only at 8 lanes
  // verilator lint_off UNUSEDSIGNAL
  logic [1:0]   e1_pair;
  logic         e1_half;
  // verilator lint_on UNUSEDSIGNAL
  logic [3:0]   e1_cand;
  logic [3:0]   e1_sslot;
  logic         e2_valid;
  logic         e2_first;
  logic         e2_last;
  logic [1:0]   e2_pair;
  logic         e2_half;
  logic [3:0]   e2_cand;
  logic [3:0]   e2_sslot;

  // broadcast, row base and lanes
  logic [31:0]  bc_offset;
  logic [25:0]  bc_sy;
  logic         bc_valid;
  logic [(LANES/4)*26-1:0] bc_sx;
  logic [ROWS*35-1:0] rb;
  logic [LANES-1:0] match;

  // masks and selection
  logic         sr_req;
  logic [7:0]   sr_addr;
  logic         sr_grant;
  logic [63:0]  mask_rdata;
  logic         tile_masked;
  logic         res_valid;
  logic [3:0]   res_sslot;
  logic [2:0]   res_count;
  logic         res_full;
  logic [15:0]  res_choice;
  logic [127:0] res_map;
  logic         res_ready;

  // rst_n is registered once at its pin, and the copy resets everything but the handshake registers
  always_ff @(posedge clk) begin
    reset_copy_n <= rst_n;
  end

  // scan chains are stitched in layout
  assign scan_out = '0;

  zrc_cmd u_cmd (
    .clk        (clk),
    .pin_rst_n  (rst_n),
    .rst_n      (reset_copy_n),
    .scan_en    (scan_en),
    .cmd_valid  (cmd_valid),
    .cmd_ready  (cmd_ready),
    .cmd_data   (cmd_data),
    .desc_valid (desc_valid),
    .desc_addr  (desc_addr),
    .desc_tag   (desc_tag),
    .desc_limit (desc_limit),
    .desc_cache (desc_cache),
    .desc_prot  (desc_prot),
    .desc_qos   (desc_qos),
    .desc_take  (desc_take)
  );

  zrc_fetch u_fetch (
    .clk          (clk),
    .pin_rst_n    (rst_n),
    .rst_n        (reset_copy_n),
    .scan_en      (scan_en),
    .desc_valid   (desc_valid),
    .desc_addr    (desc_addr),
    .desc_tag     (desc_tag),
    .desc_limit   (desc_limit),
    .desc_cache   (desc_cache),
    .desc_prot    (desc_prot),
    .desc_qos     (desc_qos),
    .desc_take    (desc_take),
    .axi_arvalid  (axi_arvalid),
    .axi_arready  (axi_arready),
    .axi_araddr   (axi_araddr),
    .axi_arlen    (axi_arlen),
    .axi_arsize   (axi_arsize),
    .axi_arburst  (axi_arburst),
    .axi_arcache  (axi_arcache),
    .axi_arprot   (axi_arprot),
    .axi_arqos    (axi_arqos),
    .axi_rvalid   (axi_rvalid),
    .axi_rready   (axi_rready),
    .axi_rdata    (axi_rdata),
    .axi_rresp    (axi_rresp),
    .axi_rlast    (axi_rlast),
    .fill_req     (fill_req),
    .fill_addr    (fill_addr),
    .fill_wdata   (fill_wdata),
    .filled_valid (filled_valid),
    .filled_slot  (filled_slot),
    .filled_tag   (filled_tag),
    .filled_limit (filled_limit),
    .filled_err   (filled_err),
    .fit_take     (fit_take),
    .slot_release (slot_release)
  );

  zrc_depth_port #(
    .WIDE_STORE (WIDE_DEPTH_STORE)
  ) u_depth_port (
    .clk        (clk),
    .rst_n      (reset_copy_n),
    .scan_en    (scan_en),
    .fill_req   (fill_req),
    .fill_addr  (fill_addr),
    .fill_wdata (fill_wdata),
    .fit_req    (fit_req),
    .fit_addr   (fit_addr),
    .fit_grant  (fit_grant),
    .eval_req   (eval_req),
    .eval_addr  (eval_addr),
    .eval_grant (eval_grant),
    .read_skip  (read_skip),
    .rd_q       (rd_q)
  );

  zrc_fitter u_fitter (
    .clk           (clk),
    .rst_n         (reset_copy_n),
    .scan_en       (scan_en),
    .filled_valid  (filled_valid),
    .filled_slot   (filled_slot),
    .filled_tag    (filled_tag),
    .filled_limit  (filled_limit),
    .filled_err    (filled_err),
    .fit_take      (fit_take),
    .fit_req       (fit_req),
    .fit_addr      (fit_addr),
    .fit_grant     (fit_grant),
    .rd_q          (rd_q),
    .cw_req        (cw_req),
    .cw_addr       (cw_addr),
    .cw_data       (cw_data),
    .cw_grant      (cw_grant),
    .sslot_release (sslot_release),
    .tile_fitted   (tile_fitted)
  );

  zrc_eval_seq #(
    .LANES (LANES)
  ) u_eval_seq (
    .clk          (clk),
    .rst_n        (reset_copy_n),
    .scan_en      (scan_en),
    .tile_fitted  (tile_fitted),
    .eval_req     (eval_req),
    .eval_addr    (eval_addr),
    .eval_grant   (eval_grant),
    .slot_release (slot_release),
    .cw_req       (cw_req),
    .cw_addr      (cw_addr),
    .cw_data      (cw_data),
    .cw_grant     (cw_grant),
    .pr_req       (pr_req),
    .pr_addr      (pr_addr),
    .pr_grant     (pr_grant),
    .pr_skip      (pr_skip),
    .cand_rdata   (cand_rdata),
    .stage_load   (stage_load),
    .q1_valid     (q1_valid),
    .q1_first     (q1_first),
    .q2_valid     (q2_valid),
    .q2_first     (q2_first),
    .q2_pair      (q2_pair),
    .q2_half      (q2_half),
    .e1_valid     (e1_valid),
    .e1_first     (e1_first),
    .e1_last      (e1_last),
    .e1_pair      (e1_pair),
    .e1_half      (e1_half),
    .e1_cand      (e1_cand),
    .e1_sslot     (e1_sslot),
    .e2_valid     (e2_valid),
    .e2_first     (e2_first),
    .e2_last      (e2_last),
    .e2_pair      (e2_pair),
    .e2_half      (e2_half),
    .e2_cand      (e2_cand),
    .e2_sslot     (e2_sslot)
  );

  zrc_bcast #(
    .LANES (LANES)
  ) u_bcast (
    .clk        (clk),
    .rst_n      (reset_copy_n),
    .scan_en    (scan_en),
    .stage_load (stage_load),
    .stage_data (cand_rdata[84:0]),
    .q1_valid   (q1_valid),
    .q1_first   (q1_first),
    .e1_valid   (e1_valid),
    .e1_first   (e1_first),
    .read_skip  (read_skip),
    .bc_offset  (bc_offset),
    .bc_sy      (bc_sy),
    .bc_valid   (bc_valid),
    .bc_sx      (bc_sx)
  );

  zrc_row_base #(
    .LANES (LANES)
  ) u_row_base (
    .clk       (clk),
    .scan_en   (scan_en),
    .bc_offset (bc_offset),
    .bc_sy     (bc_sy),
    .q2_pair   (q2_pair),
    .q2_half   (q2_half),
    .rb        (rb)
  );

  // lane i tests pixel (i mod 8, 2p + i / 8), or at 8 lanes (i, 2p + half).
  // Each slope_x copy serves X_PER_COPY neighbouring x, and the row 0 lane of
  // each x hands its product to the row 1 lane, which leaves its copy unused.
  localparam int X_PER_COPY = 32 / LANES;

  logic [32:0] product [LANES];
  logic product_r3_load;
  logic product_r4_load;

  // the products load once a candidate, as its first read passes R3 and R4
  assign product_r3_load = q2_valid & q2_first;
  assign product_r4_load = e1_valid & e1_first;

  for (genvar i = 0; i < LANES; i++) begin : g_lane
    logic [23:0] lane_pixel;

    if (LANES == 16) begin : g_pixel
      assign lane_pixel = rd_q[24 * i +: 24];
    end else begin : g_pixel
      assign lane_pixel = e1_half ? rd_q[24 * (8 + i) +: 24] : rd_q[24 * i +: 24];
    end

    zrc_lane #(
      .X   (i % 8),
      .ROW (i / 8)
    ) u_lane (
      .clk         (clk),
      .rst_n       (reset_copy_n),
      .scan_en     (scan_en),
      .load_r3     (product_r3_load),
      .load_r4     (product_r4_load),
      .valid_r3    (e1_valid),
      .valid_r4    (e2_valid),
      .pixel       (lane_pixel),
      .slope_x     (bc_sx[26 * (i % 8 / X_PER_COPY) +: 26]),
      .product_in  (product[i % 8]),
      .row_base    (rb[35 * (i / 8) +: 35]),
      .product_out (product[i]),
      .match       (match[i])
    );
  end

  zrc_mask_acc #(
    .LANES (LANES)
  ) u_mask_acc (
    .clk         (clk),
    .rst_n       (reset_copy_n),
    .scan_en     (scan_en),
    .match       (match),
    .e2_valid    (e2_valid),
    .e2_first    (e2_first),
    .e2_last     (e2_last),
    .e2_pair     (e2_pair),
    .e2_half     (e2_half),
    .e2_cand     (e2_cand),
    .e2_sslot    (e2_sslot),
    .bc_valid    (bc_valid),
    .sr_req      (sr_req),
    .sr_addr     (sr_addr),
    .sr_grant    (sr_grant),
    .mask_rdata  (mask_rdata),
    .tile_masked (tile_masked)
  );

  zrc_select u_select (
    .clk         (clk),
    .rst_n       (reset_copy_n),
    .scan_en     (scan_en),
    .tile_masked (tile_masked),
    .sr_req      (sr_req),
    .sr_addr     (sr_addr),
    .sr_grant    (sr_grant),
    .mask_rdata  (mask_rdata),
    .res_valid   (res_valid),
    .res_sslot   (res_sslot),
    .res_count   (res_count),
    .res_full    (res_full),
    .res_choice  (res_choice),
    .res_map     (res_map),
    .res_ready   (res_ready)
  );

  zrc_pack u_pack (
    .clk           (clk),
    .pin_rst_n     (rst_n),
    .rst_n         (reset_copy_n),
    .scan_en       (scan_en),
    .res_valid     (res_valid),
    .res_sslot     (res_sslot),
    .res_count     (res_count),
    .res_full      (res_full),
    .res_choice    (res_choice),
    .res_map       (res_map),
    .res_ready     (res_ready),
    .pr_req        (pr_req),
    .pr_addr       (pr_addr),
    .pr_grant      (pr_grant),
    .pr_skip       (pr_skip),
    .cand_rdata    (cand_rdata),
    .sslot_release (sslot_release),
    .meta_valid    (meta_valid),
    .meta_ready    (meta_ready),
    .meta_data     (meta_data),
    .meta_last     (meta_last)
  );

  // evaluation latency: an evaluation read granted in cycle g is sampled by the depth macros at the
  // end of g + 1 and reaches e1 in g + 3, and its candidate's mask write must be sampled by the
  // mask macro 12 cycles after that read
  property read_behind_tag;
    @(posedge clk) disable iff (!rst_n || !reset_copy_n || scan_en)
    e1_valid |-> $past(eval_grant, 3) && $past(u_depth_port.port_ce, 2) && $past(u_depth_port.port_we, 2) == 1'b0;
  endproperty

  // a reset inside the 10 cycles drops the write, so the reset copy must stay high over them
  property last_read_to_mask_write;
    @(posedge clk) disable iff (!rst_n || !reset_copy_n || scan_en)
    $past(e1_valid && e1_last && reset_copy_n, 10) &&
      $past(reset_copy_n, 9) && $past(reset_copy_n, 8) && $past(reset_copy_n, 7) && $past(reset_copy_n, 6) &&
      $past(reset_copy_n, 5) && $past(reset_copy_n, 4) && $past(reset_copy_n, 3) && $past(reset_copy_n, 2) &&
      $past(reset_copy_n, 1) && reset_copy_n
    |-> u_mask_acc.u_mask_ram.ce && u_mask_acc.u_mask_ram.we &&
      u_mask_acc.u_mask_ram.addr == $past({e1_sslot, e1_cand}, 10);
  endproperty

  property mask_write_from_last_read;
    @(posedge clk) disable iff (!rst_n || !reset_copy_n || scan_en)
    u_mask_acc.u_mask_ram.ce && u_mask_acc.u_mask_ram.we |-> $past(e1_valid && e1_last, 10);
  endproperty

  // the mask takes a read's matches exactly when its depth read was not skipped
  property plane_bit_from_read;
    @(posedge clk) disable iff (!rst_n || !reset_copy_n || scan_en)
    e2_valid |-> bc_valid == !$past(read_skip, 3);
  endproperty

  assert property (read_behind_tag);
  assert property (last_read_to_mask_write);
  assert property (mask_write_from_last_read);
  assert property (plane_bit_from_read);

  // read address payload holds while it waits
  property ar_payload_stable;
    @(posedge clk) disable iff (!rst_n || !reset_copy_n || scan_en)
    axi_arvalid && !axi_arready |=>
      axi_arvalid && $stable({axi_araddr, axi_arlen, axi_arsize, axi_arburst, axi_arcache, axi_arprot, axi_arqos});
  endproperty

  assert property (ar_payload_stable);

endmodule
