module zrc_lane #(
  parameter int X = 0,
  parameter int ROW = 0
) (
  input  logic        clk,
  // verilator lint_off UNUSEDSIGNAL
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        load_r3,
  input  logic        load_r4,
  input  logic        valid_r3,
  input  logic        valid_r4,
  // verilator lint_on UNUSEDSIGNAL
  input  logic [23:0] pixel,
  // verilator lint_off UNUSEDSIGNAL
  input  logic [25:0] slope_x,
  input  logic [32:0] product_in,
  input  logic [34:0] row_base,
  // verilator lint_on UNUSEDSIGNAL
  output logic [32:0] product_out,
  output logic        match
);

  // slope_x * X = (slope_x * odd) << shift, with odd in 1, 3, 5, 7
  localparam int SHIFT = (X == 4) ? 2 : ((X == 2) || (X == 6)) ? 1 : 0;
  localparam int ODD = X >> SHIFT;
  localparam int ODD_WIDTH = (ODD == 1) ? 26 : (ODD == 3) ? 28 : 29;

  // The value is below 2^32 in magnitude, so 33 bits hold the 35-bit sum
  // exactly. R5 adds the three 11-bit slices of row base and product apart,
  // R6 and R7 add the carry into the upper two, and each stage compares one
  // slice with the depth, so the three stages have about the same depth.
  // Row base and product are ready when the pixel reaches R2, so R5 takes
  // the pixel straight from R2.
  logic [23:0] r2_pixel;
  logic [23:5] r5_pixel;
  logic [23:16] r6_pixel;
  logic r5_equal;
  logic r6_equal;
  logic r7_match;
  logic [1:0] match_delay;

  // pixel transport
  always_ff @(posedge clk) begin
    r2_pixel <= pixel;
    r5_pixel <= r2_pixel[23:5];
    r6_pixel <= r5_pixel[23:16];
  end

  if (X == 0) begin : g_origin

    logic [10:0] r5_middle;
    logic [10:0] r5_high;
    logic [10:0] r6_high;

    // value = row base
    always_ff @(posedge clk) begin
      r5_equal <= row_base[10:6] == r2_pixel[4:0];
      r5_middle <= row_base[21:11];
      r5_high <= row_base[32:22];
    end

    always_ff @(posedge clk) begin
      r6_equal <= r5_equal & (r5_middle == r5_pixel[15:5]);
      r6_high <= r5_high;
    end

    always_ff @(posedge clk) begin
      r7_match <= r6_equal & (r6_high == {3'b000, r6_pixel});
    end

    assign product_out = '0;

  end else begin : g_product

    logic [32:0] product;
    // verilator lint_off UNUSEDSIGNAL
    logic [11:0] low_sum;
    // verilator lint_on UNUSEDSIGNAL
    logic r5_carry;
    logic [11:0] r5_middle;
    logic [10:0] r5_high;
    logic [11:0] middle_sum;
    logic r6_carry;
    logic [10:0] r6_high;
    logic [10:0] high_sum;

    // The row 0 lane of each x computes slope_x * x, and the row 1 lane of
    // the same x takes its R4 product.
    if (ROW == 0) begin : g_multiply

      logic [ODD_WIDTH-1:0] slope_wide;
      logic [ODD_WIDTH-1:0] odd_product;
      logic [ODD_WIDTH-1:0] r3_product;
      logic [ODD_WIDTH-1:0] r4_product;
      logic entry_clk;
      logic hold_clk;

      // slope_x * odd, loaded once a candidate as its first read passes
      assign slope_wide = ODD_WIDTH'($signed(slope_x));
      assign odd_product = slope_wide * ODD_WIDTH'(ODD);

      zrc_clock_gate u_entry_gate (
        .clk(clk),
        .en(load_r3 | ~rst_n),
        .test_en(scan_en),
        .gclk(entry_clk)
      );

      always_ff @(posedge entry_clk) begin
        r3_product <= odd_product;
      end

      // The second register holds the product for the last reads of a
      // candidate while r3_product already takes the next one.
      zrc_clock_gate u_hold_gate (
        .clk(clk),
        .en(load_r4 | ~rst_n),
        .test_en(scan_en),
        .gclk(hold_clk)
      );

      always_ff @(posedge hold_clk) begin
        r4_product <= r3_product;
      end

      // every valid read finds the products that ungated registers would hold
      assert property (@(posedge clk) disable iff (!rst_n || scan_en)
        valid_r3 |-> r3_product === $past(odd_product));
      assert property (@(posedge clk) disable iff (!rst_n || scan_en)
        valid_r4 |-> r4_product === $past(odd_product, 2));

      if (SHIFT == 0) begin : g_odd
        assign product = 33'($signed(r4_product));
      end else begin : g_even
        assign product = 33'($signed({r4_product, SHIFT'(0)}));
      end

    end else begin : g_share

      assign product = product_in;

    end

    assign product_out = product;

    // slice sums, value bits 10:0 complete
    assign low_sum = {1'b0, row_base[10:0]} + {1'b0, product[10:0]};

    always_ff @(posedge clk) begin
      r5_carry <= low_sum[11];
      r5_equal <= low_sum[10:6] == r2_pixel[4:0];
      r5_middle <= {1'b0, row_base[21:11]} + {1'b0, product[21:11]};
      r5_high <= row_base[32:22] + product[32:22];
    end

    // value bits 21:11
    assign middle_sum = r5_middle + 12'(r5_carry);

    always_ff @(posedge clk) begin
      r6_carry <= middle_sum[11];
      r6_equal <= r5_equal & (middle_sum[10:0] == r5_pixel[15:5]);
      r6_high <= r5_high;
    end

    // value bits 32:22
    assign high_sum = r6_high + 11'(r6_carry);

    always_ff @(posedge clk) begin
      r7_match <= r6_equal & (high_sum == {3'b000, r6_pixel});
    end

  end

  // two delays bring the match bit to the mask accumulator with its tag
  always_ff @(posedge clk) begin
    match_delay <= {match_delay[0], r7_match};
  end

  assign match = match_delay[1];

endmodule
