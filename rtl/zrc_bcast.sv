module zrc_bcast #(
  parameter int LANES = 16
) (
  input  logic                      clk,
  input  logic                      rst_n,
  input  logic                      scan_en,
  input  logic                      stage_load,
  input  logic [84:0]               stage_data,
  input  logic                      q1_valid,
  input  logic                      q1_first,
  input  logic                      e1_valid,
  input  logic                      e1_first,
  output logic                      read_skip,
  output logic [31:0]               bc_offset,
  output logic [25:0]               bc_sy,
  output logic                      bc_valid,
  output logic [(LANES/4)*26-1:0]   bc_sx
);

  localparam int COPIES = LANES / 4;

  logic staging_clk;
  logic [83:0] staging;
  logic staging_valid;
  logic candidate_valid;
  logic broadcast_load;
  logic coefficient_load;
  logic broadcast_clk;
  logic valid_load;

  // staging register
  zrc_clock_gate u_staging_gate (
    .clk(clk),
    .en(stage_load | ~rst_n),
    .test_en(scan_en),
    .gclk(staging_clk)
  );

  always_ff @(posedge staging_clk) begin
    staging <= stage_data[83:0];
  end

  // The plane valid bit has a plain enable, because the depth macros' chip
  // enable and R1 follow it and the coefficient gate does not.
  always_ff @(posedge clk) begin
    if (stage_load | ~rst_n) begin
      staging_valid <= stage_data[84];
    end
  end

  // The coefficients load when a candidate's first read leaves q1, so the row
  // base and the products are computed while the macro is read. A candidate
  // without a valid plane leaves the last valid plane in place.
  assign broadcast_load = q1_valid & q1_first;
  assign coefficient_load = broadcast_load & staging_valid;

  // validity of the candidate whose reads follow its first
  always_ff @(posedge clk) begin
    if (broadcast_load | ~rst_n) begin
      candidate_valid <= staging_valid;
    end
  end

  // evaluation read in q1 of a candidate without a valid plane
  assign read_skip = q1_valid & ~(q1_first ? staging_valid : candidate_valid);

  zrc_clock_gate u_broadcast_gate (
    .clk(clk),
    .en(coefficient_load | ~rst_n),
    .test_en(scan_en),
    .gclk(broadcast_clk)
  );

  always_ff @(posedge broadcast_clk) begin
    bc_offset <= staging[31:0];
    bc_sy <= staging[83:58];
  end

  // plane valid bit, two cycles later as the first read leaves e1, for the
  // mask accumulator's tag line
  assign valid_load = e1_valid & e1_first;

  always_ff @(posedge clk) begin
    if (valid_load | ~rst_n) begin
      bc_valid <= staging_valid;
    end
  end

  // one slope_x copy for each group of neighbouring x, two x at 16 lanes and four at 8
  for (genvar k = 0; k < COPIES; k++) begin : g_copy

    logic copy_clk;
    logic [25:0] bc_sx_copy;

    zrc_clock_gate u_copy_gate (
      .clk(clk),
      .en(coefficient_load | ~rst_n),
      .test_en(scan_en),
      .gclk(copy_clk)
    );

    always_ff @(posedge copy_clk) begin
      bc_sx_copy <= staging[57:32];
    end

    assign bc_sx[26*k+25:26*k] = bc_sx_copy;

  end

  // coefficients change only behind a first read in q1 of a valid plane, the
  // valid bit only behind a first read in e1, or either at an edge in reset
  assert property (@(posedge clk) disable iff (scan_en)
    rst_n && !coefficient_load |=> ({bc_offset, bc_sy, bc_sx} === $past({bc_offset, bc_sy, bc_sx})));
  assert property (@(posedge clk) disable iff (scan_en)
    rst_n && coefficient_load |=>
      ({bc_offset, bc_sy, bc_sx} === $past({staging[31:0], staging[83:58], {COPIES{staging[57:32]}}})));
  assert property (@(posedge clk) disable iff (scan_en)
    rst_n && !(e1_valid & e1_first) |=> (bc_valid === $past(bc_valid)));

endmodule
