module zrc_fitter (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  input  logic         filled_valid,
  input  logic [5:0]   filled_slot,
  input  logic [15:0]  filled_tag,
  input  logic [2:0]   filled_limit,
  input  logic         filled_err,
  output logic         fit_take,

  output logic         fit_req,
  output logic [7:0]   fit_addr,
  input  logic         fit_grant,
  input  logic [383:0] rd_q,

  output logic         cw_req,
  output logic [7:0]   cw_addr,
  output logic [127:0] cw_data,
  input  logic         cw_grant,

  input  logic         sslot_release,
  output logic         tile_fitted
);

  // anchor and span pixels as {y, x}, five from each half of each row pair
  localparam logic [5:0] ANCHOR [40] = '{
    6'o00, 6'o01, 6'o02, 6'o03, 6'o10, 6'o04, 6'o05, 6'o06, 6'o07, 6'o17,
    6'o20, 6'o23, 6'o30, 6'o32, 6'o33, 6'o24, 6'o27, 6'o34, 6'o35, 6'o37,
    6'o40, 6'o42, 6'o43, 6'o50, 6'o53, 6'o44, 6'o45, 6'o47, 6'o54, 6'o57,
    6'o60, 6'o70, 6'o71, 6'o72, 6'o73, 6'o67, 6'o74, 6'o75, 6'o76, 6'o77
  };

  function automatic int anchor_index(int x, int y);
    int index;
    index = 0;
    for (int i = 0; i < 40; i++) begin
      if (ANCHOR[i] == 6'(8 * y + x)) begin
        index = i;
      end
    end
    return index;
  endfunction

  // candidate c = 4q + k: anchor coordinate and sign of the span, from k and one bit of q
  function automatic logic [2:0] anchor_coordinate(logic [1:0] k, logic quadrant_bit);
    if (k == 2'd3) begin
      return quadrant_bit ? 3'd4 : 3'd3;
    end
    return quadrant_bit ? 3'd7 : 3'd0;
  endfunction

  function automatic logic positive_span(logic [1:0] k, logic quadrant_bit);
    return (k == 2'd3) ^ ~quadrant_bit;
  endfunction

  // exact slope for spans 1, 2 and 4 (one-hot), valid when it fits 26 bits
  function automatic logic [26:0] slope_of(logic [24:0] difference, logic [2:0] span_select);
    logic [26:0] slope;
    slope = '0;
    if (span_select[0]) begin
      slope |= {(difference[24:19] == '0) | (difference[24:19] == '1), difference[19:0], 6'b0};
    end
    if (span_select[1]) begin
      slope |= {(difference[24:20] == '0) | (difference[24:20] == '1), difference[20:0], 5'b0};
    end
    if (span_select[2]) begin
      slope |= {(difference[24:21] == '0) | (difference[24:21] == '1), difference[21:0], 4'b0};
    end
    return slope;
  endfunction

  // slope * corner = high - low with one adder: 3s = 4s - s, 4s = 4s - 0, 7s = 8s - s
  function automatic logic [28:0] corner_product(logic [25:0] slope, logic [2:0] factor);
    logic [28:0] wide;
    logic [28:0] high;
    logic [28:0] low;
    wide = {{3{slope[25]}}, slope};
    high = ({29{factor[2]}} & (wide << 3)) | ({29{factor[1]}} & (wide << 2));
    low = {29{factor[0]}} & wide;
    return high - low;
  endfunction

  // factor bits {8s, 4s, s} of a corner coordinate 0, 3, 4 or 7
  function automatic logic [2:0] corner_factor(logic [2:0] corner);
    return {corner == 3'd7, (corner == 3'd3) | (corner == 3'd4), (corner == 3'd3) | (corner == 3'd7)};
  endfunction

  // tile state
  logic         fit_busy;
  logic         start;
  logic         done;
  logic [4:0]   search_alloc;
  logic [4:0]   search_free;
  logic         search_full;

  // depth reads and their return
  logic         read_issuing;
  logic [1:0]   read_pair;
  logic         rd1_valid;
  logic         rd2_valid;
  logic         rd3_valid;
  logic [1:0]   rd1_pair;
  logic [1:0]   rd2_pair;
  logic [1:0]   rd3_pair;
  logic [23:0]  anchor [40];

  // candidate pipeline
  logic         advance;
  logic         issue;
  logic         issue_active;
  logic [3:0]   issue_cand;
  logic [23:0]  cand_d0 [16];
  logic [23:0]  cand_dx [16];
  logic [23:0]  cand_dy [16];

  logic         f1_valid;
  logic         f1_clk;
  logic [3:0]   f1_cand;
  logic         f1_x_positive;
  logic         f1_y_positive;
  logic [2:0]   f1_span;
  logic [23:0]  f1_d0;
  logic [23:0]  f1_dx;
  logic [23:0]  f1_dy;

  logic [24:0]  difference_x;
  logic [24:0]  difference_y;
  logic [26:0]  slope_x;
  logic [26:0]  slope_y;

  logic         f2_valid;
  logic         f2_clk;
  logic [3:0]   f2_cand;
  logic [2:0]   f2_factor_x;
  logic [2:0]   f2_factor_y;
  logic [23:0]  f2_d0;
  logic [25:0]  f2_slope_x;
  logic [25:0]  f2_slope_y;
  logic         f2_plane_valid;

  logic         f3_valid;
  logic         f3_clk;
  logic [3:0]   f3_cand;
  logic [23:0]  f3_d0;
  logic [28:0]  f3_product_x;
  logic [28:0]  f3_product_y;
  logic [25:0]  f3_slope_x;
  logic [25:0]  f3_slope_y;
  logic         f3_plane_valid;

  logic         f4_valid;
  logic         f4_clk;
  logic [3:0]   f4_cand;
  logic         f4_last;
  logic [31:0]  f4_offset;
  logic [25:0]  f4_slope_x;
  logic [25:0]  f4_slope_y;
  logic         f4_plane_valid;

  // tile start and end
  assign search_full = (search_alloc[3:0] == search_free[3:0]) & (search_alloc[4] != search_free[4]);
  assign start = ~fit_busy & filled_valid & ~search_full;
  assign done = cw_req & cw_grant & f4_last;
  assign fit_take = done;
  assign tile_fitted = done;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fit_busy <= 1'b0;
      search_alloc <= '0;
      search_free <= '0;
    end else begin
      if (start) begin
        fit_busy <= 1'b1;
      end else if (done) begin
        fit_busy <= 1'b0;
      end
      if (done) begin
        search_alloc <= search_alloc + 5'd1;
      end
      if (sslot_release) begin
        search_free <= search_free + 5'd1;
      end
    end
  end

  // read the four row pairs
  assign fit_req = read_issuing;
  assign fit_addr = {filled_slot, read_pair};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_issuing <= 1'b0;
      read_pair <= '0;
    end else if (start) begin
      read_issuing <= 1'b1;
      read_pair <= '0;
    end else if (fit_grant) begin
      read_issuing <= read_pair != 2'd3;
      read_pair <= read_pair + 2'd1;
    end
  end

  // data of a read granted in cycle g is in rd_q in cycle g + 3
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rd1_valid <= 1'b0;
      rd2_valid <= 1'b0;
      rd3_valid <= 1'b0;
    end else begin
      rd1_valid <= fit_grant;
      rd2_valid <= rd1_valid;
      rd3_valid <= rd2_valid;
    end
  end

  always_ff @(posedge clk) begin
    rd1_pair <= read_pair;
    rd2_pair <= rd1_pair;
    rd3_pair <= rd2_pair;
  end

  // anchor registers, one group for each row pair and channel, so each channel keeps its own five pixels
  for (genvar p = 0; p < 4; p++) begin : g_pair
    for (genvar h = 0; h < 2; h++) begin : g_channel
      logic pixel_clk;

      zrc_clock_gate u_pixel_gate (
        .clk     (clk),
        .en      ((rd3_valid & (rd3_pair == p)) | ~rst_n),
        .test_en (scan_en),
        .gclk    (pixel_clk)
      );

      for (genvar j = 0; j < 5; j++) begin : g_pixel
        localparam int INDEX = 10 * p + 5 * h + j;
        localparam int X = int'(ANCHOR[INDEX][2:0]);
        localparam int ROW = int'(ANCHOR[INDEX][3]);

        logic [23:0] pixel_q;

        always_ff @(posedge pixel_clk) begin
          pixel_q <= rd_q[24 * (8 * ROW + X) +: 24];
        end

        assign anchor[INDEX] = pixel_q;
      end
    end
  end

  // candidates enter after the last row pair is captured
  assign advance = ~f4_valid | cw_grant;
  assign issue = issue_active & advance;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      issue_active <= 1'b0;
      issue_cand <= '0;
    end else if (rd3_valid & (rd3_pair == 2'd3)) begin
      issue_active <= 1'b1;
      issue_cand <= '0;
    end else if (issue) begin
      issue_active <= issue_cand != 4'd15;
      issue_cand <= issue_cand + 4'd1;
    end
  end

  // f1: pixel select
  for (genvar c = 0; c < 16; c++) begin : g_cand
    localparam logic [3:0] CAND = 4'(c);
    localparam int AX = int'(anchor_coordinate(CAND[1:0], CAND[2]));
    localparam int AY = int'(anchor_coordinate(CAND[1:0], CAND[3]));
    localparam int SIZE = (CAND[1:0] == 2'd1) ? 2 : (CAND[1:0] == 2'd2) ? 4 : 1;
    localparam int DX = positive_span(CAND[1:0], CAND[2]) ? SIZE : -SIZE;
    localparam int DY = positive_span(CAND[1:0], CAND[3]) ? SIZE : -SIZE;

    assign cand_d0[c] = anchor[anchor_index(AX, AY)];
    assign cand_dx[c] = anchor[anchor_index(AX + DX, AY)];
    assign cand_dy[c] = anchor[anchor_index(AX, AY + DY)];
  end

  zrc_clock_gate u_f1_gate (
    .clk     (clk),
    .en      (issue | ~rst_n),
    .test_en (scan_en),
    .gclk    (f1_clk)
  );

  always_ff @(posedge f1_clk) begin
    f1_cand <= issue_cand;
    f1_x_positive <= positive_span(issue_cand[1:0], issue_cand[2]);
    f1_y_positive <= positive_span(issue_cand[1:0], issue_cand[3]);
    f1_span <= {issue_cand[1:0] == 2'd2, issue_cand[1:0] == 2'd1, issue_cand[1:0] == 2'd0 || issue_cand[1:0] == 2'd3};
    f1_d0 <= cand_d0[issue_cand];
    f1_dx <= cand_dx[issue_cand];
    f1_dy <= cand_dy[issue_cand];
  end

  // f2: slopes
  assign difference_x = f1_x_positive ? {1'b0, f1_dx} - {1'b0, f1_d0} : {1'b0, f1_d0} - {1'b0, f1_dx};
  assign difference_y = f1_y_positive ? {1'b0, f1_dy} - {1'b0, f1_d0} : {1'b0, f1_d0} - {1'b0, f1_dy};
  assign slope_x = slope_of(difference_x, f1_span);
  assign slope_y = slope_of(difference_y, f1_span);

  zrc_clock_gate u_f2_gate (
    .clk     (clk),
    .en      ((advance & f1_valid) | ~rst_n),
    .test_en (scan_en),
    .gclk    (f2_clk)
  );

  always_ff @(posedge f2_clk) begin
    f2_cand <= f1_cand;
    f2_factor_x <= corner_factor(anchor_coordinate(f1_cand[1:0], f1_cand[2]));
    f2_factor_y <= corner_factor(anchor_coordinate(f1_cand[1:0], f1_cand[3]));
    f2_d0 <= f1_d0;
    f2_slope_x <= slope_x[25:0];
    f2_slope_y <= slope_y[25:0];
    f2_plane_valid <= slope_x[26] & slope_y[26];
  end

  // f3: slope_x * ax and slope_y * ay
  zrc_clock_gate u_f3_gate (
    .clk     (clk),
    .en      ((advance & f2_valid) | ~rst_n),
    .test_en (scan_en),
    .gclk    (f3_clk)
  );

  always_ff @(posedge f3_clk) begin
    f3_cand <= f2_cand;
    f3_d0 <= f2_d0;
    f3_product_x <= corner_product(f2_slope_x, f2_factor_x);
    f3_product_y <= corner_product(f2_slope_y, f2_factor_y);
    f3_slope_x <= f2_slope_x;
    f3_slope_y <= f2_slope_y;
    f3_plane_valid <= f2_plane_valid;
  end

  // f4: offset = d0 * 64 - slope_x * ax - slope_y * ay, held as the write request
  zrc_clock_gate u_f4_gate (
    .clk     (clk),
    .en      ((advance & f3_valid) | ~rst_n),
    .test_en (scan_en),
    .gclk    (f4_clk)
  );

  always_ff @(posedge f4_clk) begin
    f4_cand <= f3_cand;
    f4_last <= f3_cand == 4'd15;
    f4_offset <= {2'b0, f3_d0, 6'b0} - {{3{f3_product_x[28]}}, f3_product_x} - {{3{f3_product_y[28]}}, f3_product_y};
    f4_slope_x <= f3_slope_x;
    f4_slope_y <= f3_slope_y;
    f4_plane_valid <= f3_plane_valid;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      f1_valid <= 1'b0;
      f2_valid <= 1'b0;
      f3_valid <= 1'b0;
      f4_valid <= 1'b0;
    end else if (advance) begin
      f1_valid <= issue;
      f2_valid <= f1_valid;
      f3_valid <= f2_valid;
      f4_valid <= f3_valid;
    end
  end

  // candidate entry with the tile's side information
  assign cw_req = f4_valid;
  assign cw_addr = {search_alloc[3:0], f4_cand};
  assign cw_data = {23'h0, filled_err, filled_limit, filled_tag, f4_plane_valid, f4_slope_y, f4_slope_x, f4_offset};

endmodule
