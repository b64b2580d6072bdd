diff -ru a/rtl/mlsd_ahb_slave.sv b/rtl/mlsd_ahb_slave.sv
--- a/rtl/mlsd_ahb_slave.sv
+++ b/rtl/mlsd_ahb_slave.sv
@@ -66,7 +66,7 @@
   logic crossing;
 
   assign is_config = address[9:5] == 5'h00 && (address[4] == 1'b0 || address[3:2] == 2'b00);
-  assign is_status = address[9:3] == 7'h04 && address[2:0] <= 3'd5;
+  assign is_status = address[9:3] == 7'h04 && address[2:0] <= 3'd6;
   assign is_hist0  = address == 10'h040;
   assign is_hist   = address[9:4] == 6'h04 && address[3:0] <= 4'h8;
   assign is_log    = address[9];
diff -ru a/rtl/mlsd_control.sv b/rtl/mlsd_control.sv
--- a/rtl/mlsd_control.sv
+++ b/rtl/mlsd_control.sv
@@ -36,6 +36,7 @@
   input  logic [31:0]  st_cfg_beat,
   input  logic [31:0]  st_beat_count,
   input  logic [31:0]  st_cw_count,
+  input  logic [31:0]  st_erased_count,
   input  logic [31:0]  st_cw_dropped,
   input  logic [159:0] st_hist_bins,
   input  logic [15:0]  st_hist_cw,
@@ -198,6 +199,7 @@
     .st_cfg_beat      (st_cfg_beat),
     .st_beat_count    (st_beat_count),
     .st_cw_count      (st_cw_count),
+    .st_erased_count  (st_erased_count),
     .st_cw_dropped    (st_cw_dropped),
     .st_hist_bins     (st_hist_bins),
     .st_hist_cw       (st_hist_cw),
diff -ru a/rtl/mlsd_read_dsp.sv b/rtl/mlsd_read_dsp.sv
--- a/rtl/mlsd_read_dsp.sv
+++ b/rtl/mlsd_read_dsp.sv
@@ -16,6 +16,7 @@
   input  logic [31:0]  st_cfg_beat,
   input  logic [31:0]  st_beat_count,
   input  logic [31:0]  st_cw_count,
+  input  logic [31:0]  st_erased_count,
   input  logic [31:0]  st_cw_dropped,
   input  logic [159:0] st_hist_bins,
   input  logic [15:0]  st_hist_cw,
@@ -113,6 +114,7 @@
       3'd3:    status_word = st_cw_count;
       3'd4:    status_word = st_cw_dropped;
       3'd5:    status_word = {log_lost_count, 7'd0, log_entry_count};
+      3'd6:    status_word = st_erased_count;
       default: status_word = 32'd0;
     endcase
   end
diff -ru a/rtl/mlsd_realign.sv b/rtl/mlsd_realign.sv
--- a/rtl/mlsd_realign.sv
+++ b/rtl/mlsd_realign.sv
@@ -32,10 +32,12 @@
   output logic [4:0]   hist_erase_max,
   input  logic         thr_valid,
   input  logic [4:0]   thr_t,
+  input  logic [4:0]   thr_erased,
 
   // status
   output logic         st_framing,
   output logic [31:0]  st_cw_count,
+  output logic [31:0]  st_erased_count,
   output logic [31:0]  st_cw_dropped,
   output logic [159:0] st_hist_bins,
   output logic [15:0]  st_hist_cw,
@@ -340,17 +342,19 @@
 
   always_ff @(posedge clk_snapshot) begin
     if (!dsp_srst_n) begin
-      st_cw_count   <= 32'd0;
-      st_hist_bins  <= '0;
-      st_hist_cw    <= 16'd0;
-      st_hist_t     <= 5'd0;
-      st_hist_valid <= 1'b0;
+      st_cw_count     <= 32'd0;
+      st_erased_count <= 32'd0;
+      st_hist_bins    <= '0;
+      st_hist_cw      <= 16'd0;
+      st_hist_t       <= 5'd0;
+      st_hist_valid   <= 1'b0;
     end else begin
-      st_cw_count   <= st_cw_count + 32'd1;
-      st_hist_bins  <= hist_bins;
-      st_hist_cw    <= st_cw_count[15:0] + 16'd1;
-      st_hist_t     <= thr_t;
-      st_hist_valid <= 1'b1;
+      st_cw_count     <= st_cw_count + 32'd1;
+      st_erased_count <= st_erased_count + 32'(thr_erased);
+      st_hist_bins    <= hist_bins;
+      st_hist_cw      <= st_cw_count[15:0] + 16'd1;
+      st_hist_t       <= thr_t;
+      st_hist_valid   <= 1'b1;
     end
   end
 
