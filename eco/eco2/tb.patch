The testbench after the change, from the interface specification: PLANE_LIMIT takes 0 to 4, and a tile
under 0 without a read error expects the status 1 record with the off field (bit 21) set. A record that
differs names its status, off field and plane limit. The new run test=limit_zero checks a limit of 0
written in mid-stream and behind a waiting read, constant, fully covered and read-error tiles and writes
of 5 to 7 under it, records of both settings held by meta_ready, and resets while it stands.

Existing stimuli change where a write of 0 is no longer dropped, and their checks stay as they were.
constant_plane_limits wrote 0 and 8 as its ignored writes, whose bits 2:0 are now taken as a limit of 0,
and writes 5, 6, 7 and 13 instead. The random configuration writes drew 0 among the ignored limits, and
now draw 5 to 7 there and 0 in one taken limit write in ten, so every run with random configuration
writes meets a limit of 0. Two steps then wait for a record that a tile under 0 never gives, a constant
beat in constant_resets and a four-beat record in the reset run, and write a limit of 1 to 4 first
when random writes left 0.

--- a/tb/akagi_zrc_tb.sv
+++ b/tb/akagi_zrc_tb.sv
@@ -146,6 +146,7 @@ module akagi_zrc_tb;
   longint cycle_limit = 100000;
 
   stimulus_t commands_pending[$];
+  stimulus_t after_reset[$];
   stimulus_t offered;
   bit offer_active = 0;
 
@@ -172,6 +173,8 @@ module akagi_zrc_tb;
   bit record_waiting = 0;
   bit beat_waited = 0;
   int constant_beats_waited = 0;
+  int off_records = 0;
+  int off_beats_waited = 0;
   logic [128:0] record_payload;
 
   longint record_done_cycles[$];
@@ -183,6 +186,7 @@ module akagi_zrc_tb;
   longint record_begin = 0;
   int status_counts [4] = '{0, 0, 0, 0};
   int sequence_counts [4];
+  int sequence_off;
   int plane_counts [5] = '{0, 0, 0, 0, 0};
   int resets_applied = 0;
   int first_cycle_accepts = 0;
@@ -252,7 +256,7 @@ module akagi_zrc_tb;
         reads.push_back(read);
       end
       4'h2: begin
