A plane limit of 0 is taken, and a tile without a read error whose descriptor leaves the queue under it
is sent as an uncompressed record with the off field (bit 21) set.

--- a/rtl/zrc_cmd.sv
+++ b/rtl/zrc_cmd.sv
@@ -119,7 +119,7 @@
   end
 
   // configuration writes
-  assign write_limit = head_valid & head_config & (head_index == 8'h00) & (head_value[2:0] != 3'd0) & (head_value[2:0] <= 3'd4);
+  assign write_limit = head_valid & head_config & (head_index == 8'h00) & (head_value[2:0] <= 3'd4);
   assign write_attr = head_valid & head_config & (head_index == 8'h01);
 
   always_ff @(posedge clk) begin
--- a/rtl/zrc_pack.sv
+++ b/rtl/zrc_pack.sv
@@ -90,6 +90,7 @@
   logic [127:0] beat_data;
   logic beat_last;
   logic beat_load;
+  logic off;
 
   // a single plane with both slopes zero is a constant tile, whose depth is its offset over 64
   assign flat = (res_count == 3'd1) & (plane[0][83:32] == 52'd0);
@@ -106,6 +107,10 @@
     end
   end
 
+  // a tile without a read error whose descriptor left the queue under a plane limit of 0 is sent
+  // uncompressed and marked
+  assign off = ~error & (limit == 3'd0);
+
   assign compressed = status == 2'd0;
   assign constant = status == 2'd3;
   assign count_field = (compressed | constant) ? res_count : 3'd0;
@@ -115,7 +120,7 @@
     if (constant) begin
       beat_data = {72'd0, plane[0][29:6], 11'd0, count_field, status, tag};
     end else if (!compressed) begin
-      beat_data = {110'd0, status, tag};
+      beat_data = {106'd0, off, 3'd0, status, tag};
     end else begin
       beat_data = record[128*beat+:128];
     end
