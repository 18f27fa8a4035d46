--- a/rtl/csr.sv
+++ b/rtl/csr.sv
@@ -32,6 +32,7 @@
   output logic [3:0][7:0]        weight_scale,
   output logic [3:0][4:0]        dist_shift,
   output logic [LANES-1:0]       lane_mask,
+  output logic [1:0]             edge_veto,
 
   output logic                   table_write,
   output logic [4:0]             table_index,
@@ -64,6 +65,7 @@
   logic                  select_table;
   logic                  select_intercept;
   logic                  select_mask;
+  logic                  select_veto;
   logic                  mapped;
   logic                  read_only;
   logic                  engine_free;
@@ -76,6 +78,7 @@
   logic                  threshold_clk;
   logic                  table_clk;
   logic                  mask_clk;
+  logic                  veto_clk;
 
   logic                  intercept_accepted;
   logic                  intercept_waiting;
@@ -101,8 +104,9 @@
   assign select_table = aligned && req_addr[15:7] == 9'h002;
   assign select_intercept = aligned && req_addr[15] && {27'd0, req_addr[14:10]} < LANES;
   assign select_mask = req_addr == 16'h0030;
+  assign select_veto = req_addr == 16'h0034;
 
-  assign mapped = select_id | select_control | select_status | select_threshold | select_window | select_weight | select_counter | select_table | select_intercept | select_mask;
+  assign mapped = select_id | select_control | select_status | select_threshold | select_window | select_weight | select_counter | select_table | select_intercept | select_mask | select_veto;
   assign read_only = select_id | select_status | select_counter;
   assign engine_free = !run && idle;
   assign mask_free = engine_free && slots_busy == '0;
@@ -112,7 +116,8 @@
                       || (req_write && read_only)
                       || (req_write && (select_window || select_weight || select_table) && !engine_free)
                       || (select_intercept && !engine_free)
-                      || (req_write && select_mask && !mask_free);
+                      || (req_write && select_mask && !mask_free)
+                      || (req_write && select_veto && !mask_free);
 
   assign accepted_write = req_valid && req_write && !request_error;
 
@@ -157,6 +162,8 @@
       read_value = {24'd0, table_read_data};
     if (select_mask)
       read_value = {16'd0, lane_mask};
+    if (select_veto)
+      read_value = {30'd0, edge_veto};
   end
 
   // Settings.
@@ -267,6 +274,20 @@
     else
       lane_mask <= req_wdata[LANES-1:0];
 
+  // Edge-column veto, written under the lane mask's rule
+  clock_gate u_veto_clock_gate (
+    .clk       (clk),
+    .enable    ((req_valid && req_write && select_veto && mask_free) || !rst_n),
+    .scan_en   (scan_en),
+    .gated_clk (veto_clk)
+  );
+
+  always_ff @(posedge veto_clk or negedge rst_n)
+    if (!rst_n)
+      edge_veto <= '0;
+    else
+      edge_veto <= req_wdata[1:0];
+
   // Counters, one clock gate each
   assign counter_increment = {hit_stalled, update_saturated, candidate_sent, event_done, hit_taken};
 
--- a/rtl/peak_finder.sv
+++ b/rtl/peak_finder.sv
@@ -13,6 +13,7 @@
   input  logic [31:0]              scan_columns,
   input  logic [15:0]              threshold,
   input  logic [LANES-1:0]         lane_mask,
+  input  logic [1:0]               edge_veto,
   output logic                     scan_ready,
   output logic                     scan_last_read,
   output logic                     scan_done,
@@ -118,6 +119,7 @@
   logic [ROWS-1:0]       peaks;
   logic [ROWS-1:0]       lowest_peak;
   logic [PREFIX_LEVELS:0][ROWS-1:0] peaks_below;
+  logic                  veto;
   logic                  select_valid;
   logic [ROWS-1:0]       select;
   logic [7:0]            count;
@@ -471,6 +473,12 @@
 
   assign suppressed = masked_rows | {masked_rows[ROWS-2:0], 1'b0} | {1'b0, masked_rows[ROWS-1:1]};
 
+  // Veto the peaks of the edge columns.
+  // The term holds back only select_valid, so a vetoed peak still leaves the
+  // peaks register in its cycle and the scan keeps its length. The centre
+  // column cannot move while the register holds a peak.
+  assign veto = (edge_veto[0] && centre_column == 5'd0) || (edge_veto[1] && centre_column == 5'd31);
+
   always_ff @(posedge gated_clk or negedge rst_n)
     if (!rst_n) begin
       peaks <= '0;
@@ -481,7 +489,7 @@
         peaks <= peak_vector & ~suppressed;
       else
         peaks <= peaks & ~lowest_peak & ~suppressed;
-      select_valid <= !evaluate && peaks != '0;
+      select_valid <= !evaluate && peaks != '0 && !veto;
       if (scan_start)
         count <= '0;
       else if (select_valid && count != 8'd255)
--- a/rtl/merbabu_tf.sv
+++ b/rtl/merbabu_tf.sv
@@ -54,6 +54,7 @@
   logic [3:0][7:0]        weight_scale;
   logic [3:0][4:0]        dist_shift;
   logic [LANES-1:0]       lane_mask;
+  logic [1:0]             edge_veto;
   logic                   table_write;
   logic [4:0]             table_index;
   logic [7:0]             table_data;
@@ -187,6 +188,7 @@
     .weight_scale        (weight_scale),
     .dist_shift          (dist_shift),
     .lane_mask           (lane_mask),
+    .edge_veto           (edge_veto),
     .table_write         (table_write),
     .table_index         (table_index),
     .table_data          (table_data),
@@ -339,6 +341,7 @@
     .scan_columns    (scan_columns),
     .threshold       (threshold),
     .lane_mask       (lane_mask),
+    .edge_veto       (edge_veto),
     .scan_ready      (scan_ready),
     .scan_last_read  (scan_last_read),
     .scan_done       (scan_done),
