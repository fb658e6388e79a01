--- a/rtl/zrc_pack.sv
+++ b/rtl/zrc_pack.sv
@@ -82,16 +82,23 @@
 
   // record
   logic [1:0] status;
+  logic flat;
   logic compressed;
+  logic constant;
   logic [2:0] count_field;
   logic [511:0] record;
   logic [127:0] beat_data;
   logic beat_last;
   logic beat_load;
 
+  // a single plane with both slopes zero is a constant tile, whose depth is its offset over 64
+  assign flat = (res_count == 3'd1) & (plane[0][83:32] == 52'd0);
+
   always_comb begin
     if (error) begin
       status = 2'd2;
+    end else if (res_full & (res_count <= limit) & flat) begin
+      status = 2'd3;
     end else if (res_full & (res_count <= limit)) begin
       status = 2'd0;
     end else begin
@@ -100,11 +107,14 @@
   end
 
   assign compressed = status == 2'd0;
-  assign count_field = compressed ? res_count : 3'd0;
+  assign constant = status == 2'd3;
+  assign count_field = (compressed | constant) ? res_count : 3'd0;
   assign record = {16'd0, plane[3], plane[2], plane[1], plane[0], res_map, 11'd0, count_field, status, tag};
 
   always_comb begin
-    if (!compressed) begin
+    if (constant) begin
+      beat_data = {72'd0, plane[0][29:6], 11'd0, count_field, status, tag};
+    end else if (!compressed) begin
       beat_data = {110'd0, status, tag};
     end else begin
       beat_data = record[128*beat+:128];
