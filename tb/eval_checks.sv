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

module akagi_zrc_access_checks (
  input logic         clk,
  input logic         rst_n,
  input logic         e2_valid,
  input logic         e2_first,
  input logic         bc_valid,
  input logic         depth_ce,
  input logic         r1_load,
  input logic [161:0] coefficients,
  input logic         pack_read,
  input logic [1:0]   pack_slot,
  input logic         pack_full,
  input logic [2:0]   pack_count,
  input logic         candidate_ce
);

  timeunit 1ns;
  timeprecision 1ps;

  // Each check is stated at the macro pins and registers, apart from the skip
  // terms, so that a skip which stops working fails it.
  logic [2:0] depth_ce_past;
  logic [1:0] r1_load_past;
  logic [161:0] coefficients_past [3];
  logic [2:0] known;

  always @(posedge clk) begin
    depth_ce_past <= {depth_ce_past[1:0], depth_ce};
    r1_load_past <= {r1_load_past[0], r1_load};
    coefficients_past[0] <= coefficients;
    coefficients_past[1] <= coefficients_past[0];
    coefficients_past[2] <= coefficients_past[1];
    known <= rst_n ? {known[1:0], 1'b1} : 3'b000;
  end

  // depth macros enabled, and R1 loaded, exactly for reads of a valid plane
  always @(posedge clk) begin
    if (rst_n && &known && e2_valid) begin
      if (depth_ce_past[2] !== bc_valid || r1_load_past[1] !== bc_valid) begin
        $fatal(1, "eval checks: read with plane valid %b had depth enable %b and R1 load %b", bc_valid,
          depth_ce_past[2], r1_load_past[1]);
      end
    end
  end

  // coefficients held through a first read of a plane that is not valid
  always @(posedge clk) begin
    if (rst_n && &known && e2_valid && e2_first && !bc_valid) begin
      if (coefficients_past[1] !== coefficients_past[2]) begin
        $fatal(1, "eval checks: coefficients loaded for a plane that is not valid");
      end
    end
  end

  // packer reads of slots that the record cannot hold leave the candidate macro idle
  always @(posedge clk) begin
    if (rst_n && pack_read && pack_slot != 2'd0 && (!pack_full || pack_count <= {1'b0, pack_slot})) begin
      if (candidate_ce !== 1'b0) begin
        $fatal(1, "eval checks: candidate macro enabled for packer slot %0d of a record of %0d planes", pack_slot,
          pack_count);
      end
    end
  end

endmodule

bind akagi_zrc akagi_zrc_access_checks u_access_checks (
  .clk          (clk),
  .rst_n        (reset_copy_n),
  .e2_valid     (e2_valid),
  .e2_first     (e2_first),
  .bc_valid     (bc_valid),
  .depth_ce     (u_depth_port.macro_ce),
  .r1_load      (u_depth_port.r1_load),
  .coefficients ({bc_offset, bc_sy, bc_sx}),
  .pack_read    (u_pack.read_valid1),
  .pack_slot    (u_pack.read_slot1),
  .pack_full    (u_pack.res_full),
  .pack_count   (u_pack.res_count),
  .candidate_ce (u_eval_seq.u_cand_ram.ce)
);
