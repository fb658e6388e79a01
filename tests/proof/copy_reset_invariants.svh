// Body of the module staging_invariants for slope_x copy 0 whose gate opens on every cycle outside reset
// and not in reset, whose ports scripts/staging_proof.py declares: f_ is the frozen design, m_ the
// mutant. Control is read from the frozen design, since outside the copy's fan-out the two are one. The
// mutant's copy follows the staging register, so it also takes planes that are not valid, and the lane
// products loaded from it match the frozen design's only behind a valid plane. From an arbitrary start
// the copy can differ at a candidate's first read, so the outputs are compared from the first reset on.

  wire rst_n = f_reset_copy_n;
  wire [4:0] tag_valid = f_tag_valid;
  wire [1:0] tag_group [5];
  for (genvar s = 0; s < 5; s++) begin : g_stage
    assign tag_group[s] = f_tag_group[2*s+1:2*s];
  end

  // monitors, cleared at every edge in reset: a reset seen, a plane staged, a read past q1, q2 and e1,
  // reads past e1 and past the last tag stage (mod 4), four reads past the last tag stage, groups
  // loaded, and the coefficients and the two products loaded from a valid plane
  reg seen;
  reg staged;
  reg coefficients_loaded;
  reg product3_loaded;
  reg product4_loaded;
  reg read_past_q1;
  reg read_past_q2;
  reg read_past_e1;
  reg [1:0] count_e1;
  reg [1:0] count_tags;
  reg full_round;
  reg [3:0] group_loaded;

  // first reads in q1, q2 and e1, and the plane validity of each read from q1 to e2
  wire first_in_q1 = f_q1_valid & f_q1_first;
  wire first_in_q2 = f_q2_valid & f_q2_first;
  wire first_in_e1 = f_e1_valid & f_e1_first;
  wire plane_q1 = f_q1_first ? f_staging_valid : f_candidate_valid;
  reg plane_q2;
  reg plane_e1;
  reg plane_e2;

  always @(posedge clk) begin
    plane_q2 <= plane_q1;
    plane_e1 <= plane_q2;
    plane_e2 <= plane_e1;
  end

  // the staged slope_x of the cycle before, and whether that cycle was out of reset
  reg [25:0] previous_sx;
  reg previous_run;

  always @(posedge clk) begin
    previous_sx <= f_staging[57:32];
    previous_run <= rst_n;
  end

  // a read of the latest candidate granted, with its first read in q1, q2, e1 or past it
  wire started = (f_read_index != 2'd0) | (f_q1_valid & !f_q1_first) | (f_q2_valid & !f_q2_first) |
    (f_e1_valid & !f_e1_first);

  always @(posedge clk) begin
    seen <= seen | ~rst_n;
    if (!rst_n) begin
      staged <= 1'b0;
      coefficients_loaded <= 1'b0;
      product3_loaded <= 1'b0;
      product4_loaded <= 1'b0;
      read_past_q1 <= 1'b0;
      read_past_q2 <= 1'b0;
      read_past_e1 <= 1'b0;
      count_e1 <= 2'd0;
      count_tags <= 2'd0;
      full_round <= 1'b0;
      group_loaded <= 4'd0;
    end else begin
      staged <= staged | f_stage_load;
      coefficients_loaded <= coefficients_loaded | (first_in_q1 & f_staging_valid);
      if (first_in_q2) begin
        product3_loaded <= plane_q2 & coefficients_loaded;
      end
      if (first_in_e1) begin
        product4_loaded <= plane_e1 & product3_loaded;
      end
      read_past_q1 <= read_past_q1 | f_q1_valid;
      read_past_q2 <= read_past_q2 | f_q2_valid;
      read_past_e1 <= read_past_e1 | f_e1_valid;
      count_e1 <= count_e1 + {1'b0, f_e1_valid};
      count_tags <= count_tags + {1'b0, tag_valid[4]};
      full_round <= full_round | (tag_valid[4] & (count_tags == 2'd3));
      if (tag_valid[4]) begin
        group_loaded[tag_group[4]] <= 1'b1;
      end
    end
  end

  // reads in the tag stages behind each stage
  wire [1:0] behind [5];
  assign behind[4] = 2'd0;
  for (genvar s = 0; s < 4; s++) begin : g_behind
    assign behind[s] = behind[s+1] + {1'b0, tag_valid[s+1]};
  end
  wire [1:0] in_tags = behind[0] + {1'b0, tag_valid[0]};

  wire staging_equal = f_staging == m_staging;
  wire coefficients_equal = {f_bc_offset, f_bc_sy, f_bc_sx[$bits(f_bc_sx)-1:26]} ==
    {m_bc_offset, m_bc_sy, m_bc_sx[$bits(m_bc_sx)-1:26]};
  wire plane_valid_equal = f_bc_valid == m_bc_valid;
  wire product3_equal = f_product3 == m_product3;
  wire product4_equal = f_product4 == m_product4;
  wire [3:0] group_equal = {f_r8_group3 == m_r8_group3, f_r8_group2 == m_r8_group2,
    f_r8_group1 == m_r8_group1, f_r8_group0 == m_r8_group0};
  wire [4:0] stage_equal = {f_stage4 == m_stage4, f_stage3 == m_stage3, f_stage2 == m_stage2,
    f_stage1 == m_stage1, f_stage0 == m_stage0};
  wire [4:0] plane_equal = ~(f_tag_plane ^ m_tag_plane);

  // match delays, bit 0 of every lane and then bit 1
  wire [1:0] delay_equal;
  for (genvar d = 0; d < 2; d++) begin : g_delay
    wire [15:0] f_bits;
    wire [15:0] m_bits;
    for (genvar lane = 0; lane < 16; lane++) begin : g_bit
      assign f_bits[lane] = f_delay[2*lane+d];
      assign m_bits[lane] = m_delay[2*lane+d];
    end
    assign delay_equal[d] = f_bits == m_bits;
  end

  // a valid read of a valid plane in each lane stage: R3 and R4 hold the values of the reads in e1 and
  // e2, R5 to R7 and the two match delays those of the reads in the tag stages
  wire [4:0] lane_valid = {tag_valid[2:0] & f_tag_plane[2:0], f_e2_valid & plane_e2, f_e1_valid & plane_e1};
  wire r9_equal = f_r9_mask == m_r9_mask;
  wire r10_equal = f_r10_mask == m_r10_mask;
  wire r11_equal = f_r11_wdata == m_r11_wdata;

  wire [3:0] expected_loaded;
  for (genvar g = 0; g < 4; g++) begin : g_loaded
    assign expected_loaded[g] = full_round | (count_tags > g);
  end

  wire [4:0] tag_order;
  for (genvar s = 0; s < 5; s++) begin : g_order
    assign tag_order[s] = !tag_valid[s] |
      ((tag_group[s] == count_tags + behind[s]) & (f_tag_last[s] == (tag_group[s] == 2'd3)));
  end

  assign compare = seen;

`ifdef FORMAL
  always @* begin
    if (seen) begin
      // the mutant's copy 0 holds the staged slope_x of the cycle before, and both copies hold the
      // staged plane as a valid plane's first read passes q2
      copy_follows_staging: assert (!previous_run | (m_bc_sx[25:0] == previous_sx));
      copy_equal_at_first_read: assert (!(first_in_q2 & plane_q2) |
        ((f_bc_sx[25:0] == f_staging[57:32]) & (m_bc_sx[25:0] == f_staging[57:32])));
      // the staging register holds a plane read since the reset before a first read can enter
      staging_equal_once_staged: assert (!staged | staging_equal);
      plane_requested_is_staged: assert (!(f_plane_own | f_plane_next) | staged | f_plane_pending | f_stage_load);
      q1_first_is_staged: assert (!(f_q1_valid & f_q1_first) | staged);
      q2_first_is_staged: assert (!(f_q2_valid & f_q2_first) | staged);
      e1_first_is_staged: assert (!(f_e1_valid & f_e1_first) | staged);
      // the coefficients but copy 0 hold a staged plane once a valid one has passed q1, and the products
      // while the last first read that passed R3 and R4 was of a valid plane; the plane valid bit once a
      // read has passed e1
      coefficients_equal_once_loaded: assert (!coefficients_loaded | coefficients_equal);
      product3_equal_once_loaded: assert (!product3_loaded | (product3_equal & coefficients_loaded));
      product4_equal_once_loaded: assert (!product4_loaded | (product4_equal & (product3_loaded | first_in_e1)));
      plane_valid_equal_after_read: assert (!read_past_e1 | plane_valid_equal);
      // the staged plane stays until a candidate's first read has passed e1
      q1_first_not_restaged: assert (!first_in_q1 | (!f_stage_load & !f_plane_pending));
      q2_first_not_restaged: assert (!first_in_q2 | (!f_stage_load & !f_plane_pending &
        (f_staging_valid == f_candidate_valid)));
      e1_first_not_restaged: assert (!first_in_e1 | (f_staging_valid == f_candidate_valid));
      // each read's plane validity against the held validity and the broadcast's valid bit
      plane_q2_held: assert (!f_q2_valid | (plane_q2 == f_candidate_valid));
      plane_e1_held: assert (!f_e1_valid | (plane_e1 == (f_e1_first ? f_candidate_valid : f_bc_valid)));
      plane_e2_broadcast: assert (!f_e2_valid | (plane_e2 == f_bc_valid));
      q1_later_broadcast: assert (!(f_q1_valid & !f_q1_first & !first_in_q2 & !first_in_e1) |
        (f_bc_valid == f_candidate_valid));
      q2_later_broadcast: assert (!(f_q2_valid & !f_q2_first & !first_in_e1) | (f_bc_valid == f_candidate_valid));
      started_broadcast: assert (!(started & !first_in_q1 & !first_in_q2 & !first_in_e1) |
        (f_bc_valid == f_candidate_valid));
      // a read of a valid plane finds the coefficients and the products loaded from valid planes
      held_valid_loaded: assert (!(read_past_q1 & f_candidate_valid) | coefficients_loaded);
      started_product3: assert (!(started & f_candidate_valid & !first_in_q1 & !first_in_q2) | product3_loaded);
      started_product4: assert (!(started & f_candidate_valid & !first_in_q1 & !first_in_q2 & !first_in_e1) |
        product4_loaded);
      q2_valid_loaded: assert (!(f_q2_valid & plane_q2) | coefficients_loaded);
      q2_later_product3: assert (!(f_q2_valid & !f_q2_first & plane_q2) | product3_loaded);
      q2_later_product4: assert (!(f_q2_valid & !f_q2_first & plane_q2 & !first_in_e1) | product4_loaded);
      e1_valid_product3: assert (!(f_e1_valid & plane_e1) | product3_loaded);
      e1_later_product4: assert (!(f_e1_valid & !f_e1_first & plane_e1) | product4_loaded);
      e2_valid_product4: assert (!(f_e2_valid & plane_e2) | product4_loaded);
      q2_after_read: assert (!f_q2_valid | read_past_q1);
      e1_after_read: assert (!f_e1_valid | read_past_q2);
      e2_after_read: assert (!f_e2_valid | read_past_e1);
      past_q2_after_q1: assert (!read_past_q2 | read_past_q1);
      past_e1_after_q2: assert (!read_past_e1 | read_past_q2);
      no_read_no_count: assert (read_past_e1 | (count_e1 == 2'd0));
      // reads keep their order, so the first read since a reset is a candidate's first
      read_index_counts: assert (f_read_index == count_e1 + {1'b0, f_e1_valid} + {1'b0, f_q2_valid} + {1'b0, f_q1_valid});
      q1_order: assert (!f_q1_valid | ((f_q1_pair == count_e1 + {1'b0, f_e1_valid} + {1'b0, f_q2_valid}) &
        (f_q1_first == (f_q1_pair == 2'd0)) & (f_q1_last == (f_q1_pair == 2'd3))));
      q2_order: assert (!f_q2_valid | ((f_q2_pair == count_e1 + {1'b0, f_e1_valid}) &
        (f_q2_first == (f_q2_pair == 2'd0)) & (f_q2_last == (f_q2_pair == 2'd3))));
      e1_order: assert (!f_e1_valid | ((f_e1_pair == count_e1) &
        (f_e1_first == (f_e1_pair == 2'd0)) & (f_e1_last == (f_e1_pair == 2'd3))));
      tag_counts: assert (count_e1 == count_tags + in_tags + {1'b0, f_e2_valid});
      e2_order: assert (!f_e2_valid | ((f_e2_pair == count_tags + in_tags) & (f_e2_last == (f_e2_pair == 2'd3))));
      tags_order: assert (&tag_order);
      // lanes and row base behind valid tags, then the mask accumulator and its transport
      stages_equal_when_valid: assert (&(~lane_valid | stage_equal));
      delays_equal_when_valid: assert (&(~(tag_valid[4:3] & f_tag_plane[4:3]) | delay_equal));
      planes_equal_when_valid: assert (&(~tag_valid | plane_equal));
      groups_loaded_count: assert (group_loaded == expected_loaded);
      groups_equal_once_loaded: assert (&(~group_loaded | group_equal));
      write_after_all_groups: assert (!f_r8_write | (&group_loaded));
      r9_equal_when_valid: assert (!f_r9_valid | r9_equal);
      r10_equal_when_valid: assert (!f_r10_valid | r10_equal);
      r11_equal_when_written: assert (!f_r11_we | r11_equal);
    end
  end
`endif
