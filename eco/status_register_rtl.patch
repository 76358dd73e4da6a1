diff --git a/rtl/top/mpm.v b/rtl/top/mpm.v
index 808db38..5f573a4 100644
--- a/rtl/top/mpm.v
+++ b/rtl/top/mpm.v
@@ -119,6 +119,7 @@ module mpm #(
   wire [15:0]   part_match_valid;
   wire [367:0]  part_match_data;
   wire [3:0]    part_room;
+  wire [3:0]    room_low;
   wire          close_lanes;
 
   genvar i;
@@ -241,6 +242,7 @@ module mpm #(
         .record_valid (part_match_valid[4*i +: 4]),
         .record_data  (part_match_data[92*i +: 92]),
         .room         (part_room[i]),
+        .room_low     (room_low[i]),
         .head_valid   (queue_valid[i]),
         .head_data    (queue_data[23*i +: 23]),
         .pop          (queue_pop[i])
@@ -257,6 +259,7 @@ module mpm #(
   wire [1:0]  pick_lane;
   wire [22:0] pick_record;
   wire        pick_take;
+  wire        dropped;
 
   mpm_merge u_merge (
     .clk          (clk),
@@ -269,7 +272,8 @@ module mpm #(
     .pick_valid   (pick_valid),
     .pick_lane    (pick_lane),
     .pick_record  (pick_record),
-    .pick_take    (pick_take)
+    .pick_take    (pick_take),
+    .dropped      (dropped)
   );
 
   // RULE LOOKUP
@@ -289,6 +293,7 @@ module mpm #(
   wire        out_push;
   wire [63:0] out_push_data;
   wire        lookup_idle;
+  wire        lookup_empty;
 
   mpm_rule_lookup u_lookup (
     .clk             (clk),
@@ -313,7 +318,8 @@ module mpm #(
     .out_full        (out_full),
     .out_valid       (out_push),
     .out_data        (out_push_data),
-    .idle            (lookup_idle)
+    .idle            (lookup_idle),
+    .empty           (lookup_empty)
   );
 
   // OUTPUT
@@ -321,6 +327,7 @@ module mpm #(
   wire        out_valid;
   wire [63:0] out_data;
   wire        out_ready;
+  wire        held;
 
   mpm_out_queue u_out_queue (
     .clk        (clk),
@@ -342,7 +349,8 @@ module mpm #(
     .in_ready    (out_ready),
     .match_valid (match_valid),
     .match_data  (match_data),
-    .match_ready (match_ready)
+    .match_ready (match_ready),
+    .held        (held)
   );
 
   // TOP NODE AND BIST
@@ -352,6 +360,10 @@ module mpm #(
   wire [1:0] bist_fail;
   wire       bist_clear;
 
