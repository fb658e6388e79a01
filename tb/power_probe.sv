// bound into akagi_zrc; names below resolve upward into the design
module zrc_power_probe (
  input logic         clk,
  input logic         rst_n,
  input logic         reset_copy_n,
  input logic         e1_valid,
  input logic         e1_first,
  input logic         e2_valid,
  input logic         bc_valid,
  input logic [31:0]  bc_offset,
  input logic [25:0]  bc_sy,
  input logic [103:0] bc_sx,
  input logic [383:0] rd_q,
  input logic [63:0]  mask_rdata
);

  longint cycles;

  // depth macros
  longint depth_ce;
  longint depth_macro_ce;
  longint depth_write;
  longint depth_read;
  longint depth_eval_read;
  longint depth_eval_plane;
  longint depth_fit_read;

  // candidate macro
  longint cand_ce;
  longint cand_macro_ce;
  longint cand_write;
  longint cand_write_empty;
  longint cand_read;
  longint cand_stage;
  longint cand_broadcast;
  longint cand_broadcast_empty;
  longint cand_overwritten;
  longint cand_pack_read;
  longint cand_pack_used;
  logic staged;

  // mask macro
  longint mask_ce;
  longint mask_write;
  longint mask_write_empty;
  longint mask_read;
  longint mask_select;
  longint mask_select_empty;

  // toggles at the lane inputs, all and on cycles whose stage holds no evaluation read
  longint bc_toggles;
  longint bc_toggles_idle;
  longint bc_toggles_invalid;
  longint sx_toggles;
  longint sx_toggles_idle;
  longint sx_toggles_invalid;
  longint rd_toggles;
  longint rd_toggles_idle;
  longint rd_toggles_invalid;
  longint rd_toggles_fit;
  logic [84:0] bc_last;
  logic [103:0] sx_last;
  logic [383:0] rd_last;
  int changed;
  logic e1_plane;

  initial begin
    cycles = 0;
    depth_ce = 0;
    depth_macro_ce = 0;
    depth_write = 0;
    depth_read = 0;
    depth_eval_read = 0;
    depth_eval_plane = 0;
    depth_fit_read = 0;
    cand_ce = 0;
    cand_macro_ce = 0;
    cand_write = 0;
    cand_write_empty = 0;
    cand_read = 0;
    cand_stage = 0;
    cand_broadcast = 0;
    cand_broadcast_empty = 0;
    cand_overwritten = 0;
    cand_pack_read = 0;
    cand_pack_used = 0;
    staged = 1'b0;
    mask_ce = 0;
    mask_write = 0;
    mask_write_empty = 0;
    mask_read = 0;
    mask_select = 0;
    mask_select_empty = 0;
    bc_toggles = 0;
    bc_toggles_idle = 0;
    bc_toggles_invalid = 0;
    sx_toggles = 0;
    sx_toggles_idle = 0;
    sx_toggles_invalid = 0;
    rd_toggles = 0;
    rd_toggles_idle = 0;
    rd_toggles_invalid = 0;
    rd_toggles_fit = 0;
    bc_last = '0;
    sx_last = '0;
    rd_last = '0;
  end

  // every edge after both resets, sampled as the registers see it
  always @(posedge clk) begin
    if (rst_n && reset_copy_n) begin
      cycles++;

      if (u_depth_port.port_ce) begin
        depth_ce++;
        if (u_depth_port.port_we) depth_write++;
        else depth_read++;
      end
      // requests above, the macros' own chip enable here
      if (u_depth_port.macro_ce) depth_macro_ce++;
      if (u_eval_seq.u_cand_ram.ce) cand_macro_ce++;
      if (e1_valid) depth_eval_read++;
      if (e2_valid && bc_valid) depth_eval_plane++;
      if (u_fitter.rd3_valid) depth_fit_read++;

      if (u_eval_seq.ram_ce) begin
        cand_ce++;
        // entry bit 84 is the plane's valid bit
        if (u_eval_seq.ram_we) begin
          cand_write++;
          if (!u_eval_seq.ram_wdata[84]) cand_write_empty++;
        end
        else cand_read++;
      end
      // staging is loaded at the edge of stage_load and read at the edge of a first read
      if (e1_valid && e1_first && staged) begin
        cand_broadcast++;
        if (!u_bcast.staging_valid) cand_broadcast_empty++;
        staged = 1'b0;
      end
      if (u_eval_seq.stage_load) begin
        cand_stage++;
        if (staged) cand_overwritten++;
        staged = 1'b1;
      end
      if (u_pack.read_valid2) cand_pack_read++;
      // the first entry gives tag, limit and error; the others count only in a compressed record
      if (u_pack.beat_load && u_pack.beat_last) begin
        cand_pack_used += 1 + (u_pack.compressed ? int'(u_pack.res_count) - 1 : 0);
      end

      if (u_mask_acc.r11_ce) begin
        mask_ce++;
        if (u_mask_acc.r11_we) begin
          mask_write++;
          if (u_mask_acc.r11_wdata == '0) mask_write_empty++;
        end
        else mask_read++;
      end
      if (u_select.read_valid2) begin
        mask_select++;
        if (mask_rdata == '0) mask_select_empty++;
      end

      changed = $countones({bc_offset, bc_sy, bc_valid} ^ bc_last);
      bc_toggles += changed;
      if (!e2_valid) bc_toggles_idle += changed;
      else if (!bc_valid) bc_toggles_invalid += changed;
      changed = $countones(bc_sx ^ sx_last);
      sx_toggles += changed;
      if (!e2_valid) sx_toggles_idle += changed;
      else if (!bc_valid) sx_toggles_invalid += changed;
      changed = $countones(rd_q ^ rd_last);
      rd_toggles += changed;
      // a first read's plane is still in staging while its depth data is in rd_q
      e1_plane = e1_first ? u_bcast.staging[84] : bc_valid;
      if (!e1_valid) rd_toggles_idle += changed;
      else if (!e1_plane) rd_toggles_invalid += changed;
      if (!e1_valid && u_fitter.rd3_valid) rd_toggles_fit += changed;
    end
    bc_last = {bc_offset, bc_sy, bc_valid};
    sx_last = bc_sx;
    rd_last = rd_q;
  end

  final begin
    $display("PROBE cycles %0d", cycles);
    $display("PROBE depth_ce %0d", depth_ce);
    $display("PROBE depth_macro_ce %0d", depth_macro_ce);
    $display("PROBE depth_write %0d", depth_write);
    $display("PROBE depth_read %0d", depth_read);
    $display("PROBE depth_eval_read %0d", depth_eval_read);
    $display("PROBE depth_eval_plane %0d", depth_eval_plane);
    $display("PROBE depth_fit_read %0d", depth_fit_read);
    $display("PROBE cand_ce %0d", cand_ce);
    $display("PROBE cand_macro_ce %0d", cand_macro_ce);
    $display("PROBE cand_write %0d", cand_write);
    $display("PROBE cand_write_empty %0d", cand_write_empty);
    $display("PROBE cand_read %0d", cand_read);
    $display("PROBE cand_stage %0d", cand_stage);
    $display("PROBE cand_broadcast %0d", cand_broadcast);
    $display("PROBE cand_broadcast_empty %0d", cand_broadcast_empty);
    $display("PROBE cand_overwritten %0d", cand_overwritten);
    $display("PROBE cand_pack_read %0d", cand_pack_read);
    $display("PROBE cand_pack_used %0d", cand_pack_used);
    $display("PROBE mask_ce %0d", mask_ce);
    $display("PROBE mask_write %0d", mask_write);
    $display("PROBE mask_write_empty %0d", mask_write_empty);
    $display("PROBE mask_read %0d", mask_read);
    $display("PROBE mask_select %0d", mask_select);
    $display("PROBE mask_select_empty %0d", mask_select_empty);
    $display("PROBE bc_toggles %0d", bc_toggles);
    $display("PROBE bc_toggles_idle %0d", bc_toggles_idle);
    $display("PROBE bc_toggles_invalid %0d", bc_toggles_invalid);
    $display("PROBE sx_toggles %0d", sx_toggles);
    $display("PROBE sx_toggles_idle %0d", sx_toggles_idle);
    $display("PROBE sx_toggles_invalid %0d", sx_toggles_invalid);
    $display("PROBE rd_toggles %0d", rd_toggles);
    $display("PROBE rd_toggles_idle %0d", rd_toggles_idle);
    $display("PROBE rd_toggles_invalid %0d", rd_toggles_invalid);
    $display("PROBE rd_toggles_fit %0d", rd_toggles_fit);
    $display("PROBE end");
  end

endmodule

bind akagi_zrc zrc_power_probe u_power_probe (
  .clk          (clk),
  .rst_n        (rst_n),
  .reset_copy_n (reset_copy_n),
  .e1_valid     (e1_valid),
  .e1_first     (e1_first),
  .e2_valid     (e2_valid),
  .bc_valid     (bc_valid),
  .bc_offset    (bc_offset),
  .bc_sy        (bc_sy),
  .bc_sx        (bc_sx),
  .rd_q         (rd_q),
  .mask_rdata   (mask_rdata)
);