diff -ru a/rtl/mlsd_threshold.sv b/rtl/mlsd_threshold.sv
--- a/rtl/mlsd_threshold.sv
+++ b/rtl/mlsd_threshold.sv
@@ -9,7 +9,8 @@
   input  logic [4:0]   hist_erase_max,
 
   output logic         thr_valid,
-  output logic [4:0]   thr_t
+  output logic [4:0]   thr_t,
+  output logic [4:0]   thr_erased      // RS symbols below T, at most E
 );
 
   // The limit is at most 31, so every count is kept saturated at 32.
@@ -67,11 +68,15 @@
   end
 
   // THRESHOLD
-  // The counts only grow with v, so T is the number of entries within the limit.
+  // The counts only grow with v, so T is the number of entries within the limit,
+  // and the symbols below T are counted by the last entry within it. That entry is
+  // at most the limit, which the saturation at 32 never reaches.
 
   logic [15:0][5:0] level_three;
   logic [15:0][5:0] level_four;
+  logic [16:0]      within_limit;
   logic [4:0]       threshold;
+  logic [4:0]       erased;
   logic             clk_threshold;
 
   always_comb begin
@@ -79,7 +84,15 @@
     level_four  = prefix_step(level_three, 8);
     threshold   = 5'd0;
     for (int v = 0; v < 16; v++) begin
-      threshold = threshold + 5'(level_four[v] <= {1'b0, erase_max_q});
+      within_limit[v] = level_four[v] <= {1'b0, erase_max_q};
+      threshold = threshold + 5'(within_limit[v]);
+    end
+    within_limit[16] = 1'b0;
+    erased           = 5'd0;
+    for (int v = 0; v < 16; v++) begin
+      if (within_limit[v] && !within_limit[v + 1]) begin
+        erased = erased | level_four[v][4:0];
+      end
     end
   end
 
@@ -92,9 +105,11 @@
 
   always_ff @(posedge clk_threshold) begin
     if (!dsp_srst_n) begin
-      thr_t <= 5'd0;
+      thr_t      <= 5'd0;
+      thr_erased <= 5'd0;
     end else begin
-      thr_t <= threshold;
+      thr_t      <= threshold;
+      thr_erased <= erased;
     end
   end
 
diff -ru a/rtl/pam4_mlsd.sv b/rtl/pam4_mlsd.sv
--- a/rtl/pam4_mlsd.sv
+++ b/rtl/pam4_mlsd.sv
@@ -79,6 +79,7 @@
   logic [31:0]  st_cfg_beat;
   logic [31:0]  st_beat_count;
   logic [31:0]  st_cw_count;
+  logic [31:0]  st_erased_count;
   logic [31:0]  st_cw_dropped;
   logic [159:0] st_hist_bins;
   logic [15:0]  st_hist_cw;
@@ -121,6 +122,7 @@
     .st_cfg_beat    (st_cfg_beat),
     .st_beat_count  (st_beat_count),
     .st_cw_count    (st_cw_count),
+    .st_erased_count (st_erased_count),
     .st_cw_dropped  (st_cw_dropped),
     .st_hist_bins   (st_hist_bins),
     .st_hist_cw     (st_hist_cw),
@@ -451,6 +453,7 @@
   logic [4:0]   hist_erase_max;
   logic         thr_valid;
   logic [4:0]   thr_t;
+  logic [4:0]   thr_erased;
 
   logic         out_valid;
   logic         out_strobe;
@@ -486,8 +489,10 @@
     .hist_erase_max (hist_erase_max),
     .thr_valid      (thr_valid),
     .thr_t          (thr_t),
+    .thr_erased     (thr_erased),
     .st_framing     (st_framing),
     .st_cw_count    (st_cw_count),
+    .st_erased_count (st_erased_count),
     .st_cw_dropped  (st_cw_dropped),
     .st_hist_bins   (st_hist_bins),
     .st_hist_cw     (st_hist_cw),
@@ -503,7 +508,8 @@
     .hist_bins      (hist_bins),
     .hist_erase_max (hist_erase_max),
     .thr_valid      (thr_valid),
-    .thr_t          (thr_t)
+    .thr_t          (thr_t),
+    .thr_erased     (thr_erased)
   );
 
   mlsd_cwbuf u_cwbuf (
