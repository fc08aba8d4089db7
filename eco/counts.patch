diff --git a/rtl/hpv_compare.v b/rtl/hpv_compare.v
index 5fd3ab5..a38ab94 100644
--- a/rtl/hpv_compare.v
+++ b/rtl/hpv_compare.v
@@ -29,6 +29,7 @@ module hpv_compare (
   output reg         rec_b_valid,
   output reg [63:0]  rec_b,
   output reg         band_done,
+  output reg         count_done,
   output reg [15:0]  band_defects,
   output reg [15:0]  band_streaks,
   output reg         commit_done,
@@ -360,9 +361,8 @@ module hpv_compare (
   reg        end_abandon_1;
   reg [15:0] end_index;
   reg        end_first;
-  reg [15:0] carry_defects;
-  reg [15:0] carry_streaks;
   reg        end_started;
+  reg        rec_b_counts;
 
   always @(posedge gclk or negedge rst_n)
     if (!rst_n) begin
@@ -377,9 +377,8 @@ module hpv_compare (
       end_epoch    <= 1'b0;
       band_defects <= 16'd0;
       band_streaks <= 16'd0;
-      carry_defects <= 16'd0;
-      carry_streaks <= 16'd0;
       end_started   <= 1'b0;
+      rec_b_counts  <= 1'b0;
       rec_b_valid  <= 1'b0;
       rec_b        <= 64'd0;
     end else begin
@@ -396,19 +395,15 @@ module hpv_compare (
         end_epoch <= s2_band[6];
       end
 
-      // the register bank counts records at band records only, so an abandoned
-      // band's records are handed on with the next band record
-      if (end_band) begin
-        band_defects  <= defects + carry_defects;
-        band_streaks  <= streaks + carry_streaks;
-        carry_defects <= 16'd0;
-        carry_streaks <= 16'd0;
-      end else if (end_abandon & end_started) begin
-        carry_defects <= carry_defects + defects;
-        carry_streaks <= carry_streaks + streaks;
+      // a band's cell-record counts go to the register bank with the band's
+      // own record, kind 2 or kind 3; an abandon with no band begun counts none
+      if (end_band | end_abandon) begin
+        band_defects <= defects;
+        band_streaks <= streaks;
       end
 
-      rec_b_valid <= end_band | end_abandon;
+      rec_b_valid  <= end_band | end_abandon;
+      rec_b_counts <= end_band | (end_abandon & end_started);
       if (end_abandon)
         rec_b <= {2'b11, 14'd0, end_index, 32'd0};
       else if (end_band)
@@ -475,9 +470,11 @@ module hpv_compare (
   always @(posedge clk or negedge rst_n)
     if (!rst_n) begin
       band_done   <= 1'b0;
+      count_done  <= 1'b0;
       commit_done <= 1'b0;
     end else begin
       band_done   <= advance & rec_b_valid & (rec_b[63:62] == 2'b10);
+      count_done  <= advance & rec_b_valid & rec_b_counts;
       commit_done <= advance & s2_begin & s2_load;
     end
 
diff --git a/rtl/hpv_regs.v b/rtl/hpv_regs.v
index ae1a6c8..8e34844 100644
--- a/rtl/hpv_regs.v
+++ b/rtl/hpv_regs.v
@@ -23,6 +23,7 @@ module hpv_regs (
   output reg         align_freeze,
   input              frame_err,
   input              band_done,
+  input              count_done,
   input      [15:0]  band_defects,
   input      [15:0]  band_streaks,
   input      [3:0]   align_w,
@@ -361,7 +362,7 @@ module hpv_regs (
 
   hpv_clock_gate u_gate_count (
     .clk     (clk),
-    .en      (band_done | in_reset),
+    .en      (count_done | in_reset),
     .test_en (dft_scan_en),
     .gclk    (gclk_count)
   );
@@ -376,7 +377,8 @@ module hpv_regs (
       defect_count <= 32'd0;
       streak_count <= 32'd0;
     end else begin
-      band_count   <= band_count + 32'd1;
+      if (band_done)
+        band_count <= band_count + 32'd1;
       defect_count <= defect_count + {16'd0, band_defects};
       streak_count <= streak_count + {16'd0, band_streaks};
     end
diff --git a/rtl/hpv_top.v b/rtl/hpv_top.v
index 65bd03a..576bcdb 100644
--- a/rtl/hpv_top.v
+++ b/rtl/hpv_top.v
@@ -81,6 +81,7 @@ module hpv_top #(
   wire         align_freeze;
   wire         frame_err;
   wire         band_done;
+  wire         count_done;
   wire [15:0]  band_defects;
   wire [15:0]  band_streaks;
   wire [3:0]   state_w;
@@ -141,6 +142,7 @@ module hpv_top #(
     .align_freeze (align_freeze),
     .frame_err    (frame_err),
     .band_done    (band_done),
+    .count_done   (count_done),
     .band_defects (band_defects),
     .band_streaks (band_streaks),
     .align_w      (state_w),
@@ -451,6 +453,7 @@ module hpv_top #(
     .rec_b_valid  (rec_b_valid),
     .rec_b        (rec_b),
     .band_done    (band_done),
+    .count_done   (count_done),
     .band_defects (band_defects),
     .band_streaks (band_streaks),
     .commit_done  (commit_done),
