module rtl_shift_tb;

  timeunit 1ns;
  timeprecision 1ps;

  import akagi_zrc_tb_pkg::*;

  localparam int TILES = 8;
  localparam int PLANE_LIMIT = 3;
  localparam logic [39:0] TILE_BASE = 40'h00_0004_2000;
  localparam int TRAFFIC_LIMIT = 20000;
  localparam int IDLE_CYCLES = 50;
  localparam int SHIFT_CYCLES = 615;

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
  logic meta_ready = 1'b0;
  logic [127:0] meta_data;
  logic meta_last;
  logic scan_en = 1'b0;
  logic [15:0] scan_in = '0;
  logic [15:0] scan_out;

  akagi_zrc dut (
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

  // Functional traffic and scan shift share the 100 MHz shift clock. The RTL
  // has no delays, so the functional period changes nothing.
  always #5 clk = ~clk;

  typedef enum int {
    PHASE_TRAFFIC,
    PHASE_SHIFT
  } phase_t;

  phase_t phase = PHASE_TRAFFIC;
  bit toggle = 0;
  random_source source;
  longint cycle = 0;
  int errors = 0;

  tile_t tiles [TILES];
  record_t expected [TILES];
  int expected_beats [TILES];
  int reads [$];
  int read_beat = 0;
  int tiles_read = 0;
  int records = 0;
  int record_beat = 0;
  int last_beats = 0;
  int compressed = 0;
  int uncompressed = 0;
  int shift_edges = 0;
  realtime shift_start = 0;

  function automatic void fail(string message);
    errors++;
    $display("ERROR cycle %0d: %s", cycle, message);
  endfunction

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  // tiles: one plane, two and three regions, which fit under the limit, and
  // four or five regions and noise, which do not
  tile_kind_t kinds [TILES] = '{TILE_MARKER, TILE_TWO, TILE_NOISE, TILE_THREE, TILE_FOUR, TILE_PLANAR, TILE_FIVE,
                                TILE_TWO};

  // A tile of one depth is drawn again, so that the test does not depend on
  // how a constant tile is recorded.
  task automatic make_tiles();
    for (int tile = 0; tile < TILES; tile++) begin
      do begin
        tiles[tile] = tile_math::make_tile(source, kinds[tile]);
      end while (tile_math::one_depth(tiles[tile]));
      expected[tile] = tile_math::expected_record(tiles[tile], 16'(16'h0A00 + tile), PLANE_LIMIT, 1'b0,
                                                  expected_beats[tile]);
    end
  endtask

  // read requests and beats taken
  always @(posedge clk) begin
    if (phase == PHASE_TRAFFIC && rst_n) begin
      if (axi_arvalid && axi_arready) begin
        if (axi_araddr[7:0] !== 8'h00 || axi_araddr[47:8] < TILE_BASE || axi_araddr[47:8] >= TILE_BASE + TILES) begin
          fail($sformatf("read of address %h", axi_araddr));
        end else begin
          reads.push_back(int'(axi_araddr[47:8] - TILE_BASE));
          tiles_read++;
        end
      end
      if (axi_rvalid && axi_rready) begin
        read_beat = read_beat == 7 ? 0 : read_beat + 1;
        if (read_beat == 0) begin
          void'(reads.pop_front());
        end
      end
    end
  end

  // read port: ready three cycles in four, each read answered in order with
  // its eight beats, OKAY and rlast on beat 7, and gaps between beats
  always @(negedge clk) begin
    if (phase == PHASE_TRAFFIC) begin
      axi_arready = rst_n && source.chance(75);
      if (rst_n && reads.size() > 0 && source.chance(80)) begin
        axi_rvalid = 1'b1;
        axi_rdata = tiles[reads[0]][256 * read_beat +: 256];
        axi_rresp = 2'b00;
        axi_rlast = read_beat == 7;
      end else begin
        axi_rvalid = 1'b0;
        axi_rdata = '0;
        axi_rresp = 2'b00;
        axi_rlast = 1'b0;
      end
    end
  end

  // records against the reference, in command order
  always @(posedge clk) begin
    if (phase == PHASE_TRAFFIC && rst_n && meta_valid && meta_ready) begin
      if (records >= TILES) begin
        fail($sformatf("record beat after the last record: %h", meta_data));
      end else begin
        if (meta_data !== expected[records][128 * record_beat +: 128]) begin
          fail($sformatf("record %0d beat %0d is %h, expected %h", records, record_beat, meta_data,
                         expected[records][128 * record_beat +: 128]));
        end
        if (meta_last !== (record_beat == expected_beats[records] - 1)) begin
          fail($sformatf("record %0d has meta_last %b on beat %0d of %0d", records, meta_last, record_beat,
                         expected_beats[records]));
        end
        if (record_beat == 0 && meta_data[17:16] == 2'd0) compressed++;
        if (record_beat == 0 && meta_data[17:16] == 2'd1) uncompressed++;
      end
      if (meta_last) begin
        last_beats++;
        records++;
        record_beat = 0;
      end else begin
        record_beat++;
      end
    end
  end

  task automatic send(logic [63:0] command);
    @(negedge clk);
    cmd_valid = 1'b1;
    cmd_data = command;
    do @(posedge clk); while (!cmd_ready);
  endtask

  // shift edges sampled with scan_en high
  always @(posedge clk) begin
    if (scan_en) begin
      if (shift_edges == 0) shift_start = $realtime;
      shift_edges++;
    end
  end

  initial begin
    longint seed;
    longint start;
    string mode;
    seed = 1;
    mode = "quiet";
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("shift=%s", mode));
    if (mode == "toggle") toggle = 1;
    else if (mode != "quiet") fail($sformatf("unknown shift mode %s", mode));
    source = new(64'(seed));
    make_tiles();

    // reset, then a limit of three planes and the descriptors
    repeat (4) @(posedge clk);
    @(negedge clk);
    rst_n = 1'b1;
    meta_ready = 1'b1;
    send(config_command(8'h00, 32'(PLANE_LIMIT), '0));
    for (int tile = 0; tile < TILES; tile++) begin
      send(descriptor_command(TILE_BASE + 40'(tile), 16'(16'h0A00 + tile), '0));
    end
    @(negedge clk);
    cmd_valid = 1'b0;
    cmd_data = '0;

    // every record out, then idle at the ports
    start = cycle;
    while (records < TILES && cycle - start < longint'(TRAFFIC_LIMIT)) @(posedge clk);
    repeat (IDLE_CYCLES) @(posedge clk);
    if (records != TILES || last_beats != TILES) begin
      fail($sformatf("%0d records and %0d meta_last beats of %0d tiles after %0d cycles", records, last_beats, TILES,
                     cycle - start));
    end
    if (tiles_read != TILES || reads.size() != 0) begin
      fail($sformatf("%0d reads taken, %0d outstanding", tiles_read, reads.size()));
    end
    if (compressed == 0 || uncompressed == 0) begin
      fail($sformatf("%0d compressed and %0d uncompressed records, where both kinds are due", compressed,
                     uncompressed));
    end
    if (!cmd_ready || axi_arvalid || meta_valid) begin
      fail($sformatf("not idle: cmd_ready %b, axi_arvalid %b, meta_valid %b", cmd_ready, axi_arvalid, meta_valid));
    end
    $display("traffic: %0d tiles, %0d records (%0d compressed, %0d uncompressed), %0d meta_last beats, %0d cycles",
             TILES, records, compressed, uncompressed, last_beats, cycle - start);

    // shift, with the functional inputs low or toggling
    phase = PHASE_SHIFT;
    for (int shift = 0; shift < SHIFT_CYCLES; shift++) begin
      @(negedge clk);
      scan_en = 1'b1;
      scan_in = 16'(source.next());
      rst_n = 1'b1;
      if (toggle) begin
        cmd_valid = source.chance(50);
        cmd_data = source.next();
        axi_arready = source.chance(50);
        axi_rvalid = source.chance(50);
        axi_rdata = {source.next(), source.next(), source.next(), source.next()};
        axi_rresp = 2'(source.next());
        axi_rlast = source.chance(50);
        meta_ready = source.chance(50);
      end else begin
        cmd_valid = 1'b0;
        cmd_data = '0;
        axi_arready = 1'b0;
        axi_rvalid = 1'b0;
        axi_rdata = '0;
        axi_rresp = '0;
        axi_rlast = 1'b0;
        meta_ready = 1'b0;
      end
    end
    @(posedge clk);
    #1;
    $display("shift: %0d edges with scan_en high from %0.0f ns, functional inputs %s", shift_edges, shift_start,
             toggle ? "toggling" : "low");
    if (shift_edges != SHIFT_CYCLES) fail($sformatf("%0d shift edges of %0d", shift_edges, SHIFT_CYCLES));

    if (errors > 0) $display("SHIFT FAIL");
    else $display("SHIFT PASS");
    $finish;
  end

endmodule
