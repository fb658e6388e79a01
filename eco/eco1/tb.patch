--- a/tb/akagi_zrc_tb_pkg.sv
+++ b/tb/akagi_zrc_tb_pkg.sv
@@ -195,6 +195,14 @@
         return record;
       end
 
+      // constant tile in one beat
+      if (count == 1 && slopes_x[chosen[0]] == 0 && slopes_y[chosen[0]] == 0) begin
+        record[17:16] = 2'd3;
+        record[20:18] = 3'd1;
+        record[55:32] = 24'(offsets[chosen[0]] / 64);
+        return record;
+      end
+
       pixels = '0;
       for (int pixel = 0; pixel < 64; pixel++) begin
         for (int choice = count - 1; choice >= 0; choice--) begin
@@ -446,10 +454,11 @@
         end
         TILE_ZERO: tile = '0;
         TILE_MARKER: begin
-          // whole-depth slopes, so that candidate 0 covers the tile alone in one round
+          // whole-depth slopes, so that candidate 0 covers the tile alone in one round, never both zero
           base = source.between(64'sd2097152, 64'sd14680063);
           slope_x = source.between(-4096, 4096);
           slope_y = source.between(-4096, 4096);
+          if (slope_x == 0 && slope_y == 0) slope_x = 1;
           for (int y = 0; y < 8; y++) begin
             for (int x = 0; x < 8; x++) begin
               tile = set_pixel(tile, x, y, {8'd0, 24'(base + slope_x * x + slope_y * y)});
@@ -461,6 +470,29 @@
       return tile;
     endfunction
 
