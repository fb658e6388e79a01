module akagi_zrc_eval_checks (
  input logic        clk,
  input logic        rst_n,
  input logic        plane_req,
  input logic [7:0]  plane_address,
  input logic        plane_pending,
  input logic        stage_load,
  input logic [84:0] cand_rdata,
  input logic [84:0] staging,
  input logic        q1_valid,
  input logic        q1_first,
  input logic [7:0]  q1_address,
  input logic        q2_valid,
  input logic        q2_first,
  input logic        e1_valid,
  input logic        e1_first,
  input logic [7:0]  e1_address,
  input logic [7:1]  entry_enable,
  input logic [7:1]  hold_enable
);

  timeunit 1ns;
  timeprecision 1ps;

  // Shadow of the staged plane, taken from the plane request and moved on by
  // the two port stages alone, so that it does not depend on the broadcast.
  logic [7:0] request_address;
  logic [7:0] pending_address;
  logic [7:0] staged_address;
  logic [84:0] staged_plane;
  logic staged_known;

  always @(posedge clk) begin
    if (!rst_n) begin
      staged_known <= 1'b0;
    end else begin
      if (plane_req) begin
        request_address <= plane_address;
      end
      if (plane_pending) begin
        pending_address <= request_address;
      end
      if (stage_load) begin
        staged_address <= pending_address;
        staged_plane <= cand_rdata;
        staged_known <= 1'b1;
      end
    end
  end

  // staging at the coefficient and valid bit loads
  always @(posedge clk) begin
    if (rst_n && q1_valid && q1_first) begin
      if (!staged_known || staged_address != q1_address || staging !== staged_plane) begin
        $fatal(1, "eval checks: first read of plane %h leaves q1 with plane %h staged (%0s)", q1_address,
          staged_address, staging === staged_plane ? "data as read" : "data not as read");
      end
    end
    if (rst_n && e1_valid && e1_first) begin
      if (!staged_known || staged_address != e1_address || staging !== staged_plane) begin
        $fatal(1, "eval checks: first read of plane %h leaves e1 with plane %h staged (%0s)", e1_address,
          staged_address, staging === staged_plane ? "data as read" : "data not as read");
      end
    end
  end

  // product gates open only for a first read in their stage, or in reset
  always @(posedge clk) begin
    for (int x = 1; x < 8; x++) begin
      if (rst_n && entry_enable[x] !== 1'b0 && !(q2_valid && q2_first)) begin
        $fatal(1, "eval checks: lane %0d entry gate enabled with no first read in q2", x);
      end
      if (rst_n && hold_enable[x] !== 1'b0 && !(e1_valid && e1_first)) begin
        $fatal(1, "eval checks: lane %0d hold gate enabled with no first read in e1", x);
      end
    end
  end

endmodule

bind akagi_zrc akagi_zrc_eval_checks u_eval_checks (
  .clk           (clk),
  .rst_n         (reset_copy_n),
  .plane_req     (u_eval_seq.plane_req),
  .plane_address ({u_eval_seq.plane_search_slot, u_eval_seq.plane_candidate}),
  .plane_pending (u_eval_seq.plane_pending),
  .stage_load    (u_eval_seq.stage_load),
  .cand_rdata    (u_eval_seq.cand_rdata[84:0]),
  .staging       ({u_bcast.staging_valid, u_bcast.staging}),
  .q1_valid      (u_eval_seq.q1_valid),
  .q1_first      (u_eval_seq.q1_first),
  .q1_address    ({u_eval_seq.q1_search_slot, u_eval_seq.q1_candidate}),
  .q2_valid      (u_eval_seq.q2_valid),
  .q2_first      (u_eval_seq.q2_first),
  .e1_valid      (u_eval_seq.e1_valid),
  .e1_first      (u_eval_seq.e1_first),
  .e1_address    ({u_eval_seq.e1_sslot, u_eval_seq.e1_cand}),
  .entry_enable  ({g_lane[7].u_lane.g_product.g_multiply.u_entry_gate.en,
                   g_lane[6].u_lane.g_product.g_multiply.u_entry_gate.en,
                   g_lane[5].u_lane.g_product.g_multiply.u_entry_gate.en,
                   g_lane[4].u_lane.g_product.g_multiply.u_entry_gate.en,
                   g_lane[3].u_lane.g_product.g_multiply.u_entry_gate.en,
                   g_lane[2].u_lane.g_product.g_multiply.u_entry_gate.en,
                   g_lane[1].u_lane.g_product.g_multiply.u_entry_gate.en}),
  .hold_enable   ({g_lane[7].u_lane.g_product.g_multiply.u_hold_gate.en,
                   g_lane[6].u_lane.g_product.g_multiply.u_hold_gate.en,
                   g_lane[5].u_lane.g_product.g_multiply.u_hold_gate.en,
                   g_lane[4].u_lane.g_product.g_multiply.u_hold_gate.en,
                   g_lane[3].u_lane.g_product.g_multiply.u_hold_gate.en,
                   g_lane[2].u_lane.g_product.g_multiply.u_hold_gate.en,
                   g_lane[1].u_lane.g_product.g_multiply.u_hold_gate.en})
);
