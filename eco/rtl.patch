--- a/rtl/hpv_regs.v
+++ b/rtl/hpv_regs.v
@@ -164,6 +164,18 @@
   assign edge_min = edge_min_q;
   assign bal_lim  = bal_lim_q;
 
+  // K rounding flag, staged beside the K weights on their gated clock
+  reg weight_round;
+
+  always @(posedge g_ink[3].gclk_weight or negedge rst_n) begin
+    if (!rst_n)
+      weight_round <= 1'b0;
+    else
+      weight_round <= req_wdata[7];
+  end
+
+  wire [3:0] ink_round = {weight_round, 3'b000};
+
   wire [31:0] ink_thresh [0:3];
   wire [31:0] ink_drop   [0:3];
   wire [31:0] ink_weight [0:3];
@@ -272,10 +284,14 @@
           streak_q <= req_wdata[15:0];
       end
 
+      // the in-row weight goes out as a code, 16 + wr asking for a rounded
+      // term, so that rounding needs no wire of its own to the lanes
+      wire [4:0] weight_code = {weight_q[4] | ink_round[c] & |weight_q[3:0], weight_q[3:0]};
+
       // staging buses
       assign thresh[24*c+23:24*c]         = thresh_q;
       assign drop[32*c+31:32*c]           = drop_q;
-      assign weight[20*c+19:20*c]         = weight_q;
+      assign weight[20*c+19:20*c]         = {weight_q[19:5], weight_code};
       assign tol[13*(4*c)+25:13*(4*c)]    = tol01_q;
       assign tol[13*(4*c+2)+25:13*(4*c+2)] = tol23_q;
       assign streak_lim[16*c+15:16*c]     = streak_q;
@@ -283,7 +299,7 @@
       // read-back views
       assign ink_thresh[c] = {8'd0, thresh_q};
       assign ink_drop[c]   = drop_q;
-      assign ink_weight[c] = {3'd0, weight_q[19:15], 3'd0, weight_q[14:10], 3'd0, weight_q[9:5], 3'd0, weight_q[4:0]};
+      assign ink_weight[c] = {3'd0, weight_q[19:15], 3'd0, weight_q[14:10], 3'd0, weight_q[9:5], ink_round[c], 2'd0, weight_q[4:0]};
       assign ink_tol01[c]  = {3'd0, tol01_q[25:13], 3'd0, tol01_q[12:0]};
       assign ink_tol23[c]  = {3'd0, tol23_q[25:13], 3'd0, tol23_q[12:0]};
       assign ink_streak[c] = {16'd0, streak_q};
--- a/rtl/hpv_ed_lane.v
+++ b/rtl/hpv_ed_lane.v
@@ -38,6 +38,7 @@
   wire [24*ROWS-1:0] thresh_all;
   wire [32*ROWS-1:0] drop_all;
   wire [10*ROWS-1:0] weight_loop_all;
+  wire [ROWS-1:0] round_all;
 
   genvar s;
   generate
@@ -104,6 +105,13 @@
           stage_tag <= slot_tag;
       end
 
+      // K lanes take the in-row weight as a code, 17 to 31 standing for a
+      // rounded term of weight 1 to 15
+      wire [4:0] code = weight_active[4:0];
+      wire [4:0] in_row_next = IN_ROW_CARRY ? {code[4] & ~|code[3:0], code[3:0]} : code;
+
+      assign round_all[s] = code[4] & |code[3:0];
+
       // in-row weight of the loop, cleared for column 0 ahead of its register
       // A table load only comes with column 0, where the weight is cleared
       // anyway, so the active weight from before the load serves.
@@ -113,7 +121,7 @@
         if (!rst_n)
           in_row_weight <= 5'd7;
         else if (advance_edge)
-          in_row_weight <= slot_tag[3] ? 5'd0 : weight_active[4:0];
+          in_row_weight <= slot_tag[3] ? 5'd0 : in_row_next;
       end
 
       // up-right weight of the loop, cleared for column 2047 ahead of its
@@ -155,19 +163,12 @@
   wire signed [7:0] in_row_term = in_row_product[11:4];
   wire signed [7:0] up_right_term = up_right_product[11:4];
 
-  // the spare input holds the in-row sum's least significant column open at
-  // 0 for a later rounding carry
+  // rounding adds product bit 3 into the least significant column of the sums
   wire carry;
 
   generate
     if (IN_ROW_CARRY) begin : gen_carry
-      wire spare_low;
-
-      hpv_spare_tie u_spare_tie (
-        .low(spare_low)
-      );
-
-      assign carry = spare_low & in_row_product[3];
+      assign carry = round_all[slot] & in_row_product[3];
     end else begin : gen_no_carry
       assign carry = 1'b0;
     end
--- a/rtl/hpv_ed_lane_golden.v
+++ b/rtl/hpv_ed_lane_golden.v
@@ -1,4 +1,4 @@
-module hpv_ed_lane_golden (
+module hpv_ed_lane_golden #(parameter ROUNDING = 0) (
   input clk,
   input rst_n,
   input [7:0] pixel,
@@ -61,13 +61,18 @@
   end
 
   // loop stage: in-row and up-right terms close here
-  wire signed [5:0] weight_right = {1'b0, weight_active[4:0]};
+  // With rounding, in-row codes 17 to 31 stand for weights 1 to 15 whose term
+  // is rounded to nearest rather than down.
+  wire in_row_round = ROUNDING != 0 && weight_active[4:0] > 5'd16;
+  wire [4:0] in_row_weight = in_row_round ? weight_active[4:0] - 5'd16 : weight_active[4:0];
+  wire signed [5:0] weight_right = {1'b0, in_row_weight};
   wire signed [5:0] weight_up_right = {1'b0, weight_active[9:5]};
   wire signed [7:0] in_row_error = stage_tag[3] ? 8'sd0 : error;
   wire signed [7:0] up_right_error = stage_tag[0] ? 8'sd0 : above;
   wire signed [11:0] in_row_product = weight_right * in_row_error;
   wire signed [11:0] up_right_product = weight_up_right * up_right_error;
-  wire signed [7:0] in_row_term = in_row_product[11:4];
+  wire signed [12:0] in_row_rounded = (in_row_product + 13'sd8) >>> 4;
+  wire signed [7:0] in_row_term = in_row_round ? in_row_rounded[7:0] : in_row_product[11:4];
   wire signed [7:0] up_right_term = up_right_product[11:4];
   wire signed [10:0] sum = base + in_row_term + up_right_term;
 
--- a/constraints/func.sdc
+++ b/constraints/func.sdc
@@ -12,11 +12,6 @@
 set_case_analysis 0 [get_ports dft_scan_en]
 set_case_analysis 0 [get_ports dft_test_mode]
 
-# The spare ties of the K lanes hold the in-row carry input at 0 until the
-# rounding change. They are timed as if switching, so that the carry paths are
-# built and placed inside the loop's budget for that change.
-set_case_analysis rising [get_pins -hierarchical *u_spare_tie.u_cell/LO]
-
 source constraints/environment.sdc
 source /opt/signoff/sdc.tcl
 set core_outside [at_mean_arrival core_clk]
--- a/tests/lane/hpv_ed_colorant_tb.sv
+++ b/tests/lane/hpv_ed_colorant_tb.sv
@@ -41,6 +41,7 @@
   int gap_max = 100;
   int page_percent = 30;
   int commit_percent = 50;
+  int round_percent = 0;
   int wrong_beat = -1;
   int pstart_all = 0;
 
@@ -62,6 +63,12 @@
     return product >>> 4;
   endfunction
 
+  function automatic int round_term(int w, int e);
+    int product;
+    product = w * e;
+    return (product + 8) >>> 4;
+  endfunction
+
   function automatic int saturate(int value);
     if (value > 127)
       return 127;
@@ -77,6 +84,7 @@
     int wur;
     int wu;
     int wul;
+    bit round;
   } table_t;
 
   function automatic table_t table_from_bus(logic [23:0] t, logic [31:0] d, logic [19:0] w);
@@ -135,7 +143,10 @@
     for (int r = 0; r < 4; r++) begin
       for (int x = 0; x < COLUMNS; x++) begin
         v = image[r][x];
-        v += floor_term(active.wr, x > 0 ? error_row[r][x - 1] : 0);
+        if (active.round)
+          v += round_term(active.wr, x > 0 ? error_row[r][x - 1] : 0);
+        else
+          v += floor_term(active.wr, x > 0 ? error_row[r][x - 1] : 0);
         v += floor_term(active.wur, above_error(r, x + 1));
         v += floor_term(active.wu, above_error(r, x));
         v += floor_term(active.wul, above_error(r, x - 1));
@@ -197,6 +208,11 @@
         next_drop[8*i +: 8] = random_below(256);
       next_weight = {5'(random_weight()), 5'(random_weight()), 5'(random_weight()), 5'(random_weight())};
       active = table_from_bus(next_thresh, next_drop, next_weight);
+
+      // the register bank sends a rounded in-row weight of 1 to 15 as 16 + wr
+      active.round = round_percent > 0 && IN_ROW_CARRY != 0 && random_below(100) < round_percent;
+      if (active.round && active.wr >= 1 && active.wr <= 15)
+        next_weight[4:0] = 5'(16 + active.wr);
     end
 
     pattern = random_below(5);
@@ -348,6 +364,7 @@
     void'($value$plusargs("gap=%d", gap_max));
     void'($value$plusargs("page=%d", page_percent));
     void'($value$plusargs("commit=%d", commit_percent));
+    void'($value$plusargs("round=%d", round_percent));
     void'($value$plusargs("wrong=%d", wrong_beat));
     void'($value$plusargs("pstart_all=%d", pstart_all));
     for (int i = 0; i < 4; i++)
--- a/tests/lane/cases
+++ b/tests/lane/cases
@@ -8,3 +8,6 @@
 4 +seed=14 +bands=8 +stall=0 +gap=3
 2 +seed=1 +bands=12
 2 +seed=6 +bands=12 +page=0 +pstart_all=1
+4 +seed=21 +bands=16 +round=50
+4 +seed=22 +bands=12 +round=100 +commit=100
+2 +seed=21 +bands=12 +round=50
