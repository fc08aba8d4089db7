diff --git a/rtl/hpv_ahb_bridge.v b/rtl/hpv_ahb_bridge.v
index 047267e..8be5262 100644
--- a/rtl/hpv_ahb_bridge.v
+++ b/rtl/hpv_ahb_bridge.v
@@ -35,8 +35,8 @@ module hpv_ahb_bridge (
   localparam [2:0] RESET     = 3'd7;
 
   // An access that finds the core in reset waits up to seven cycles before
-  // ERROR. That covers the three core and three fabric edges, under 100 ns,
-  // from the release of the core reset pin until core_ready rises.
+  // ERROR. That covers the five fabric edges, with the three core edges
+  // inside them, from the release of the core reset pin until core_ready rises.
   localparam [2:0] HOLD_LIMIT = 3'd6;
 
   reg  [2:0]  state;
@@ -45,18 +45,28 @@ module hpv_ahb_bridge (
   reg         phase_write;
   reg  [31:0] read_data;
   reg  [2:0]  hold_count;
+  wire        core_reset_seen_n;
   wire        core_ready;
   wire        ack_sync;
 
   // core reset seen in the fabric domain
-  // It asserts at once and releases after two fabric edges, so even a short
-  // core reset ends an access in flight with ERROR. No test-mode bypass is
-  // needed: in scan test the core reset already comes from its pin.
+  // The reset synchroniser asserts at once, so even a short core reset is
+  // caught. Its output falls between fabric edges, so it is synchronised
+  // again before the state machine and the request level read it, which
+  // then see one value at each edge. No test-mode bypass is needed: in scan
+  // test the core reset already comes from its pin.
   hpv_reset_sync u_core_reset_sync (
     .clk         (ahb_hclk),
     .rst_n_async (core_rst_n_async),
     .test_mode   (1'b0),
-    .rst_n_sync  (core_ready)
+    .rst_n_sync  (core_reset_seen_n)
+  );
+
+  hpv_sync u_core_ready_sync (
+    .clk   (ahb_hclk),
+    .rst_n (fabric_rst_n),
+    .d     (core_reset_seen_n),
+    .q     (core_ready)
   );
 
   // ack resets to high, so that only a low sampled after the fabric reset
@@ -149,7 +159,7 @@ module hpv_ahb_bridge (
       hold_count <= 3'd0;
   end
 
-  // request level
+  // request level, low whenever no access is in its data phase
   wire raise = (state == START) & core_ready & !ack_sync;
 
   always @(posedge ahb_hclk or negedge fabric_rst_n) begin
@@ -157,7 +167,7 @@ module hpv_ahb_bridge (
       req <= 1'b0;
     else if (raise)
       req <= 1'b1;
-    else if ((state == DONE) | (state == ERROR_END))
+    else if ((state == IDLE) | (state == DONE) | (state == ERROR_END))
       req <= 1'b0;
   end
 
diff --git a/rtl/hpv_align.v b/rtl/hpv_align.v
index d9d0a37..361b607 100644
--- a/rtl/hpv_align.v
+++ b/rtl/hpv_align.v
@@ -16,7 +16,7 @@ module hpv_align (
   input      [1:0]  end_o,
   input             end_epoch,
   input      [23:0] bal_lim,
-  input             freeze,
+  input             end_freeze,
   input             band_flush,
   input             band_pop,
   input             epoch,
@@ -46,8 +46,6 @@ module hpv_align (
   reg  [24:0] sum_x;
   reg  [24:0] sum_y;
   reg  [23:0] limit;
-  reg         below_ok;
-  reg         above_ok;
 
   wire        add_x   = bal_valid & (bal_x_pos ^ bal_x_neg);
   wire        add_y   = bal_valid & (bal_y_pos ^ bal_y_neg);
@@ -71,7 +69,7 @@ module hpv_align (
   endfunction
 
   // the limit is taken at the marker and applied one advance later, after
-  // the band before it has used the old one; beyond the saturated range it is never crossed
+  // the band before it has used the old one
   reg [23:0] limit_next;
   reg        limit_due;
 
@@ -82,16 +80,11 @@ module hpv_align (
   always @(posedge gclk or negedge rst_n)
     if (!rst_n) begin
       limit_due <= 1'b0;
-      limit     <= 24'd256;
-      below_ok  <= 1'b1;
-      above_ok  <= 1'b1;
+      limit     <= 24'd16000;
     end else begin
       limit_due <= bal_load;
-      if (limit_due) begin
-        limit    <= limit_next;
-        below_ok <= limit_next <= 24'h800000;
-        above_ok <= limit_next < 24'h7fffff;
-      end
+      if (limit_due)
+        limit <= limit_next;
     end
 
   // terms are registered first, so sums settle one advance after the compare's last cell
@@ -114,14 +107,15 @@ module hpv_align (
       sum_y   <= next_y;
     end
 
-  // corrections of the band just ended; sum < -limit is sum <= ~limit
+  // corrections of the band just ended, on the full sums; sum < -limit is
+  // sum <= ~limit, and FREEZE is the one taken at the band's page start
   wire [24:0] limit_not = {1'b1, ~limit};
-  wire [1:0] corr_x = freeze ? 2'b00 :
-                      (below_ok & ($signed(sum_x) <= $signed(limit_not))) ? 2'b01 :
-                      (above_ok & ($signed(sum_x) > $signed({1'b0, limit}))) ? 2'b11 : 2'b00;
-  wire [1:0] corr_y = freeze ? 2'b00 :
-                      (below_ok & ($signed(sum_y) <= $signed(limit_not))) ? 2'b01 :
-                      (above_ok & ($signed(sum_y) > $signed({1'b0, limit}))) ? 2'b11 : 2'b00;
+  wire [1:0] corr_x = end_freeze ? 2'b00 :
+                      ($signed(sum_x) <= $signed(limit_not)) ? 2'b01 :
+                      ($signed(sum_x) > $signed({1'b0, limit})) ? 2'b11 : 2'b00;
+  wire [1:0] corr_y = end_freeze ? 2'b00 :
+                      ($signed(sum_y) <= $signed(limit_not)) ? 2'b01 :
+                      ($signed(sum_y) > $signed({1'b0, limit})) ? 2'b11 : 2'b00;
 
   reg [1:0] corr_x_band;
   reg [1:0] corr_y_band;
diff --git a/rtl/hpv_band_ctrl.v b/rtl/hpv_band_ctrl.v
index e4203e7..f8a2317 100644
--- a/rtl/hpv_band_ctrl.v
+++ b/rtl/hpv_band_ctrl.v
@@ -37,6 +37,7 @@ module hpv_band_ctrl #(
   reg [1:0]  phase;
   reg [5:0]  drain;
   reg        abandon_pend;
+  reg        abandon_page;
   reg        ref_drop;
   reg        cam_drop;
   reg        load_sent;
@@ -96,7 +97,7 @@ module hpv_band_ctrl #(
       advance       <= {COPIES{go}};
       advance_local <= go;
       ref_tag       <= tag_next;
-      cam_tag       <= {marker, tag_next};
+      cam_tag       <= {marker, tag_next[4:3], tag_next[2] | (marker & abandon_page), tag_next[1:0]};
     end
 
   // band and page state
@@ -109,6 +110,7 @@ module hpv_band_ctrl #(
       phase        <= 2'd0;
       drain        <= 6'd0;
       abandon_pend <= 1'b0;
+      abandon_page <= 1'b0;
       ref_drop     <= 1'b0;
       cam_drop     <= 1'b0;
       load_sent    <= 1'b0;
@@ -123,6 +125,7 @@ module hpv_band_ctrl #(
         at_end       <= 1'b0;
         col          <= 11'd0;
         abandon_pend <= 1'b1;
+        abandon_page <= !mid & ref_user & cam_user;
       end else if (page_found) begin
         running <= 1'b1;
         mid     <= 1'b0;
diff --git a/rtl/hpv_cam_window.v b/rtl/hpv_cam_window.v
index c995a58..145d7f7 100644
--- a/rtl/hpv_cam_window.v
+++ b/rtl/hpv_cam_window.v
@@ -7,13 +7,14 @@ module hpv_cam_window (
   input      [5:0]   tag_in,
   input      [3:0]   init_w,
   input      [1:0]   init_o,
+  input              init_freeze,
   input      [3:0]   queue_w,
   input      [1:0]   queue_o,
   output reg [127:0] scan,
   output reg         scan_ok,
   output reg [5:0]   scan_tag,
   output reg [11:0]  scan_col,
-  output reg [7:0]   scan_band,
+  output reg [8:0]   scan_band,
   output reg         band_flush,
   output reg         band_pop,
   output reg         epoch
@@ -33,6 +34,7 @@ module hpv_cam_window (
   reg [11:0]  col;
   reg [3:0]   window;
   reg [1:0]   row_offset;
+  reg         freeze;
   reg         first_band;
   reg [1:0]   band_count;
 
@@ -64,6 +66,7 @@ module hpv_cam_window (
       col        <= 12'd0;
       window     <= 4'd0;
       row_offset <= 2'd0;
+      freeze     <= 1'b0;
       first_band <= 1'b0;
       band_count <= 2'd0;
       epoch      <= 1'b0;
@@ -79,6 +82,7 @@ module hpv_cam_window (
       if (page_start) begin
         window     <= init_w;
         row_offset <= init_o;
+        freeze     <= init_freeze;
         first_band <= 1'b1;
         band_count <= 2'd1;
         epoch      <= !epoch;
@@ -88,8 +92,6 @@ module hpv_cam_window (
           window     <= queue_w;
           row_offset <= queue_o;
         end else begin
-          window     <= init_w;
-          row_offset <= init_o;
           band_count <= 2'd2;
         end
       end
@@ -125,12 +127,12 @@ module hpv_cam_window (
       scan_ok   <= 1'b0;
       scan_tag  <= 6'd0;
       scan_col  <= 12'd0;
-      scan_band <= 8'd0;
+      scan_band <= 9'd0;
     end else begin
       scan_ok   <= column_ok;
       scan_tag  <= tap_tag[8];
       scan_col  <= col;
-      scan_band <= {first_band, epoch, row_offset, window};
+      scan_band <= {freeze, first_band, epoch, row_offset, window};
     end
 
 endmodule
diff --git a/rtl/hpv_compare.v b/rtl/hpv_compare.v
index a38ab94..81c4926 100644
--- a/rtl/hpv_compare.v
+++ b/rtl/hpv_compare.v
@@ -17,7 +17,7 @@ module hpv_compare (
   input              slot_load,
   input              slot_last,
   input              slot_abandon,
-  input      [7:0]   slot_band,
+  input      [8:0]   slot_band,
   input      [1:0]   phase,
   input      [207:0] tol,
   input      [63:0]  streak_lim,
@@ -44,7 +44,8 @@ module hpv_compare (
   output reg         end_band,
   output reg [3:0]   end_w,
   output reg [1:0]   end_o,
-  output reg         end_epoch
+  output reg         end_epoch,
+  output reg         end_freeze
 );
 
   wire gclk;
@@ -101,10 +102,10 @@ module hpv_compare (
   // cell flags move on with colorant 0
   reg        next_exists, next_ok, next_begin, next_pstart, next_load, next_last, next_abandon;
   reg [8:0]  next_index;
-  reg [7:0]  next_band;
+  reg [8:0]  next_band;
   reg        cur_exists, cur_ok, cur_begin, cur_pstart, cur_load, cur_last, cur_abandon;
   reg [8:0]  cur_index;
-  reg [7:0]  cur_band;
+  reg [8:0]  cur_band;
   reg [207:0] tol_active;
   reg [63:0]  lim_active;
   reg [12:0]  edge_active;
@@ -121,7 +122,7 @@ module hpv_compare (
       next_last    <= 1'b0;
       next_abandon <= 1'b0;
       next_index   <= 9'd0;
-      next_band    <= 8'd0;
+      next_band    <= 9'd0;
       cur_exists   <= 1'b0;
       cur_ok       <= 1'b0;
       cur_begin    <= 1'b0;
@@ -130,7 +131,7 @@ module hpv_compare (
       cur_last     <= 1'b0;
       cur_abandon  <= 1'b0;
       cur_index    <= 9'd0;
-      cur_band     <= 8'd0;
+      cur_band     <= 9'd0;
     end else if (slot_step) begin
       next_exists  <= slot_exists;
       next_ok      <= slot_ok;
@@ -157,7 +158,7 @@ module hpv_compare (
     if (!rst_n) begin
       tol_active  <= {16{13'h100}};
       lim_active  <= {4{16'h1000}};
-      edge_active <= 13'd64;
+      edge_active <= 13'd128;
     end else if (slot_step & next_begin & next_load) begin
       tol_active  <= tol;
       lim_active  <= streak_lim;
@@ -183,7 +184,7 @@ module hpv_compare (
   reg [12:0] s1_edge;
   reg [15:0] s1_lim;
   reg [8:0]  s1_index;
-  reg [7:0]  s1_band;
+  reg [8:0]  s1_band;
   reg        s1_exists, s1_ok, s1_begin, s1_pstart, s1_load, s1_last, s1_abandon;
 
   always @(posedge gclk) begin
@@ -245,7 +246,7 @@ module hpv_compare (
   reg [15:0] s2_lim;
   reg        s2_x_pos, s2_x_neg, s2_y_pos, s2_y_neg;
   reg [8:0]  s2_index;
-  reg [6:0]  s2_band;
+  reg [7:0]  s2_band;
   reg        s2_pstart;
   reg        s2_exists, s2_ok, s2_begin, s2_load, s2_last, s2_abandon;
 
@@ -263,7 +264,7 @@ module hpv_compare (
     s2_y_pos     <= $signed(gy_wide) >= $signed(edge_wide);
     s2_y_neg     <= $signed(gy_wide) <= -$signed(edge_wide);
     s2_index     <= s1_index;
-    s2_band      <= s1_band[6:0];
+    s2_band      <= {s1_band[8], s1_band[6:0]};
     s2_pstart    <= s1_pstart;
   end
 
@@ -375,6 +376,7 @@ module hpv_compare (
       end_w        <= 4'd0;
       end_o        <= 2'd0;
       end_epoch    <= 1'b0;
+      end_freeze   <= 1'b0;
       band_defects <= 16'd0;
       band_streaks <= 16'd0;
       end_started   <= 1'b0;
@@ -387,12 +389,14 @@ module hpv_compare (
       end_band      <= end_band_1;
       end_abandon   <= end_abandon_1;
       if (s2_last | s2_abandon) begin
-        end_index   <= (in_band | s2_begin) ? band_index : band_index + 16'd1;
+        end_index   <= (in_band | s2_begin) ? band_index :
+                       s2_pstart ? 16'd0 : band_index + 16'd1;
         end_started <= in_band | s2_begin;
         end_first <= band_first;
         end_w     <= s2_band[3:0];
         end_o     <= s2_band[5:4];
         end_epoch <= s2_band[6];
+        end_freeze <= s2_band[7];
       end
 
       // a band's cell-record counts go to the register bank with the band's
diff --git a/rtl/hpv_descreen.v b/rtl/hpv_descreen.v
index 5761d95..c1781ea 100644
--- a/rtl/hpv_descreen.v
+++ b/rtl/hpv_descreen.v
@@ -10,7 +10,7 @@ module hpv_descreen (
   input              scan_ok,
   input      [5:0]   scan_tag,
   input      [11:0]  scan_col,
-  input      [7:0]   scan_band,
+  input      [8:0]   scan_band,
   output     [47:0]  q_ch,
   output     [47:0]  q_nh,
   output     [47:0]  q_cs,
@@ -25,7 +25,7 @@ module hpv_descreen (
   output reg         slot_load,
   output reg         slot_last,
   output reg         slot_abandon,
-  output reg [7:0]   slot_band,
+  output reg [8:0]   slot_band,
   output     [1:0]   phase
 );
 
@@ -112,7 +112,7 @@ module hpv_descreen (
   reg [5:0]  tag_1;
   reg        ok_1;
   reg [11:0] col_1;
-  reg [7:0]  band_1;
+  reg [8:0]  band_1;
 
   generate
     for (k = 0; k < 8; k = k + 1) begin : g_part
@@ -134,7 +134,7 @@ module hpv_descreen (
       tag_1  <= 6'd0;
       ok_1   <= 1'b0;
       col_1  <= 12'd0;
-      band_1 <= 8'd0;
+      band_1 <= 9'd0;
     end else begin
       tag_1  <= scan_tag;
       ok_1   <= scan_ok;
@@ -147,7 +147,7 @@ module hpv_descreen (
   reg [5:0]  tag_2;
   reg        ok_2;
   reg [11:0] col_2;
-  reg [7:0]  band_2;
+  reg [8:0]  band_2;
   reg [3:0]  phase_2;
   reg        edge_2;
 
@@ -184,7 +184,7 @@ module hpv_descreen (
       tag_2      <= 6'd0;
       ok_2       <= 1'b0;
       col_2      <= 12'd0;
-      band_2     <= 8'd0;
+      band_2     <= 9'd0;
       phase_2    <= 4'b0100;
       edge_2     <= 1'b1;
       rise_one   <= 8'd0;
@@ -258,7 +258,7 @@ module hpv_descreen (
   reg        mark_valid;
   reg        mark_last;
   reg [8:0]  mark_index;
-  reg [7:0]  mark_band;
+  reg [8:0]  mark_band;
   reg        begin_pend;
   reg        begin_pstart;
   reg        begin_load;
@@ -279,7 +279,7 @@ module hpv_descreen (
       mark_valid     <= 1'b0;
       mark_last      <= 1'b0;
       mark_index     <= 9'd0;
-      mark_band      <= 8'd0;
+      mark_band      <= 9'd0;
       begin_pend     <= 1'b0;
       begin_pstart   <= 1'b0;
       begin_load     <= 1'b0;
@@ -296,7 +296,7 @@ module hpv_descreen (
       slot_load      <= 1'b0;
       slot_last      <= 1'b0;
       slot_abandon   <= 1'b0;
-      slot_band      <= 8'd0;
+      slot_band      <= 9'd0;
     end else begin
       col_3   <= col_2[1:0];
       rise_ok <= (restart | rise_ok) & col_good;
@@ -336,7 +336,7 @@ module hpv_descreen (
       if (tag_2[5]) begin
         abandon_pend   <= 1'b1;
         abandon_begin  <= begin_pend & !begin_used;
-        abandon_pstart <= begin_pstart;
+        abandon_pstart <= (begin_pend & !begin_used) ? begin_pstart : tag_2[2];
         abandon_load   <= begin_load;
       end else if (group_open) begin
         abandon_pend <= 1'b0;
diff --git a/rtl/hpv_regs.v b/rtl/hpv_regs.v
index 8e34844..f9a7313 100644
--- a/rtl/hpv_regs.v
+++ b/rtl/hpv_regs.v
@@ -150,14 +150,14 @@ module hpv_regs (
 
   always @(posedge gclk_edge_min or negedge rst_n) begin
     if (!rst_n)
-      edge_min_q <= 13'd64;
+      edge_min_q <= 13'd128;
     else
       edge_min_q <= req_wdata[12:0];
   end
 
   always @(posedge gclk_bal_lim or negedge rst_n) begin
     if (!rst_n)
-      bal_lim_q <= 24'd256;
+      bal_lim_q <= 24'd16000;
     else
       bal_lim_q <= req_wdata[23:0];
   end
diff --git a/rtl/hpv_top.v b/rtl/hpv_top.v
index 576bcdb..922ec0e 100644
--- a/rtl/hpv_top.v
+++ b/rtl/hpv_top.v
@@ -325,7 +325,7 @@ module hpv_top #(
   wire         scan_ok;
   wire [5:0]   scan_tag;
   wire [11:0]  scan_col;
-  wire [7:0]   scan_band;
+  wire [8:0]   scan_band;
   wire         band_flush;
   wire         band_pop;
   wire         epoch;
@@ -341,6 +341,7 @@ module hpv_top #(
     .tag_in      (cam_tag),
     .init_w      (align_w_init),
     .init_o      (align_o_init),
+    .init_freeze (align_freeze),
     .queue_w     (queue_w),
     .queue_o     (queue_o),
     .scan        (scan),
@@ -368,7 +369,7 @@ module hpv_top #(
   wire        slot_load;
   wire        slot_last;
   wire        slot_abandon;
-  wire [7:0]  slot_band;
+  wire [8:0]  slot_band;
   wire [1:0]  slot_phase;
 
   hpv_descreen u_descreen (
@@ -419,6 +420,7 @@ module hpv_top #(
   wire [3:0]  end_w;
   wire [1:0]  end_o;
   wire        end_epoch;
+  wire        end_freeze;
   wire [1:0]  cx;
   wire [1:0]  cy;
 
@@ -468,7 +470,8 @@ module hpv_top #(
     .end_band     (end_band),
     .end_w        (end_w),
     .end_o        (end_o),
-    .end_epoch    (end_epoch)
+    .end_epoch    (end_epoch),
+    .end_freeze   (end_freeze)
   );
 
   hpv_align u_align (
@@ -489,7 +492,7 @@ module hpv_top #(
     .end_o                (end_o),
     .end_epoch            (end_epoch),
     .bal_lim              (bal_lim),
-    .freeze               (align_freeze),
+    .end_freeze           (end_freeze),
     .band_flush           (band_flush),
     .band_pop             (band_pop),
     .epoch                (epoch),