+    static function tile_t constant_tile(logic [23:0] value);
+      tile_t tile;
+      for (int pixel = 0; pixel < 64; pixel++) tile[32 * pixel +: 32] = {8'd0, value};
+      return tile;
+    endfunction
+
+    static function tile_t near_constant_tile(logic [23:0] value, int x, int y, int delta);
+      return set_pixel(constant_tile(value), x, y, {8'd0, 24'(longint'(value) + delta)});
+    endfunction
+
+    // one plane with a zero slope along the other axis
+    static function tile_t single_slope_tile(logic [23:0] value, int axis, longint slope);
+      tile_t tile;
+      longint value_at;
+      for (int y = 0; y < 8; y++) begin
+        for (int x = 0; x < 8; x++) begin
+          value_at = plane_value(64 * longint'(value), axis == 0 ? slope : 0, axis == 0 ? 0 : slope, x, y);
+          tile = set_pixel(tile, x, y, {8'd0, 24'(value_at)});
+        end
+      end
+      return tile;
+    endfunction
+
     static function tile_t add_garbage(random_source source, tile_t tile);
       for (int pixel = 0; pixel < 64; pixel++) tile[32 * pixel + 24 +: 8] = 8'(source.next());
       return tile;
--- a/tb/akagi_zrc_tb.sv
+++ b/tb/akagi_zrc_tb.sv
@@ -132,6 +132,8 @@
   int stray_percent = 0;
   bit read_ready_hold_low = 0;
   bit record_ready_hold_low = 0;
+  int record_ready_gap = 0;
+  int record_gap_left = 0;
 
   // bench state
 
@@ -168,12 +170,19 @@
   bit request_taken = 0;
   logic [71:0] request_payload;
   bit record_waiting = 0;
+  bit beat_waited = 0;
+  int constant_beats_waited = 0;
   logic [128:0] record_payload;
 
   longint record_done_cycles[$];
   longint record_start_cycles[$];
   longint data_done_cycles[$];
-  int status_counts [3] = '{0, 0, 0};
+  int record_statuses[$];
+  int record_lengths[$];
+  longint record_begin_cycles[$];
+  longint record_begin = 0;
+  int status_counts [4] = '{0, 0, 0, 0};
+  int sequence_counts [4];
   int plane_counts [5] = '{0, 0, 0, 0, 0};
   int resets_applied = 0;
   int first_cycle_accepts = 0;
@@ -404,6 +413,7 @@
       end
       start_record();
       record_start_cycles.push_back(cycle);
+      record_begin = cycle;
     end
     expected_beat = record_expected[128 * record_beat +: 128];
     expected_last = record_beat == record_expected_beats - 1;
@@ -418,15 +428,22 @@
                  record_expected[17:16], record_expected[20:18]);
       end
       status_counts[record_expected[17:16]]++;
-      plane_counts[record_expected[20:18]]++;
+      if (record_expected[17:16] == 2'd0) plane_counts[record_expected[20:18]]++;
+      if (record_expected[17:16] == 2'd3 && beat_waited) constant_beats_waited++;
+      record_statuses.push_back(int'(record_expected[17:16]));
+      record_lengths.push_back(record_beat);
+      record_begin_cycles.push_back(record_begin);
       record_done_cycles.push_back(cycle);
       records_seen++;
       record_beat = 0;
     end
   endfunction
 
+  // with a gap, meta_ready falls after each transfer until the next beat has waited that many cycles
   task automatic drive_record_ready();
-    if (record_ready_hold_low) meta_ready <= 0;
+    if (rst_n && meta_valid === 1 && meta_ready === 1) record_gap_left = record_ready_gap;
+    else if (record_gap_left > 0 && meta_valid === 1) record_gap_left--;
+    if (record_ready_hold_low || record_gap_left > 0) meta_ready <= 0;
     else meta_ready <= record_random.chance(record_ready_percent);
   endtask
 
@@ -460,6 +477,7 @@
         fail($sformatf("read request changed while axi_arvalid waited: %h to %h", request_payload, payload));
       end
     end
+    beat_waited = record_waiting;
     if (record_waiting) begin
       if (meta_valid !== 1) fail("meta_valid fell without a handshake");
       else if ({meta_last, meta_data} !== record_payload) fail("record beat changed while meta_valid waited");
@@ -543,17 +561,31 @@
     return address;
   endfunction
 
+  // The fields are drawn one at a time and last to first, because simulators evaluate the arguments of
+  // one call in different orders.
+  function automatic stimulus_t descriptor_item();
+    logic [3:0] ignored;
+    logic [15:0] tag;
+    logic [39:0] address;
+    ignored = 4'(stimulus_random.next());
+    tag = 16'(stimulus_random.next());
+    address = next_address();
+    return command_item(descriptor_command(address, tag, ignored));
+  endfunction
+
+  function automatic stimulus_t given_tile_item(tile_t tile, int garbage_percent);
+    stimulus_t item;
+    item = descriptor_item();
+    item.tile = tile;
+    if (stimulus_random.chance(garbage_percent)) item.tile = tile_math::add_garbage(stimulus_random, item.tile);
+    return item;
+  endfunction
+
   function automatic stimulus_t tile_item(tile_kind_t kind, response_kind_t response, int garbage_percent);
     stimulus_t item;
-    item.command = descriptor_command(next_address(), 16'(stimulus_random.next()), 4'(stimulus_random.next()));
+    item = descriptor_item();
     item.tile = tile_math::make_tile(stimulus_random, kind);
     if (stimulus_random.chance(garbage_percent)) item.tile = tile_math::add_garbage(stimulus_random, item.tile);
-    item.responses = '0;
-    item.lasts = 8'h80;
-    item.late = 0;
-    item.has_reference = 0;
-    item.reference = '0;
-    item.request_reference = '0;
     case (response)
       RESPONSE_ONE: item.responses[2 * stimulus_random.below(8) +: 2] = 2'(1 + stimulus_random.below(3));
       RESPONSE_ALL: item.responses = stimulus_random.chance(50) ? 16'hAAAA : 16'hFFFF;
@@ -660,13 +692,13 @@
   // Called in the middle of a cycle. The test steps change inputs only at falling edges, because an
   // initial block's nonblocking assignment at a rising edge can land before that edge's clocked blocks
   // in Verilator.
-  task automatic reset_with_traffic(int edges, int tiles, string where);
+  task automatic reset_with_traffic(int edges, int tiles, string where, tile_kind_t first_kind = TILE_FOUR);
     $display("cycle %0d: reset for %0d edges %s", cycle, edges, where);
     rst_n = 0;
     @(negedge clk);
     commands_pending.delete();
     offer_active = 0;
-    commands_pending.push_back(tile_item(TILE_FOUR, RESPONSE_OKAY, 50));
+    commands_pending.push_back(tile_item(first_kind, RESPONSE_OKAY, 50));
     for (int tile = 1; tile < tiles; tile++) begin
       if (stimulus_random.chance(30)) push_config(3, 1, 2, 1, 1);
       commands_pending.push_back(tile_item(tile_math::pick_kind(stimulus_random), RESPONSE_OKAY, 50));
@@ -720,6 +752,7 @@
     if (cycles_per_tile > real'(TILE_CYCLES)) begin
       fail($sformatf("%0.2f cycles a tile, more than %0d", cycles_per_tile, TILE_CYCLES));
     end
+    if (status_counts[3] == 0) fail("no constant tile in the workload");
   endtask
 
   task automatic test_random();
@@ -946,7 +979,8 @@
     record_ready_hold_low = 0;
     finish_traffic();
     for (int round = 0; round < 2; round++) begin
-      for (int tile = 0; tile < 4; tile++) commands_pending.push_back(tile_item(TILE_CONSTANT, RESPONSE_OKAY, 50));
+      // four-beat records
+      for (int tile = 0; tile < 4; tile++) commands_pending.push_back(tile_item(TILE_MARKER, RESPONSE_OKAY, 50));
       record_ready_percent = 60;
       do @(negedge clk); while (!(meta_valid === 1 && meta_ready === 1 && record_beat == 1 + round));
       reset_with_traffic(round + 1, 4, "inside a record");
@@ -1023,6 +1057,323 @@
     if (records_seen != int'(vector_counts[2])) fail($sformatf("%0d records of %0d", records_seen, vector_counts[2]));
   endtask
 
+  // constant tiles
+
+  function automatic stimulus_t constant_item(logic [23:0] value);
+    return given_tile_item(tile_math::constant_tile(value), 50);
+  endfunction
+
+  function automatic logic [23:0] middle_depth();
+    return 24'(stimulus_random.between(64'sd64, 64'sd16777151));
+  endfunction
+
+  function automatic void sequence_start(string name);
+    sequence_counts = status_counts;
+    $display("cycle %0d: %s", cycle, name);
+  endfunction
+
+  // records of each status that a sequence gave, against its plan (-1 for any number)
+  function automatic void sequence_end(string name, int compressed, int uncompressed, int read_error,
+                                       int constant);
+    int planned [4];
+    int seen;
+    planned = '{compressed, uncompressed, read_error, constant};
+    for (int status = 0; status < 4; status++) begin
+      seen = status_counts[status] - sequence_counts[status];
+      if (planned[status] >= 0 && seen != planned[status]) begin
+        fail($sformatf("%s: %0d records of status %0d, planned %0d", name, seen, status, planned[status]));
+      end
+    end
+    $display("%s: %0d compressed, %0d uncompressed, %0d read error, %0d constant", name,
+             status_counts[0] - sequence_counts[0], status_counts[1] - sequence_counts[1],
+             status_counts[2] - sequence_counts[2], status_counts[3] - sequence_counts[3]);
+  endfunction
+
+  function automatic int status_of(int index, output int beats);
+    record_t record;
+    record = tile_math::expected_record(reads[index].tile, reads[index].tag, reads[index].plane_limit,
+                                        reads[index].error, beats);
+    return int'(record[17:16]);
+  endfunction
+
+  function automatic void check_first_constant(string where);
+    int beats;
+    if (reads.size() == 0 || records_seen != reads.size()) fail($sformatf("no record after %s", where));
+    else if (status_of(0, beats) != 3) fail($sformatf("first tile after %s is not constant", where));
+  endfunction
+
+  // a read error on each beat and of each kind, on constant data
+  task automatic constant_read_errors();
+    stimulus_t item;
+    int read_errors;
+    int constants;
+    sequence_start("constant_read_errors");
+    command_valid_percent = 80;
+    read_ready_percent = 80;
+    data_valid_percent = 70;
+    record_ready_percent = 80;
+    read_errors = 0;
+    constants = 0;
+
+    // each response code on each beat, and a clean tile after each beat's group
+    for (int beat = 0; beat < 8; beat++) begin
+      for (int code = 1; code < 4; code++) begin
+        item = constant_item(code == 1 ? 24'd0 : code == 2 ? 24'hFFFFFF : middle_depth());
+        item.responses[2 * beat +: 2] = 2'(code);
+        commands_pending.push_back(item);
+        read_errors++;
+      end
+      commands_pending.push_back(constant_item(middle_depth()));
+      constants++;
+    end
+
+    // every beat in error
+    for (int code = 1; code < 4; code++) begin
+      item = constant_item(middle_depth());
+      item.responses = {8{2'(code)}};
+      commands_pending.push_back(item);
+      read_errors++;
+    end
+
+    // rlast early on each beat, with rlast on beat 7 and without
+    for (int beat = 0; beat < 7; beat++) begin
+      for (int last = 0; last < 2; last++) begin
+        item = constant_item(middle_depth());
+        item.lasts[beat] = 1;
+        item.lasts[7] = 1'(last);
+        commands_pending.push_back(item);
+        read_errors++;
+      end
+    end
+
+    // rlast missing, then rlast one beat late, which also marks the next tile
+    item = constant_item(middle_depth());
+    item.lasts[7] = 0;
+    commands_pending.push_back(item);
+    item = constant_item(24'hFFFFFF);
+    item.lasts[7] = 0;
+    item.late = 1;
+    commands_pending.push_back(item);
+    commands_pending.push_back(constant_item(24'd0));
+    commands_pending.push_back(constant_item(middle_depth()));
+    read_errors += 3;
+    constants++;
+
+    finish_traffic();
+    sequence_end("constant_read_errors", 0, 0, read_errors, constants);
+  endtask
+
+  // one-beat constant records next to four-beat records, with meta_ready low between the records and
+  // while each beat waits
+  task automatic constant_record_order();
+    tile_kind_t kinds [12] = '{TILE_MARKER, TILE_CONSTANT, TILE_MARKER, TILE_CONSTANT, TILE_CONSTANT, TILE_MARKER,
+                               TILE_NOISE, TILE_CONSTANT, TILE_MARKER, TILE_MARKER, TILE_CONSTANT, TILE_MARKER};
+    int gaps [4] = '{1, 2, 5, 0};
+    sequence_start("constant_record_order");
+    command_valid_percent = 100;
+    read_ready_percent = 100;
+    data_valid_percent = 100;
+    foreach (gaps[step]) begin
+      int first;
+      int index;
+      int waited;
+      int after_four;
+      int before_four;
+      longint closest_after;
+      longint closest_before;
+      longint distance;
+
+      // the records wait behind meta_ready, then leave with the gap, or at random in the last step
+      first = record_statuses.size();
+      waited = constant_beats_waited;
+      index = reads.size();
+      record_ready_hold_low = 1;
+      foreach (kinds[tile]) commands_pending.push_back(tile_item(kinds[tile], RESPONSE_OKAY, 50));
+      wait_tile_data(index + $size(kinds) - 1);
+      while (meta_valid !== 1) @(posedge clk);
+      wait_cycles(20);
+      @(negedge clk);
+      record_ready_gap = gaps[step];
+      record_ready_percent = step == 3 ? 40 : 100;
+      record_ready_hold_low = 0;
+      wait_drained();
+      record_ready_gap = 0;
+
+      // beat-to-beat distance where a constant record follows a four-beat one, and the reverse
+      after_four = 0;
+      before_four = 0;
+      closest_after = cycle;
+      closest_before = cycle;
+      for (int record = first + 1; record < record_statuses.size(); record++) begin
+        distance = record_begin_cycles[record] - record_done_cycles[record - 1];
+        if (record_lengths[record - 1] == 4 && record_statuses[record] == 3) begin
+          after_four++;
+          if (distance < closest_after) closest_after = distance;
+        end
+        if (record_statuses[record - 1] == 3 && record_lengths[record] == 4) begin
+          before_four++;
+          if (distance < closest_before) closest_before = distance;
+        end
+      end
+      $display("constant_record_order gap %0d: %0d constant after four beats, %0d before, closest %0d and %0d cycles",
+               gaps[step], after_four, before_four, closest_after, closest_before);
+      if (after_four < 3 || before_four < 3) fail("constant_record_order: constant records not next to four-beat ones");
+      if (step < 3 && constant_beats_waited - waited < 5) fail("constant_record_order: constant beats never waited");
+      finish_traffic();
+    end
+    sequence_end("constant_record_order", 24, 4, 0, 20);
+  endtask
+
+  // one pixel a unit off a constant tile, at anchor and span pixels and at pixels that no candidate reads
+  task automatic near_constant_tiles();
+    int xs [12] = '{0, 7, 0, 7, 3, 4, 1, 0, 4, 1, 6, 2};
+    int ys [12] = '{0, 0, 7, 7, 3, 4, 0, 2, 0, 1, 5, 6};
+    sequence_start("near_constant_tiles");
+    command_valid_percent = 90;
+    read_ready_percent = 90;
+    data_valid_percent = 90;
+    record_ready_percent = 90;
+    for (int limit = 4; limit > 0; limit -= 3) begin
+      commands_pending.push_back(command_item(config_command(8'h00, 32'(limit), 20'd0)));
+      foreach (xs[position]) begin
+        for (int delta = -1; delta <= 1; delta += 2) begin
+          if (limit == 4 || delta == 1) begin
+            commands_pending.push_back(given_tile_item(tile_math::near_constant_tile(middle_depth(), xs[position],
+                                                                                     ys[position], delta), 50));
+          end
+        end
+      end
+    end
+
+    // the unit step wraps at depths 0 and 2^24 - 1
+    commands_pending.push_back(command_item(config_command(8'h00, 32'd4, 20'd0)));
+    commands_pending.push_back(given_tile_item(tile_math::near_constant_tile(24'd0, 5, 5, -1), 50));
+    commands_pending.push_back(given_tile_item(tile_math::near_constant_tile(24'hFFFFFF, 0, 0, 1), 50));
+    finish_traffic();
+    sequence_end("near_constant_tiles", 18, 20, 0, 0);
+  endtask
+
+  // one plane with a single zero slope, which is not constant
+  task automatic single_slope_planes();
+    longint slopes [8] = '{64, -64, 32, -32, 16, -16, 192, -448};
+    int single_planes;
+    single_planes = plane_counts[1];
+    sequence_start("single_slope_planes");
+    for (int axis = 0; axis < 2; axis++) begin
+      foreach (slopes[index]) begin
+        commands_pending.push_back(given_tile_item(tile_math::single_slope_tile(middle_depth(), axis, slopes[index]),
+                                                   50));
+      end
+    end
+    finish_traffic();
+    sequence_end("single_slope_planes", 16, 0, 0, 0);
+    if (plane_counts[1] - single_planes != 16) fail("single_slope_planes: not every tile took one plane");
+  endtask
+
+  // depths 0 and 2^24 - 1, and each depth bit alone, set and clear
+  task automatic constant_depths();
+    stimulus_t item;
+    sequence_start("constant_depths");
+    command_valid_percent = 100;
+    read_ready_percent = 100;
+    data_valid_percent = 100;
+    record_ready_percent = 100;
+    commands_pending.push_back(given_tile_item(tile_math::constant_tile(24'd0), 0));
+    commands_pending.push_back(given_tile_item(tile_math::constant_tile(24'hFFFFFF), 0));
+    item = given_tile_item(tile_math::constant_tile(24'd0), 0);
+    for (int pixel = 0; pixel < 64; pixel++) item.tile[32 * pixel + 24 +: 8] = 8'hFF;
+    commands_pending.push_back(item);
+    item = given_tile_item(tile_math::constant_tile(24'hFFFFFF), 100);
+    commands_pending.push_back(item);
+    for (int bit_index = 0; bit_index < 24; bit_index++) begin
+      commands_pending.push_back(constant_item(24'd1 << bit_index));
+      commands_pending.push_back(constant_item(~(24'd1 << bit_index)));
+    end
+    finish_traffic();
+    sequence_end("constant_depths", 0, 0, 0, 52);
+  endtask
+
+  // Stops at a falling edge where the next record's constant beat is valid, with meta_ready as given. For a
+  // waiting beat, meta_ready is held low from the time its tile's data is in.
+  task automatic wait_constant_beat(bit ready);
+    int beats;
+    record_t record;
+    forever begin
+      @(negedge clk);
+      if (record_beat == 0 && records_seen < reads.size() && reads[records_seen].beats == 8
+          && status_of(records_seen, beats) == 3) begin
+        if (!ready) record_ready_hold_low = 1;
+        if (meta_valid === 1 && meta_ready === ready) break;
+      end
+    end
+    record = tile_math::expected_record(reads[records_seen].tile, reads[records_seen].tag,
+                                        reads[records_seen].plane_limit, reads[records_seen].error, beats);
+    if (meta_data !== record[127:0] || meta_last !== 1) begin
+      fail($sformatf("constant beat %h last %b before the reset, expected %h last 1", meta_data, meta_last,
+                     record[127:0]));
+    end
+  endtask
+
+  // a reset in the cycle of a constant beat, taken or waiting, and a constant tile first after each reset
+  task automatic constant_resets();
+    tile_kind_t kinds [5] = '{TILE_MARKER, TILE_CONSTANT, TILE_MARKER, TILE_CONSTANT, TILE_CONSTANT};
+    sequence_start("constant_resets");
+    command_valid_percent = 100;
+    read_ready_percent = 100;
+    data_valid_percent = 100;
+    record_ready_percent = 100;
+    commands_pending.push_back(constant_item(middle_depth()));
+    finish_traffic();
+    check_first_constant("power-up");
+    for (int step = 0; step < 4; step++) begin
+      bit ready;
+      ready = step % 2 == 0;
+      foreach (kinds[tile]) commands_pending.push_back(tile_item(kinds[tile], RESPONSE_OKAY, 50));
+      wait_constant_beat(ready);
+      if (!ready) repeat (1 + step) @(negedge clk);
+      reset_with_traffic(step < 2 ? 1 : 3, 3, ready ? "on a constant beat's transfer" : "while a constant beat waits",
+                         TILE_CONSTANT);
+      record_ready_hold_low = 0;
+      record_ready_percent = 100;
+      finish_traffic();
+      check_first_constant("a reset on a constant beat");
+    end
+    sequence_end("constant_resets", -1, -1, 0, -1);
+  endtask
+
+  // constant tiles under each plane limit, after valid and ignored limit writes
+  task automatic constant_plane_limits();
+    tile_t halves;
+    sequence_start("constant_plane_limits");
+    halves = tile_math::constant_tile(24'h200000);
+    for (int pixel = 0; pixel < 64; pixel++) begin
+      if (pixel % 8 >= 4) halves[32 * pixel +: 32] = 32'h0060_0000;
+    end
+    for (int limit = 1; limit <= 4; limit++) begin
+      commands_pending.push_back(command_item(config_command(8'h00, {29'(stimulus_random.next()), 3'(limit)},
+                                                             ignored_bits())));
+      commands_pending.push_back(command_item(config_command(8'h00, 32'(limit == 1 ? 0 : 4 + limit), 20'd0)));
+      commands_pending.push_back(constant_item(24'd0));
+      commands_pending.push_back(constant_item(middle_depth()));
+      commands_pending.push_back(constant_item(24'hFFFFFF));
+      commands_pending.push_back(given_tile_item(halves, 50));
+    end
+    finish_traffic();
+    sequence_end("constant_plane_limits", 3, 1, 0, 12);
+  endtask
+
+  task automatic test_constant();
+    latency_min = 6;
+    latency_max = 30;
+    constant_resets();
+    constant_read_errors();
+    constant_record_order();
+    near_constant_tiles();
+    single_slope_planes();
+    constant_depths();
+    constant_plane_limits();
+  endtask
+
   // run
 
   initial begin
@@ -1061,12 +1412,14 @@
       "reset": test_reset();
       "backpressure": test_backpressure();
       "vectors": test_vectors();
+      "constant": test_constant();
       default: fail($sformatf("unknown test %s", test_name));
     endcase
 
-    $display("records: %0d compressed (%0d, %0d, %0d, %0d with 1 to 4 planes), %0d uncompressed, %0d read error",
-             status_counts[0], plane_counts[1], plane_counts[2], plane_counts[3], plane_counts[4], status_counts[1],
-             status_counts[2]);
+    $display({$sformatf("records: %0d compressed (%0d, %0d, %0d, %0d with 1 to 4 planes), ", status_counts[0],
+                        plane_counts[1], plane_counts[2], plane_counts[3], plane_counts[4]),
+              $sformatf("%0d constant, %0d uncompressed, %0d read error", status_counts[3], status_counts[1],
+                        status_counts[2])});
     $display("commands %0d, resets %0d, stray beats %0d, peak in flight %0d, peak waiting descriptors %0d, cycles %0d",
              commands_accepted, resets_applied, stray_beats, in_flight_peak, waiting_descriptor_peak, cycle);
     if (first_cycle_accepts != resets_applied) begin
