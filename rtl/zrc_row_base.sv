module zrc_row_base #(
  parameter int LANES = 16
) (
  input  logic                  clk,
  // verilator lint_off UNUSEDSIGNAL
  input  logic                  scan_en,
  input  logic                  q2_half,
  // verilator lint_on UNUSEDSIGNAL
  input  logic [31:0]           bc_offset,
  input  logic [25:0]           bc_sy,
  input  logic [1:0]            q2_pair,
  output logic [LANES/8*35-1:0] rb
);

  localparam int ROWS = LANES / 8;

  logic [28:0] slope;
  logic [28:0] slope_3;
  logic [28:0] slope_5;
  logic [28:0] slope_7;
  logic [32:0] r3_offset;

  // odd multiples of slope_y
  assign slope = 29'($signed(bc_sy));
  assign slope_3 = (slope << 1) + slope;
  assign slope_5 = (slope << 2) + slope;
  assign slope_7 = (slope << 3) - slope;

  // offset + 32
  always_ff @(posedge clk) begin
    r3_offset <= 33'($signed(bc_offset)) + 33'd32;
  end

  // The sum is below 2^32 in magnitude, so 33 bits hold it and the upper two
  // bits of the 35-bit row base are sign copies.
  if (ROWS == 2) begin : g_pairs

    logic [27:0] even_multiple;
    logic [28:0] odd_multiple;
    logic [27:0] r3_even;
    logic [28:0] r3_odd;
    logic [32:0] r4_even;
    logic [32:0] r4_odd;

    // row 2p takes 2p * slope_y, row 2p+1 takes (2p+1) * slope_y
    always_comb begin
      case (q2_pair)
        2'd0: even_multiple = '0;
        2'd1: even_multiple = slope[27:0];
        2'd2: even_multiple = slope[27:0] << 1;
        default: even_multiple = slope_3[27:0];
      endcase
    end

    always_comb begin
      case (q2_pair)
        2'd0: odd_multiple = slope;
        2'd1: odd_multiple = slope_3;
        2'd2: odd_multiple = slope_5;
        default: odd_multiple = slope_7;
      endcase
    end

    always_ff @(posedge clk) begin
      r3_even <= even_multiple;
      r3_odd <= odd_multiple;
    end

    // row base
    always_ff @(posedge clk) begin
      r4_even <= r3_offset + 33'($signed({r3_even, 1'b0}));
      r4_odd <= r3_offset + 33'($signed(r3_odd));
    end

    assign rb = {{2{r4_odd[32]}}, r4_odd, {2{r4_even[32]}}, r4_even};

  end else begin : g_rows

    logic [28:0] multiple;
    logic [28:0] r3_multiple;
    logic [32:0] r4_base;

    // y = 2p + half
    always_comb begin
      case ({q2_pair, q2_half})
        3'd0: multiple = '0;
        3'd1: multiple = slope;
        3'd2: multiple = slope << 1;
        3'd3: multiple = slope_3;
        3'd4: multiple = slope << 2;
        3'd5: multiple = slope_5;
        3'd6: multiple = slope_3 << 1;
        default: multiple = slope_7;
      endcase
    end

    always_ff @(posedge clk) begin
      r3_multiple <= multiple;
    end

    // row base
    always_ff @(posedge clk) begin
      r4_base <= r3_offset + 33'($signed(r3_multiple));
    end

    assign rb = {{2{r4_base[32]}}, r4_base};

  end

endmodule
