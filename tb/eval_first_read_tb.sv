module eval_first_read_tb #(
  parameter int LANES = 16
);

  timeunit 1ns;
  timeprecision 1ps;

  import akagi_zrc_tb_pkg::*;

  localparam int TILES = 2;
  localparam int FIRST_DELAY = 5;
  localparam int IDLE_CYCLES = 20;
  localparam int SCENARIO_CYCLES = 2000;
  localparam int TILE_LIMIT = 512;

  // ports

  logic clk = 1'b0;
  logic rst_n = 1'b0;
  logic cmd_valid = 1'b0;
  logic cmd_ready;
  logic [63:0] cmd_data = '0;
  logic axi_arvalid;
  logic axi_arready = 1'b0;
  logic [47:0] axi_araddr;
  logic [7:0] axi_arlen;
  logic [2:0] axi_arsize;
  logic [1:0] axi_arburst;
  logic [3:0] axi_arcache;
  logic [2:0] axi_arprot;
  logic [3:0] axi_arqos;
  logic axi_rvalid = 1'b0;
  logic axi_rready;
  logic [255:0] axi_rdata = '0;
  logic [1:0] axi_rresp = '0;
  logic axi_rlast = 1'b0;
  logic meta_valid;
  logic meta_ready = 1'b1;
  logic [127:0] meta_data;
  logic meta_last;
  logic scan_en = 1'b0;
  logic [15:0] scan_in = '0;
  logic [15:0] scan_out;

  akagi_zrc #(
    .LANES(LANES)
  ) dut (
    .clk(clk),
    .rst_n(rst_n),
    .cmd_valid(cmd_valid),
    .cmd_ready(cmd_ready),
    .cmd_data(cmd_data),
    .axi_arvalid(axi_arvalid),
    .axi_arready(axi_arready),
    .axi_araddr(axi_araddr),
    .axi_arlen(axi_arlen),
    .axi_arsize(axi_arsize),
    .axi_arburst(axi_arburst),
    .axi_arcache(axi_arcache),
    .axi_arprot(axi_arprot),
    .axi_arqos(axi_arqos),
    .axi_rvalid(axi_rvalid),
    .axi_rready(axi_rready),
    .axi_rdata(axi_rdata),
    .axi_rresp(axi_rresp),
    .axi_rlast(axi_rlast),
    .meta_valid(meta_valid),
    .meta_ready(meta_ready),
    .meta_data(meta_data),
    .meta_last(meta_last),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  always #0.5 clk = ~clk;

  // Each scenario fetches a lone tile and then a second one whose read data
  // arrives after a delay from the sweep. Across the sweep the second tile is
  // fitted at every point of the first tile's candidate 15, so its first read
  // waits for a plane read made late at candidate 15 or in the cycle after
  // the tile ends.
  int delay_first = (LANES == 16) ? 50 : 110;
  int delay_last = (LANES == 16) ? 70 : 140;

  longint cycle = 0;
  int errors = 0;
  int tiles_read = 0;
  int tiles_sent = 0;
  int records = 0;
  int mask_writes = 0;
  int second_delay = 0;
  logic [23:0] tile_depth [TILE_LIMIT][64];
  logic [127:0] plane_entry [256];

  function automatic void fail(string message);
    errors++;
    $display("ERROR cycle %0d: %s", cycle, message);
  endfunction

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  // two planes split at x = 4, different in every tile
  function automatic logic [23:0] depth(int tile, int x, int y);
    int base = 1000 + 5000 * (tile % 1000);
    if (x < 4) begin
      return 24'(base + (3 + tile % 7) * x + (2 + tile % 5) * y);
    end
    return 24'(base + 777 + (1 + tile % 3) * x - 3 * y);
  endfunction

  // coverage mask of a candidate entry over a tile
  function automatic logic [63:0] expected_mask(logic [127:0] entry, int tile);
    longint offset = longint'($signed(entry[31:0]));
    longint slope_x = longint'($signed(entry[57:32]));
    longint slope_y = longint'($signed(entry[83:58]));
    logic [63:0] mask = '0;
    for (int y = 0; y < 8; y++) begin
      for (int x = 0; x < 8; x++) begin
        longint value = offset + slope_x * x + slope_y * y + 32;
        mask[8 * y + x] = entry[84] && (value >>> 6) == longint'(tile_depth[tile][8 * y + x]);
      end
    end
    return mask;
  endfunction

  // candidate entries as the fitter writes them
  always @(posedge clk) begin
    if (rst_n && dut.u_eval_seq.u_cand_ram.ce && dut.u_eval_seq.u_cand_ram.we) begin
      plane_entry[dut.u_eval_seq.u_cand_ram.addr] = dut.u_eval_seq.u_cand_ram.wdata;
    end
  end

  // mask writes against the plane and the tile's depth
  always @(posedge clk) begin
    if (rst_n && dut.u_mask_acc.u_mask_ram.ce && dut.u_mask_acc.u_mask_ram.we) begin
      logic [7:0] address;
      logic [63:0] expected;
      int tile;
      address = dut.u_mask_acc.u_mask_ram.addr;
      tile = tiles_read - 1;
      while (tile >= 0 && tile % 16 != int'(address[7:4])) begin
        tile--;
      end
      mask_writes++;
      if (tile < 0) begin
        fail($sformatf("mask write at %h before its tile was read", address));
      end else begin
        expected = expected_mask(plane_entry[address], tile);
        if (dut.u_mask_acc.u_mask_ram.wdata !== expected) begin
          fail($sformatf("delay %0d: mask of candidate %0d of tile %0d is %h, expected %h", second_delay,
            address[3:0], tile, dut.u_mask_acc.u_mask_ram.wdata, expected));
        end
      end
    end
  end

  // first reads held for their plane, by the plane read that holds them
  typedef enum int {
    READ_IDLE_START,
    READ_LATE_NEXT,
    READ_OWN_AT_END
  } plane_read_t;

  plane_read_t request_kind;
  plane_read_t pending_kind;
  bit tile_done_before = 0;
  int waits [3] = '{0, 0, 0};

  always_comb begin
    if (dut.u_eval_seq.plane_next_req && dut.u_eval_seq.last_candidate) begin
      request_kind = READ_LATE_NEXT;
    end else if (dut.u_eval_seq.plane_own_req && tile_done_before) begin
      request_kind = READ_OWN_AT_END;
    end else begin
      request_kind = READ_IDLE_START;
    end
  end

  always @(posedge clk) begin
    tile_done_before <= rst_n && dut.u_eval_seq.tile_done;
    if (dut.u_eval_seq.plane_req) begin
      pending_kind <= request_kind;
    end
    if (rst_n && dut.u_eval_seq.active && dut.u_eval_seq.read_index == '0 && !dut.u_eval_seq.first_ready) begin
      waits[dut.u_eval_seq.plane_own ? pending_kind : request_kind]++;
    end
  end

  // records: four beats each, in command order
  int record_beat = 0;

  always @(posedge clk) begin
    if (rst_n && meta_valid && meta_ready) begin
      if (record_beat == 0 && meta_data[15:0] !== 16'(16'h100 + records)) begin
        fail($sformatf("record %0d has tag %h", records, meta_data[15:0]));
      end
      if (meta_last !== (record_beat == 3)) begin
        fail($sformatf("record %0d ends after beat %0d", records, record_beat));
      end
      record_beat = meta_last ? 0 : record_beat + 1;
      if (meta_last) begin
        records++;
      end
    end
  end

  // read port: one read at a time, the second tile of a scenario after its delay
  initial begin
    @(posedge rst_n);
    forever begin
      int tile;
      #0.1 axi_arready = 1'b1;
      do @(posedge clk); while (!axi_arvalid);
      #0.1 axi_arready = 1'b0;
      tile = tiles_read;
      for (int y = 0; y < 8; y++) begin
        for (int x = 0; x < 8; x++) begin
          tile_depth[tile][8 * y + x] = depth(tile, x, y);
        end
      end
      tiles_read++;
      repeat (tile % TILES == 0 ? FIRST_DELAY : second_delay) @(posedge clk);
      for (int y = 0; y < 8; y++) begin
        #0.1 axi_rvalid = 1'b1;
        axi_rlast = y == 7;
        for (int x = 0; x < 8; x++) begin
          axi_rdata[32 * x +: 32] = {8'h00, tile_depth[tile][8 * y + x]};
        end
        @(posedge clk);
      end
      #0.1 axi_rvalid = 1'b0;
      axi_rlast = 1'b0;
    end
  end

  // scenarios
  initial begin
    longint start;
    void'($value$plusargs("delay_first=%d", delay_first));
    void'($value$plusargs("delay_last=%d", delay_last));
    repeat (4) @(posedge clk);
    #0.1 rst_n = 1'b1;
    @(posedge clk);

    for (int delay = delay_first; delay <= delay_last; delay++) begin
      second_delay = delay;
      for (int t = 0; t < TILES; t++) begin
        #0.1 cmd_valid = 1'b1;
        cmd_data = descriptor_command(40'(64 * tiles_sent), 16'(16'h100 + tiles_sent), 4'h0);
        tiles_sent++;
        do @(posedge clk); while (!cmd_ready);
      end
      #0.1 cmd_valid = 1'b0;
      start = cycle;
      while (records < tiles_sent && cycle - start < longint'(SCENARIO_CYCLES)) begin
        @(posedge clk);
      end
      if (records < tiles_sent) begin
        fail($sformatf("delay %0d: %0d of %0d records after %0d cycles", delay, records, tiles_sent, SCENARIO_CYCLES));
        break;
      end
      repeat (IDLE_CYCLES) @(posedge clk);
    end

    $display("lanes %0d, delays %0d to %0d, tiles %0d, mask writes %0d, records %0d", LANES, delay_first, delay_last,
      tiles_sent, mask_writes, records);
    $display("first read wait cycles: %0d at idle starts, %0d behind a late next-tile plane read, %0d behind an own plane read at a tile end",
      waits[READ_IDLE_START], waits[READ_LATE_NEXT], waits[READ_OWN_AT_END]);
    if (mask_writes != 16 * tiles_sent) begin
      fail($sformatf("%0d mask writes for %0d tiles", mask_writes, tiles_sent));
    end
    if (waits[READ_LATE_NEXT] == 0) begin
      fail("no first read waited behind a late next-tile plane read");
    end
    if (waits[READ_OWN_AT_END] == 0) begin
      fail("no first read waited behind an own plane read at a tile end");
    end
    if (errors > 0) $display("BENCH FAIL");
    else $display("BENCH PASS");
    $finish;
  end

endmodule