-        if (command[39:32] == 8'h00 && command[2:0] >= 3'd1 && command[2:0] <= 3'd4) begin
+        if (command[39:32] == 8'h00 && command[2:0] <= 3'd4) begin
           plane_limit = int'(command[2:0]);
         end else if (command[39:32] == 8'h01) begin
           cache = command[3:0];
@@ -404,6 +408,7 @@ module akagi_zrc_tb;
   function automatic void monitor_record();
     logic [127:0] expected_beat;
     bit expected_last;
+    string fields;
     if (meta_valid !== 1 || meta_ready !== 1) return;
     last_progress = cycle;
     if (record_beat == 0) begin
@@ -418,8 +423,13 @@ module akagi_zrc_tb;
     expected_beat = record_expected[128 * record_beat +: 128];
     expected_last = record_beat == record_expected_beats - 1;
     if (meta_data !== expected_beat || meta_last !== expected_last) begin
-      fail($sformatf("record %0d (tag %h) beat %0d: got %h last %b, expected %h last %b", records_seen,
-                     reads[records_seen].tag, record_beat, meta_data, meta_last, expected_beat, expected_last));
+      fields = "";
+      if (record_beat == 0) begin
+        fields = $sformatf(" (status %0d off %b, expected status %0d off %b under plane limit %0d)", meta_data[17:16],
+                           meta_data[21], expected_beat[17:16], expected_beat[21], reads[records_seen].plane_limit);
+      end
+      fail($sformatf("record %0d (tag %h) beat %0d: got %h last %b, expected %h last %b%s", records_seen,
+                     reads[records_seen].tag, record_beat, meta_data, meta_last, expected_beat, expected_last, fields));
     end
     record_beat++;
     if (meta_last === 1 || record_beat == 4) begin
@@ -430,6 +440,8 @@ module akagi_zrc_tb;
       status_counts[record_expected[17:16]]++;
       if (record_expected[17:16] == 2'd0) plane_counts[record_expected[20:18]]++;
       if (record_expected[17:16] == 2'd3 && beat_waited) constant_beats_waited++;
+      if (record_expected[21]) off_records++;
+      if (record_expected[21] && beat_waited) off_beats_waited++;
       record_statuses.push_back(int'(record_expected[17:16]));
       record_lengths.push_back(record_beat);
       record_begin_cycles.push_back(record_begin);
@@ -626,14 +638,15 @@ module akagi_zrc_tb;
     logic [31:0] value;
     draw = stimulus_random.below(weight_limit + weight_bad_limit + weight_attr + weight_bad_index + weight_bad_opcode);
     if (draw < weight_limit) begin
-      value = 32'(1 + stimulus_random.below(4));
+      value = 32'(stimulus_random.chance(10) ? 0 : 1 + stimulus_random.below(4));
       if (stimulus_random.chance(25)) value[31:3] = 29'(stimulus_random.next());
       commands_pending.push_back(command_item(config_command(8'h00, value, ignored_bits())));
       return;
     end
     draw -= weight_limit;
     if (draw < weight_bad_limit) begin
-      value = {29'(stimulus_random.next()), 3'(stimulus_random.chance(25) ? 0 : 5 + stimulus_random.below(3))};
+      value = 32'(5 + stimulus_random.below(3));
+      value[31:3] = 29'(stimulus_random.next());
       commands_pending.push_back(command_item(config_command(8'h00, value, ignored_bits())));
       return;
     end
@@ -707,6 +720,15 @@ module akagi_zrc_tb;
     rst_n = 1;
     resets_applied++;
   endtask
+
+  // A tile under a plane limit of 0 is neither constant nor compressed, so a limit of 0 that random writes
+  // left behind is replaced by 1 to 4 before a step that needs such records.
+  function automatic void limit_above_zero();
+    if (plane_limit == 0) begin
+      commands_pending.push_back(command_item(config_command(8'h00, 32'(1 + stimulus_random.below(4)), 20'd0)));
+    end
+  endfunction
+
   task automatic push_tiles(int tiles, int config_percent, int error_percent);
     for (int tile = 0; tile < tiles; tile++) begin
       if (stimulus_random.chance(config_percent)) push_config(4, 2, 3, 1, 1);
@@ -980,6 +1002,7 @@ module akagi_zrc_tb;
     finish_traffic();
     for (int round = 0; round < 2; round++) begin
       // four-beat records
+      limit_above_zero();
       for (int tile = 0; tile < 4; tile++) commands_pending.push_back(tile_item(TILE_MARKER, RESPONSE_OKAY, 50));
       record_ready_percent = 60;
       do @(negedge clk); while (!(meta_valid === 1 && meta_ready === 1 && record_beat == 1 + round));
@@ -1069,6 +1092,7 @@ module akagi_zrc_tb;
 
   function automatic void sequence_start(string name);
     sequence_counts = status_counts;
+    sequence_off = off_records;
     $display("cycle %0d: %s", cycle, name);
   endfunction
 
@@ -1328,6 +1352,7 @@ module akagi_zrc_tb;
     for (int step = 0; step < 4; step++) begin
       bit ready;
       ready = step % 2 == 0;
+      limit_above_zero();
       foreach (kinds[tile]) commands_pending.push_back(tile_item(kinds[tile], RESPONSE_OKAY, 50));
       wait_constant_beat(ready);
       if (!ready) repeat (1 + step) @(negedge clk);
@@ -1338,10 +1363,11 @@ module akagi_zrc_tb;
       finish_traffic();
       check_first_constant("a reset on a constant beat");
     end
+    limit_above_zero();
     sequence_end("constant_resets", -1, -1, 0, -1);
   endtask
 
-  // constant tiles under each plane limit, after valid and ignored limit writes
+  // constant tiles under each plane limit of 1 to 4, after valid and ignored limit writes
   task automatic constant_plane_limits();
     tile_t halves;
     sequence_start("constant_plane_limits");
@@ -1352,7 +1378,7 @@ module akagi_zrc_tb;
     for (int limit = 1; limit <= 4; limit++) begin
       commands_pending.push_back(command_item(config_command(8'h00, {29'(stimulus_random.next()), 3'(limit)},
                                                              ignored_bits())));
-      commands_pending.push_back(command_item(config_command(8'h00, 32'(limit == 1 ? 0 : 4 + limit), 20'd0)));
+      commands_pending.push_back(command_item(config_command(8'h00, 32'(limit == 4 ? 13 : 4 + limit), 20'd0)));
       commands_pending.push_back(constant_item(24'd0));
       commands_pending.push_back(constant_item(middle_depth()));
       commands_pending.push_back(constant_item(24'hFFFFFF));
@@ -1374,6 +1400,348 @@ module akagi_zrc_tb;
     constant_plane_limits();
   endtask
 
+  // plane limit 0
+
+  function automatic stimulus_t limit_item(logic [2:0] limit);
+    logic [19:0] ignored;
+    logic [28:0] high;
+    ignored = ignored_bits();
+    high = stimulus_random.chance(50) ? 29'(stimulus_random.next()) : 29'd0;
+    return command_item(config_command(8'h00, {high, limit}, ignored));
+  endfunction
+
+  function automatic stimulus_t quadrant_item();
+    logic [23:0] levels [4];
+    foreach (levels[index]) levels[index] = middle_depth();
+    return given_tile_item(tile_math::quadrant_tile(levels[0], levels[1], levels[2], levels[3]), 50);
+  endfunction
+
+  function automatic stimulus_t halves_item();
+    logic [23:0] left;
+    logic [23:0] right;
+    left = middle_depth();
+    right = middle_depth();
+    return given_tile_item(tile_math::quadrant_tile(left, right, left, right), 50);
+  endfunction
+
+  // a bad response, rlast early, or rlast one beat late, which also marks the next tile
+  function automatic stimulus_t error_item(response_kind_t kind);
+    stimulus_t item;
+    int beat;
+    logic [1:0] code;
+    item = constant_item(middle_depth());
+    beat = stimulus_random.below(7);
+    code = 2'(1 + stimulus_random.below(3));
+    case (kind)
+      RESPONSE_ONE: item.responses[2 * beat +: 2] = code;
+      RESPONSE_EARLY: item.lasts[beat] = 1;
+      default: begin
+        item.lasts[7] = 0;
+        item.late = 1;
+      end
+    endcase
+    return item;
+  endfunction
+
+  function automatic void off_end(string name, int planned);
+    if (off_records - sequence_off != planned) begin
+      fail($sformatf("%s: %0d records with the off bit, planned %0d", name, off_records - sequence_off, planned));
+    end
+  endfunction
+
+  function automatic void check_first_off(string where);
+    int beats;
+    record_t record;
+    if (reads.size() == 0 || records_seen != reads.size()) begin
+      fail($sformatf("no record after %s", where));
+      return;
+    end
+    record = tile_math::expected_record(reads[0].tile, reads[0].tag, reads[0].plane_limit, reads[0].error, beats);
+    if (record[21] !== 1) fail($sformatf("first tile after %s is not under a plane limit of 0", where));
+  endfunction
+
+  // 0 written between two descriptors while the tiles ahead of it are still in flight, writes of 5 to 7
+  // while it stands, then 1 to 4 again
+  task automatic zero_in_stream();
+    int first_zero;
+    sequence_start("zero_in_stream");
+    command_valid_percent = 100;
+    read_ready_percent = 100;
+    data_valid_percent = 100;
+    record_ready_percent = 100;
+
+    commands_pending.push_back(tile_item(TILE_MARKER, RESPONSE_OKAY, 50));
+    commands_pending.push_back(constant_item(middle_depth()));
+    commands_pending.push_back(quadrant_item());
+    commands_pending.push_back(halves_item());
+    commands_pending.push_back(tile_item(TILE_NOISE, RESPONSE_OKAY, 50));
+    commands_pending.push_back(tile_item(TILE_MARKER, RESPONSE_OKAY, 50));
+    first_zero = reads.size() + 6;
+
+    // constant, fully covered and read-error tiles under 0
+    commands_pending.push_back(limit_item(3'd0));
+    commands_pending.push_back(constant_item(24'd0));
+    commands_pending.push_back(constant_item(24'hFFFFFF));
+    commands_pending.push_back(constant_item(middle_depth()));
+    commands_pending.push_back(tile_item(TILE_MARKER, RESPONSE_OKAY, 50));
+    commands_pending.push_back(quadrant_item());
+    commands_pending.push_back(halves_item());
+    commands_pending.push_back(tile_item(TILE_NOISE, RESPONSE_OKAY, 50));
+    commands_pending.push_back(error_item(RESPONSE_ONE));
+    commands_pending.push_back(error_item(RESPONSE_EARLY));
+    commands_pending.push_back(error_item(RESPONSE_LATE));
+    commands_pending.push_back(constant_item(middle_depth()));
+
+    // ignored writes while 0 stands
+    commands_pending.push_back(limit_item(3'd5));
+    commands_pending.push_back(constant_item(middle_depth()));
+    commands_pending.push_back(limit_item(3'd6));
+    commands_pending.push_back(tile_item(TILE_MARKER, RESPONSE_OKAY, 50));
+    commands_pending.push_back(limit_item(3'd7));
+    commands_pending.push_back(quadrant_item());
+
+    // 1 to 4 again, with 0 once more between 2 and 3
+    commands_pending.push_back(limit_item(3'd1));
+    commands_pending.push_back(constant_item(middle_depth()));
+    commands_pending.push_back(tile_item(TILE_MARKER, RESPONSE_OKAY, 50));
+    commands_pending.push_back(halves_item());
+    commands_pending.push_back(tile_item(TILE_NOISE, RESPONSE_OKAY, 50));
+    commands_pending.push_back(limit_item(3'd2));
+    commands_pending.push_back(halves_item());
+    commands_pending.push_back(quadrant_item());
+    commands_pending.push_back(limit_item(3'd0));
+    commands_pending.push_back(constant_item(middle_depth()));
+    commands_pending.push_back(limit_item(3'd3));
+    commands_pending.push_back(quadrant_item());
+    commands_pending.push_back(constant_item(middle_depth()));
+    commands_pending.push_back(limit_item(3'd4));
+    commands_pending.push_back(quadrant_item());
+    commands_pending.push_back(constant_item(middle_depth()));
+    commands_pending.push_back(tile_item(TILE_MARKER, RESPONSE_OKAY, 50));
+
+    while (reads.size() <= first_zero) @(posedge clk);
+    if (records_seen >= first_zero) fail("zero_in_stream: the tiles ahead of the write of 0 had all left before it");
+    finish_traffic();
+    sequence_end("zero_in_stream", 8, 16, 4, 4);
+    off_end("zero_in_stream", 11);
+  endtask
+
+  // writes of 0 and of 4 queued behind a read that waits for axi_arready
+  task automatic zero_while_reads_wait();
+    int blocked;
+    sequence_start("zero_while_reads_wait");
+    command_valid_percent = 100;
+    data_valid_percent = 100;
+    record_ready_percent = 100;
+    blocked = command_blocked_cycles;
+    read_ready_hold_low = 1;
+    commands_pending.push_back(quadrant_item());
+    commands_pending.push_back(limit_item(3'd0));
+    commands_pending.push_back(quadrant_item());
+    commands_pending.push_back(limit_item(3'd4));
+    commands_pending.push_back(quadrant_item());
+    commands_pending.push_back(limit_item(3'd0));
+    commands_pending.push_back(constant_item(middle_depth()));
+    commands_pending.push_back(limit_item(3'd2));
+    commands_pending.push_back(halves_item());
+    wait_cycles(100);
+    if (command_blocked_cycles == blocked) fail("zero_while_reads_wait: cmd_ready never fell while a read waited");
+    @(negedge clk);
+    read_ready_hold_low = 0;
+    finish_traffic();
+    sequence_end("zero_while_reads_wait", 3, 2, 0, 0);
+    off_end("zero_while_reads_wait", 2);
+  endtask
+
+  // meta_ready low while records under 0 and under 1 to 4 wait, then released with a gap before each beat,
+  // or at random in the last step
+  task automatic zero_records_wait();
+    int gaps [3] = '{1, 3, 0};
+    sequence_start("zero_records_wait");
+    command_valid_percent = 100;
+    read_ready_percent = 100;
+    data_valid_percent = 100;
+    foreach (gaps[step]) begin
+      int first;
+      int waited;
+      int waiting_zero;
+      int waiting_other;
+      first = reads.size();
+      waited = off_beats_waited;
+      record_ready_hold_low = 1;
+      commands_pending.push_back(limit_item(3'd0));
+      commands_pending.push_back(constant_item(middle_depth()));
+      commands_pending.push_back(limit_item(3'd4));
+      commands_pending.push_back(constant_item(middle_depth()));
+      commands_pending.push_back(limit_item(3'd0));
+      commands_pending.push_back(tile_item(TILE_MARKER, RESPONSE_OKAY, 50));
+      commands_pending.push_back(limit_item(3'd3));
+      commands_pending.push_back(halves_item());
+      commands_pending.push_back(limit_item(3'd0));
+      commands_pending.push_back(tile_item(TILE_NOISE, RESPONSE_OKAY, 50));
+      commands_pending.push_back(limit_item(3'd1));
+      commands_pending.push_back(tile_item(TILE_NOISE, RESPONSE_OKAY, 50));
+      commands_pending.push_back(limit_item(3'd0));
+      commands_pending.push_back(error_item(RESPONSE_ONE));
+      commands_pending.push_back(limit_item(3'd4));
+      commands_pending.push_back(quadrant_item());
+      commands_pending.push_back(limit_item(3'd0));
+      commands_pending.push_back(quadrant_item());
+      commands_pending.push_back(limit_item(3'd2));
+      commands_pending.push_back(tile_item(TILE_MARKER, RESPONSE_OKAY, 50));
+      commands_pending.push_back(limit_item(3'd0));
+      commands_pending.push_back(constant_item(middle_depth()));
+      commands_pending.push_back(limit_item(3'd4));
+      commands_pending.push_back(tile_item(TILE_MARKER, RESPONSE_OKAY, 50));
+      wait_tile_data(first + 11);
+      while (meta_valid !== 1) @(posedge clk);
+      wait_cycles(20);
+      @(negedge clk);
+
+      // every tile's data is in and no record has left
+      waiting_zero = 0;
+      waiting_other = 0;
+      for (int index = records_seen; index < reads.size(); index++) begin
+        if (reads[index].beats == 8 && reads[index].plane_limit == 0) waiting_zero++;
+        if (reads[index].beats == 8 && reads[index].plane_limit != 0) waiting_other++;
+      end
+      if (records_seen != first || waiting_zero != 6 || waiting_other != 6) begin
+        fail($sformatf("zero_records_wait: %0d records left, %0d tiles under 0 and %0d under 1 to 4 wait",
+                       records_seen - first, waiting_zero, waiting_other));
+      end
+
+      record_ready_gap = gaps[step];
+      record_ready_percent = step == 2 ? 40 : 100;
+      record_ready_hold_low = 0;
+      wait_drained();
+      record_ready_gap = 0;
+      if (step < 2 && off_beats_waited - waited < 5) fail("zero_records_wait: off beats never waited");
+      finish_traffic();
+    end
+    sequence_end("zero_records_wait", 12, 18, 3, 3);
+    off_end("zero_records_wait", 15);
+  endtask
+
+  // Like reset_with_traffic, with the commands of after_reset offered from the first cycle after the reset.
+  task automatic reset_with_commands(int edges, string where);
+    $display("cycle %0d: reset for %0d edges %s", cycle, edges, where);
+    rst_n = 0;
+    @(negedge clk);
+    commands_pending.delete();
+    offer_active = 0;
+    foreach (after_reset[index]) commands_pending.push_back(after_reset[index]);
+    after_reset.delete();
+    if (edges > 1) repeat (edges - 1) @(negedge clk);
+    rst_n = 1;
+    resets_applied++;
+  endtask
+
+  // resets while 0 stands, in traffic, idle, while a record waits and on the edge that takes the write of
+  // 0, each with a command offered in the first cycle after it
+  task automatic zero_resets();
+    int start;
+    sequence_start("zero_resets");
+    command_valid_percent = 100;
+    read_ready_percent = 100;
+    data_valid_percent = 100;
+    record_ready_percent = 100;
+
+    // in traffic, once some records under 0 have left
+    start = reads.size();
+    commands_pending.push_back(limit_item(3'd0));
+    commands_pending.push_back(constant_item(middle_depth()));
+    commands_pending.push_back(tile_item(TILE_MARKER, RESPONSE_OKAY, 50));
+    commands_pending.push_back(tile_item(TILE_NOISE, RESPONSE_OKAY, 50));
+    commands_pending.push_back(quadrant_item());
+    commands_pending.push_back(constant_item(middle_depth()));
+    commands_pending.push_back(halves_item());
+    while (records_seen < start + 2) @(posedge clk);
+    wait_cycles(stimulus_random.below(40));
+    @(negedge clk);
+    reset_with_traffic(1, 3, "in traffic under a plane limit of 0", TILE_CONSTANT);
+    finish_traffic();
+    check_first_constant("a reset in traffic under a plane limit of 0");
+
+    // idle
+    commands_pending.push_back(limit_item(3'd0));
+    commands_pending.push_back(constant_item(middle_depth()));
+    finish_traffic();
+    @(negedge clk);
+    reset_with_traffic(1, 1, "idle under a plane limit of 0", TILE_CONSTANT);
+    finish_traffic();
+    check_first_constant("an idle reset under a plane limit of 0");
+
+    // an off record waiting on meta_ready
+    record_ready_hold_low = 1;
+    commands_pending.push_back(limit_item(3'd0));
+    commands_pending.push_back(tile_item(TILE_MARKER, RESPONSE_OKAY, 50));
+    commands_pending.push_back(constant_item(middle_depth()));
+    commands_pending.push_back(tile_item(TILE_NOISE, RESPONSE_OKAY, 50));
+    while (meta_valid !== 1) @(posedge clk);
+    wait_cycles(5);
+    @(negedge clk);
+    if (meta_data[21] !== 1) fail("zero_resets: the waiting beat before the reset is not an off record");
+    reset_with_traffic(3, 3, "while a record under a plane limit of 0 waits", TILE_CONSTANT);
+    record_ready_hold_low = 0;
+    finish_traffic();
+    check_first_constant("a reset while a record under a plane limit of 0 waits");
+
+    // on the edge that would take the write of 0, which the reset voids
+    commands_pending.push_back(tile_item(TILE_MARKER, RESPONSE_OKAY, 50));
+    commands_pending.push_back(limit_item(3'd0));
+    commands_pending.push_back(constant_item(middle_depth()));
+    do @(negedge clk);
+    while (!(offer_active && cmd_valid && cmd_ready === 1 && offered.command[63:60] == 4'h2
+             && offered.command[39:32] == 8'h00 && offered.command[2:0] == 3'd0));
+    reset_with_traffic(1, 2, "on the edge of a write of 0", TILE_CONSTANT);
+    finish_traffic();
+    check_first_constant("a reset on the edge of a write of 0");
+
+    // a write of 0 in the first cycle after a reset in traffic
+    commands_pending.push_back(tile_item(TILE_MARKER, RESPONSE_OKAY, 50));
+    commands_pending.push_back(quadrant_item());
+    commands_pending.push_back(halves_item());
+    while (!(axi_rvalid === 1 && read_beat == 3)) @(negedge clk);
+    after_reset.push_back(limit_item(3'd0));
+    after_reset.push_back(constant_item(middle_depth()));
+    after_reset.push_back(quadrant_item());
+    after_reset.push_back(limit_item(3'd4));
+    after_reset.push_back(constant_item(middle_depth()));
+    reset_with_commands(2, "with a write of 0 next");
+    finish_traffic();
+    check_first_off("a reset with a write of 0 next");
+    sequence_end("zero_resets", -1, -1, -1, -1);
+  endtask
+
+  // random traffic with a write of 0 ahead of every twenty tiles, whose configuration writes draw 0 too
+  task automatic zero_random();
+    sequence_start("zero_random");
+    command_valid_percent = 70;
+    read_ready_percent = 75;
+    data_valid_percent = 80;
+    record_ready_percent = 80;
+    latency_min = 4;
+    latency_max = 60;
+    for (int block = 0; block < 6; block++) begin
+      commands_pending.push_back(limit_item(3'd0));
+      push_tiles(20, 50, 5);
+    end
+    finish_traffic();
+    sequence_end("zero_random", -1, -1, -1, -1);
+    if (off_records == sequence_off) fail("zero_random: no record under a plane limit of 0");
+    if (status_counts[0] == sequence_counts[0]) fail("zero_random: no compressed record");
+  endtask
+
+  task automatic test_limit_zero();
+    latency_min = 6;
+    latency_max = 30;
+    zero_in_stream();
+    zero_while_reads_wait();
+    zero_records_wait();
+    zero_resets();
+    zero_random();
+  endtask
+
   // run
 
   initial begin
@@ -1413,13 +1781,14 @@ module akagi_zrc_tb;
       "backpressure": test_backpressure();
       "vectors": test_vectors();
       "constant": test_constant();
+      "limit_zero": test_limit_zero();
       default: fail($sformatf("unknown test %s", test_name));
     endcase
 
     $display({$sformatf("records: %0d compressed (%0d, %0d, %0d, %0d with 1 to 4 planes), ", status_counts[0],
                         plane_counts[1], plane_counts[2], plane_counts[3], plane_counts[4]),
-              $sformatf("%0d constant, %0d uncompressed, %0d read error", status_counts[3], status_counts[1],
-                        status_counts[2])});
+              $sformatf("%0d constant, %0d uncompressed (%0d off), %0d read error", status_counts[3],
+                        status_counts[1], off_records, status_counts[2])});
     $display("commands %0d, resets %0d, stray beats %0d, peak in flight %0d, peak waiting descriptors %0d, cycles %0d",
              commands_accepted, resets_applied, stray_beats, in_flight_peak, waiting_descriptor_peak, cycle);
     if (first_cycle_accepts != resets_applied) begin
--- a/tb/akagi_zrc_tb_pkg.sv
+++ b/tb/akagi_zrc_tb_pkg.sv
@@ -166,6 +166,13 @@ package akagi_zrc_tb_pkg;
         return record;
       end
 
+      // no plane under a limit of 0, and the off bit set
+      if (plane_limit == 0) begin
+        record[17:16] = 2'd1;
+        record[21] = 1'b1;
+        return record;
+      end
+
       for (int candidate = 0; candidate < 16; candidate++) begin
         fit_candidate(tile, candidate, offsets[candidate], slopes_x[candidate], slopes_y[candidate], valids[candidate]);
         masks[candidate] = coverage_mask(tile, offsets[candidate], slopes_x[candidate], slopes_y[candidate],
@@ -476,6 +483,20 @@ package akagi_zrc_tb_pkg;
       return tile;
     endfunction
 
+    // one depth a quadrant, quadrant (x >= 4) + 2 (y >= 4)
+    static function tile_t quadrant_tile(logic [23:0] level0, logic [23:0] level1, logic [23:0] level2,
+                                         logic [23:0] level3);
+      tile_t tile;
+      logic [23:0] levels [4];
+      levels = '{level0, level1, level2, level3};
+      for (int y = 0; y < 8; y++) begin
+        for (int x = 0; x < 8; x++) begin
+          tile = set_pixel(tile, x, y, {8'd0, levels[int'(x >= 4) + 2 * int'(y >= 4)]});
+        end
+      end
+      return tile;
+    endfunction
+
     static function tile_t near_constant_tile(logic [23:0] value, int x, int y, int delta);
       return set_pixel(constant_tile(value), x, y, {8'd0, 24'(longint'(value) + delta)});
     endfunction