+  // Top drained: nothing in the spine's lane boundary registers, the lane
+  // queues, the merge, the rule lookup, the output queue or the output buffer.
+  wire top_drained = !(|part_valid) & !(|queue_valid) & !pick_valid & lookup_empty & !out_valid & !match_valid & out_ready;
+
   mpm_top_ring u_node (
     .clk             (clk),
     .rst_n           (core_reset_n),
@@ -366,6 +378,8 @@ module mpm #(
     .bist_done       (bist_done),
     .bist_fail       (bist_fail),
     .bist_clear      (bist_clear),
+    .status_events   ({dropped, held, room_low}),
+    .top_drained     (top_drained),
     .rule_enable     (rule_enable),
     .rule_write      (rule_write),
     .rule_slot       (rule_slot),
diff --git a/rtl/top/mpm_match_queue.v b/rtl/top/mpm_match_queue.v
index fae43bc..baf615a 100644
--- a/rtl/top/mpm_match_queue.v
+++ b/rtl/top/mpm_match_queue.v
@@ -6,6 +6,7 @@ module mpm_match_queue (
   input  wire [3:0]  record_valid,
   input  wire [91:0] record_data,
   output wire        room,
+  output wire        room_low,     // status event: room was low in the cycle before
   output wire        head_valid,
   output wire [22:0] head_data,
   input  wire        pop
@@ -205,7 +206,21 @@ module mpm_match_queue (
     end
   end
 
+  // STATUS EVENT
+  // The room signal low, registered here beside the queue, since the top's
+  // ring node that counts it stands across the spine.
+  reg room_low_reg;
+
+  always @(posedge clk) begin
+    if (!rst_n) begin
+      room_low_reg <= 1'b0;
+    end else begin
+      room_low_reg <= !room_reg;
+    end
+  end
+
   assign room       = room_reg;
+  assign room_low   = room_low_reg;
   assign head_valid = head_valid_reg;
   assign head_data  = head_reg;
 
diff --git a/rtl/top/mpm_merge.v b/rtl/top/mpm_merge.v
index 2ea1811..0d34eaf 100644
--- a/rtl/top/mpm_merge.v
+++ b/rtl/top/mpm_merge.v
@@ -10,7 +10,8 @@ module mpm_merge (
   output wire        pick_valid,
   output wire [1:0]  pick_lane,
   output wire [22:0] pick_record,
-  input  wire        pick_take
+  input  wire        pick_take,
+  output wire        dropped       // status event: a record was dropped in the cycle before
 );
 
   reg [3:0]  last;  // one-hot
@@ -86,6 +87,19 @@ module mpm_merge (
 
   wire [24:0] head = read_slot ? slot1 : slot0;
 
+  // STATUS EVENT
+  // A record dropped at the pick for want of tables, registered here.
+  reg drop_reg;
+
+  always @(posedge clk) begin
+    if (!rst_n) begin
+      drop_reg <= 1'b0;
+    end else begin
+      drop_reg <= pop & !tables_valid;
+    end
+  end
+
+  assign dropped     = drop_reg;
   assign pick_valid  = nonempty_reg;
   assign pick_lane   = head[24:23];
   assign pick_record = head[22:0];
diff --git a/rtl/top/mpm_out_buffer.v b/rtl/top/mpm_out_buffer.v
index 9dc2e20..fa32b86 100644
--- a/rtl/top/mpm_out_buffer.v
+++ b/rtl/top/mpm_out_buffer.v
@@ -7,7 +7,8 @@ module mpm_out_buffer (
   output wire        in_ready,
   output wire        match_valid,
   output wire [63:0] match_data,
-  input  wire        match_ready
+  input  wire        match_ready,
+  output wire        held          // status event: the output was held in the cycle before
 );
 
   reg        head_valid;
@@ -44,6 +45,21 @@ module mpm_out_buffer (
     end
   end
 
+  // STATUS EVENT
+  // The live match_ready arrives late in the cycle at this edge of the block,
+  // so the held output is registered here, beside the buffer, and counted in
+  // the top's ring node one cycle later.
+  reg held_reg;
+
+  always @(posedge clk) begin
+    if (!rst_n) begin
+      held_reg <= 1'b0;
+    end else begin
+      held_reg <= head_valid & !match_ready;
+    end
+  end
+
+  assign held        = held_reg;
   assign in_ready    = !spare_valid;
   assign match_valid = head_valid;
   assign match_data  = head_data;
diff --git a/rtl/top/mpm_rule_lookup.v b/rtl/top/mpm_rule_lookup.v
index a5e8bbf..ca52745 100644
--- a/rtl/top/mpm_rule_lookup.v
+++ b/rtl/top/mpm_rule_lookup.v
@@ -22,7 +22,8 @@ module mpm_rule_lookup (
   input  wire        out_full,
   output wire        out_valid,
   output wire [63:0] out_data,
-  output wire        idle
+  output wire        idle,
+  output wire        empty         // no record in either stage
 );
 
   // READ STAGE
@@ -155,5 +156,6 @@ module mpm_rule_lookup (
 
   assign pick_take = take;
   assign idle      = !lookup_valid;
+  assign empty     = !lookup_valid & !data_valid;
 
 endmodule
diff --git a/rtl/top/mpm_top_ring.v b/rtl/top/mpm_top_ring.v
index b2a18ea..348569b 100644
--- a/rtl/top/mpm_top_ring.v
+++ b/rtl/top/mpm_top_ring.v
@@ -13,6 +13,8 @@ module mpm_top_ring (
   input  wire        bist_done,
   input  wire [1:0]  bist_fail,
   input  wire        bist_clear,
+  input  wire [5:0]  status_events,  // registered at their sources: room low 0 to 3, output held, record dropped
+  input  wire        top_drained,
   output wire        rule_enable,
   output wire        rule_write,
   output wire        rule_slot,
@@ -107,9 +109,32 @@ module mpm_top_ring (
   assign bist_start   = write_bist & word1[0];
   assign tables_valid = tables_valid_reg;
 
+  // STATUS REGISTER
+  // Each sticky bit is set by its event register, which stands beside the
+  // event's source, and cleared by a write of 1 to it. An event that arrives
+  // in the cycle of the clearing write wins, so none is lost. Top drained is
+  // live: it follows the term of the cycle before.
+  reg [5:0] status_sticky;
+  reg       drained_reg;
+
+  wire write_status = control1 & !read1 & (word1[33:32] == 2'd2);
+
+  always @(posedge clk) begin
+    if (!rst_n) begin
+      status_sticky <= 6'd0;
+    end else begin
+      status_sticky <= (status_sticky & ~({6{write_status}} & word1[5:0])) | status_events;
+    end
+  end
+
+  always @(posedge clk) begin
+    drained_reg <= top_drained;
+  end
+
   wire [31:0] tables_value  = {31'd0, tables_valid_reg};
   wire [31:0] bist_value    = {22'd0, bist_fail, 5'd0, |bist_fail, bist_done, bist_busy};
-  wire [31:0] control_value = !control1 ? 32'd0 : (word1[33:32] == 2'd0) ? tables_value : (word1[33:32] == 2'd1) ? bist_value : 32'd0;
+  wire [31:0] status_value  = {23'd0, drained_reg, 2'b00, status_sticky};
+  wire [31:0] control_value = !control1 ? 32'd0 : (word1[33:32] == 2'd0) ? tables_value : (word1[33:32] == 2'd1) ? bist_value : (word1[33:32] == 2'd2) ? status_value : 32'd0;
 
   // STAGE 2
 
