diff -ru a/rtl/csr.sv b/rtl/csr.sv
--- a/rtl/csr.sv
+++ b/rtl/csr.sv
@@ -31,6 +31,7 @@
   output logic [3:0][3:0]        window_shift,
   output logic [3:0][7:0]        weight_scale,
   output logic [3:0][4:0]        dist_shift,
+  output logic [LANES-1:0]       lane_mask,
 
   output logic                   table_write,
   output logic [4:0]             table_index,
@@ -62,9 +63,11 @@
   logic                  select_counter;
   logic                  select_table;
   logic                  select_intercept;
+  logic                  select_mask;
   logic                  mapped;
   logic                  read_only;
   logic                  engine_free;
+  logic                  mask_free;
   logic                  request_error;
   logic                  accepted_write;
   logic                  settings_write;
@@ -72,6 +75,7 @@
   logic [31:0]           read_value;
   logic                  threshold_clk;
   logic                  table_clk;
+  logic                  mask_clk;
 
   logic                  intercept_accepted;
   logic                  intercept_waiting;
@@ -96,16 +100,19 @@
   assign select_counter = aligned && req_addr[15:5] == 11'h002 && req_addr[4:2] <= 3'd4;
   assign select_table = aligned && req_addr[15:7] == 9'h002;
   assign select_intercept = aligned && req_addr[15] && {27'd0, req_addr[14:10]} < LANES;
+  assign select_mask = req_addr == 16'h0030;
 
-  assign mapped = select_id | select_control | select_status | select_threshold | select_window | select_weight | select_counter | select_table | select_intercept;
+  assign mapped = select_id | select_control | select_status | select_threshold | select_window | select_weight | select_counter | select_table | select_intercept | select_mask;
   assign read_only = select_id | select_status | select_counter;
   assign engine_free = !run && idle;
+  assign mask_free = engine_free && slots_busy == '0;
 
   // Errors: unmapped, read-only, or settings and intercepts of a running engine
   assign request_error = !mapped
                       || (req_write && read_only)
                       || (req_write && (select_window || select_weight || select_table) && !engine_free)
-                      || (select_intercept && !engine_free);
+                      || (select_intercept && !engine_free)
+                      || (req_write && select_mask && !mask_free);
 
   assign accepted_write = req_valid && req_write && !request_error;
 
@@ -148,6 +155,8 @@
       endcase
     if (select_table)
       read_value = {24'd0, table_read_data};
+    if (select_mask)
+      read_value = {16'd0, lane_mask};
   end
 
   // Settings.
@@ -242,6 +251,22 @@
       table_data <= req_wdata[7:0];
     end
 
+  // Lane mask.
+  // Writes wait for an empty engine with no open event, so that every event
+  // is accumulated and scanned under one mask.
+  clock_gate u_mask_clock_gate (
+    .clk       (clk),
+    .enable    ((req_valid && req_write && select_mask && mask_free) || !rst_n),
+    .scan_en   (scan_en),
+    .gated_clk (mask_clk)
+  );
+
+  always_ff @(posedge mask_clk or negedge rst_n)
+    if (!rst_n)
+      lane_mask <= '0;
+    else
+      lane_mask <= req_wdata[LANES-1:0];
+
   // Counters, one clock gate each
   assign counter_increment = {hit_stalled, update_saturated, candidate_sent, event_done, hit_taken};
 
diff -ru a/rtl/lane.sv b/rtl/lane.sv
--- a/rtl/lane.sv
+++ b/rtl/lane.sv
@@ -14,6 +14,7 @@
 
   input  logic [3:0][4:0] dist_shift,
   input  logic [3:0][7:0] scale,
+  input  logic            masked,
 
   output logic [4:0]      table_index,
   input  logic [7:0]      table_weight,
@@ -172,10 +173,12 @@
   always_ff @(posedge gated_clk)
     table_index <= (|shifted[20:5]) ? 5'd31 : shifted[4:0];
 
-  // Table read and the layer's scale (L7)
+  // Table read and the layer's scale (L7).
+  // A masked lane scales by 0 here, ahead of the accumulate stage, so the
+  // bank's one-cycle loop is unchanged.
   always_ff @(posedge gated_clk) begin
     weight <= table_weight;
-    factor <= scale[layer_stage[6]];
+    factor <= masked ? 8'd0 : scale[layer_stage[6]];
   end
 
   // Scale in two halves (L8)
diff -ru a/rtl/merbabu_tf.sv b/rtl/merbabu_tf.sv
--- a/rtl/merbabu_tf.sv
+++ b/rtl/merbabu_tf.sv
@@ -53,6 +53,7 @@
   logic [3:0][3:0]        window_shift;
   logic [3:0][7:0]        weight_scale;
   logic [3:0][4:0]        dist_shift;
+  logic [LANES-1:0]       lane_mask;
   logic                   table_write;
   logic [4:0]             table_index;
   logic [7:0]             table_data;
@@ -185,6 +186,7 @@
     .window_shift        (window_shift),
     .weight_scale        (weight_scale),
     .dist_shift          (dist_shift),
+    .lane_mask           (lane_mask),
     .table_write         (table_write),
     .table_index         (table_index),
     .table_data          (table_data),
@@ -310,6 +312,7 @@
         .update_z        (update_z[k]),
         .dist_shift      (dist_shift),
         .scale           (weight_scale),
+        .masked          (lane_mask[2*k+j]),
         .table_index     (lane_table_index[2*k+j]),
         .table_weight    (lane_table_weight[2*k+j]),
         .host_select     (intercept_valid && intercept_lane == 4'(2*k+j)),
@@ -335,6 +338,7 @@
     .scan_tag        (scan_tag),
     .scan_columns    (scan_columns),
     .threshold       (threshold),
+    .lane_mask       (lane_mask),
     .scan_ready      (scan_ready),
     .scan_last_read  (scan_last_read),
     .scan_done       (scan_done),
diff -ru a/rtl/peak_finder.sv b/rtl/peak_finder.sv
--- a/rtl/peak_finder.sv
+++ b/rtl/peak_finder.sv
@@ -12,6 +12,7 @@
   input  logic [11:0]              scan_tag,
   input  logic [31:0]              scan_columns,
   input  logic [15:0]              threshold,
+  input  logic [LANES-1:0]         lane_mask,
   output logic                     scan_ready,
   output logic                     scan_last_read,
   output logic                     scan_done,
@@ -104,6 +105,8 @@
   logic [ROWS-1:0]       exceeds_left_level;
   logic [ROWS-1:0]       exceeds_left_upper;
   logic [ROWS-1:0]       peak_vector;
+  logic [ROWS-1:0]       masked_rows;
+  logic [ROWS-1:0]       suppressed;
 
   logic                  in_flight;
   logic                  pop;
@@ -459,6 +462,15 @@
 
   assign lowest_peak = peaks & ~peaks_below[PREFIX_LEVELS];
 
+  // Drop peaks whose 3x3 window holds a row of a masked lane.
+  // The term sits on the peak register's next value in both branches, so a
+  // held peak would be dropped too; the mask cannot change during a scan.
+  for (genvar r = 0; r < ROWS; r++) begin : g_masked_row
+    assign masked_rows[r] = lane_mask[r/2];
+  end
+
+  assign suppressed = masked_rows | {masked_rows[ROWS-2:0], 1'b0} | {1'b0, masked_rows[ROWS-1:1]};
+
   always_ff @(posedge gated_clk or negedge rst_n)
     if (!rst_n) begin
       peaks <= '0;
@@ -466,9 +478,9 @@
       count <= '0;
     end else begin
       if (evaluate)
-        peaks <= peak_vector;
+        peaks <= peak_vector & ~suppressed;
       else
-        peaks <= peaks & ~lowest_peak;
+        peaks <= peaks & ~lowest_peak & ~suppressed;
       select_valid <= !evaluate && peaks != '0;
       if (scan_start)
         count <= '0;
