diff --git a/design.json b/design.json
index 7650762..473d2a7 100644
--- a/design.json
+++ b/design.json
@@ -7,7 +7,6 @@
     "rtl/hpv_reset_sync.v",
     "rtl/hpv_ref_in.v",
     "rtl/hpv_row_skew.v",
-    "rtl/hpv_spare_tie.v",
     "rtl/hpv_ed_lane.v",
     "rtl/hpv_err_store.v",
     "rtl/hpv_ed_colorant.v",
@@ -39,11 +38,11 @@
       "+test=workload +seed=1",
       "+test=defects +seed=2",
       "+test=aligned_defects,align +seed=3",
-      "+test=settle,steady +seed=4",
+      "+test=settle,steady,rounding +seed=4",
       "+test=commit +seed=5",
       "+test=gaps +seed=6",
       "+test=stalls +seed=7",
-      "+test=ahb_reset +seed=8",
+      "+test=ahb_reset,round_commit +seed=8",
       "+test=core_reset +seed=9",
       "+test=init_write,framing,first_beat,stale_user +seed=10",
       "+test=short_reset +seed=11",
diff --git a/model/hpv_model.sv b/model/hpv_model.sv
index 34462b2..2f9cfb6 100644
--- a/model/hpv_model.sv
+++ b/model/hpv_model.sv
@@ -47,6 +47,11 @@ package hpv_model_pkg;
     return (weight * error) >>> 4;
   endfunction
 
+  // floor((w * e + 8) / 16), a tie rounding up for either sign
+  function automatic int rounded_term(int weight, int error);
+    return (weight * error + 8) >>> 4;
+  endfunction
+
   // q(H) = floor((H + 8) / 16)
   function automatic int scale(int half_sum);
     return (half_sum + 8) >>> 4;
@@ -100,6 +105,7 @@ package hpv_model_pkg;
     int thresh [COLORANTS][3];
     int drop [COLORANTS][4];
     int weight [COLORANTS][4];  // wr, wur, wu, wul
+    bit rnd;  // WEIGHT[3].RND, rounding of K's in-row term
     int tol [COLORANTS][4];
     int streak_lim [COLORANTS];
     int edge_min;
@@ -122,6 +128,7 @@ package hpv_model_pkg;
           tol[c][k] = 'h100;
         streak_lim[c] = 'h1000;
       end
+      rnd = 0;
       edge_min = EDGE_MIN_RESET;
       bal_lim = BAL_LIM_RESET;
     endfunction
@@ -132,6 +139,7 @@ package hpv_model_pkg;
       other.thresh = thresh;
       other.drop = drop;
       other.weight = weight;
+      other.rnd = rnd;
       other.tol = tol;
       other.streak_lim = streak_lim;
       other.edge_min = edge_min;
@@ -149,7 +157,8 @@ package hpv_model_pkg;
     endfunction
 
     function bit [31:0] weight_word(int c);
-      return {3'd0, 5'(weight[c][3]), 3'd0, 5'(weight[c][2]), 3'd0, 5'(weight[c][1]), 3'd0, 5'(weight[c][0])};
+      return {3'd0, 5'(weight[c][3]), 3'd0, 5'(weight[c][2]), 3'd0, 5'(weight[c][1]), c == 3 && rnd, 2'd0,
+              5'(weight[c][0])};
     endfunction
 
     function bit [31:0] tol01_word(int c);
@@ -245,13 +254,18 @@ package hpv_model_pkg;
       int left;
       int up_right;
       int up_left;
+      int in_row;
       int sum;
       int lvl;
       left = 0;
       for (int x = 0; x < WIDTH; x++) begin
         up_right = (x < WIDTH - 1) ? row_above[x + 1] : 0;
         up_left = (x > 0) ? row_above[x - 1] : 0;
-        sum = row_pix[x] + term(table_in.weight[c][0], left) + term(table_in.weight[c][1], up_right)
+        if (c == 3 && table_in.rnd)
+          in_row = rounded_term(table_in.weight[c][0], left);
+        else
+          in_row = term(table_in.weight[c][0], left);
+        sum = row_pix[x] + in_row + term(table_in.weight[c][1], up_right)
             + term(table_in.weight[c][2], row_above[x]) + term(table_in.weight[c][3], up_left);
         lvl = 0;
         for (int k = 0; k < 3; k++)
@@ -481,6 +495,35 @@ package hpv_model_pkg;
       failures++;
     end
 
+    // K's in-row term rounded: ties go up for both signs
+    if (rounded_term(8, -1) != 0 || rounded_term(8, 1) != 1 || rounded_term(7, -8) != -3 || term(7, -8) != -4
+        || rounded_term(15, -128) != -120 || rounded_term(16, -77) != -77 || rounded_term(8, 127) != 64) begin
+      $display("model self-test: rounded in-row term wrong");
+      failures++;
+    end
+
+    // K row 0 with wr 8: e(0,0) = -1, and column 1 at t1 only when the tie rounds up
+    table_in.weight[3] = '{8, 0, 0, 0};
+    for (int rnd = 0; rnd < 2; rnd++) begin
+      table_in.rnd = rnd;
+      model.start_page(32'd0);
+      model.ref_pix[0][0][3] = 84;
+      model.ref_pix[0][1][3] = 64;
+      model.run_band(table_in);
+      if (model.error[0][0][3] != -1 || model.level[0][1][3] != rnd || model.error[0][1][3] != (rnd ? -21 : 63)) begin
+        $display("model self-test: RND %0d gives e(0,0) %0d, level %0d and e(0,1) %0d in K", rnd, model.error[0][0][3],
+                 model.level[0][1][3], model.error[0][1][3]);
+        failures++;
+      end
+      model.ref_pix[0][0][3] = 0;
+      model.ref_pix[0][1][3] = 0;
+    end
+    if (table_in.weight_word(3) != 32'h0000_0088 || table_in.weight_word(2) != 32'h0105_0307) begin
+      $display("model self-test: WEIGHT images %h %h", table_in.weight_word(3), table_in.weight_word(2));
+      failures++;
+    end
+    table_in = new();
+
     // full tone in colorant 0, one missing scan pixel at row 0 column 20
     table_in.tol[0] = '{0, 0, 0, 0};
     table_in.streak_lim[0] = 150;
diff --git a/tb/README.rst b/tb/README.rst
index ee6a180..1554400 100644
--- a/tb/README.rst
+++ b/tb/README.rst
@@ -123,21 +123,27 @@ A run ends with ``BENCH PASS`` or ``BENCH FAIL``. It stops after ten
 errors, and a watchdog ends it after 4 ms of simulated time. The model checks
 itself on hand-worked cases at the start of every run.
 
+``+test`` may name several tests separated by commas. They run in turn in
+one simulation, and the bench drains the pipeline and checks the registers
+at the end of each. With ``+trace`` the bench prints a ``TRACE`` line with
+the core cycle number for every record beat taken, every row offset pulse
+and every completed or aborted register access, and the model's figures for
+each band.
+
 Runs
 ----
 
 The sign-off takes at most twelve runs, so some runs hold several tests, run
 in turn and each checked at its end (the bench list in ``design.json``):
-``workload``; ``defects``; ``aligned_defects`` then ``align``; ``settle``
-then ``steady``; ``commit``; ``gaps``; ``stalls``; ``ahb_reset``;
-``core_reset``; ``init_write``, ``framing``, ``first_beat`` then
-``stale_user``; ``short_reset``; ``bal_lim``, ``bal_lim_high``,
-``init_late`` then ``init_held``. The seeds are 1 to 12 in that order.
-``aligned_defects`` and ``settle`` come first in their runs because they
-need the reset tables.
-``bridge_reset`` reaches inside the design, which the sign-off bench must
-not do, so it is built only with ``BRIDGE_PROBE`` defined and runs in ``make
-bench-bridge``.
+``workload``; ``defects``; ``aligned_defects`` then ``align``; ``settle``,
+``steady`` then ``rounding``; ``commit``; ``gaps``; ``stalls``;
+``ahb_reset`` then ``round_commit``; ``core_reset``; ``init_write``,
+``framing``, ``first_beat`` then ``stale_user``; ``short_reset``;
+``bal_lim``, ``bal_lim_high``, ``init_late`` then ``init_held``. The seeds
+are 1 to 12 in that order. ``aligned_defects`` and ``settle`` come first in
+their runs because they need the reset tables. ``bridge_reset`` reaches
+inside the design, which the sign-off bench must not do, so it is built
+only with ``BRIDGE_PROBE`` defined and runs in ``make bench-bridge``.
 
 .. list-table::
    :header-rows: 1
@@ -336,6 +342,61 @@ bench-bridge``.
        reset at four fabric edges after the core's synchronised reset is
        released (five when that release falls on an edge)
 
+Rounding on K
+-------------
+
+In the ECO revision the model forms K's in-row term as
+``floor((wr * e + 8) / 16)`` when the band's table has ``RND`` set, and the
+register image of ``WEIGHT[3]`` carries ``RND`` in bit 7. The sign-off takes
+at most twelve runs, so the two rounding tests follow the ``steady`` and
+``ahb_reset`` tests in their runs.
+
+In these tests the camera sees full ink in K over every band, and in the
+encoder's bands in every colorant. Every such cell below full tone then
+gives a defect record with its tone, so a level screened under the wrong
+rule or weight shows in the records whatever the tolerances.
+Before a page is sent, the test checks with the model that the rule changes
+at least one K level in each band that the check relies on.
+
+.. list-table::
+   :header-rows: 1
+
+   * - test
+     - content
+   * - ``rounding``
+     - bit 7 of ``WEIGHT[0]`` to ``WEIGHT[2]`` and bits 6:5 of ``WEIGHT[3]``
+       read 0; three bands with ``wr`` at 8 in which, in every row, column 0
+       ends with an odd error of alternating sign and column 1 reaches a
+       threshold only through the rounded term (ties, half of them
+       negative), and column 2047 likewise; two bands of no-ink and full-ink
+       blocks with the weights 15, 9, 11 and 7, whose errors saturate at -128
+       and 127; one band for each written ``wr`` of 0, 1, 2, 4, 8, 15, 16
+       and 31 with ``RND`` at 0 and at 1, each read back (31 as 16) and
+       screened, with C, M and Y's ``wr`` taken in turn from the same values
+       and every colorant seen at full ink
+   * - ``round_commit``
+     - ``RND`` written in band 1, which no band sees, and committed in band
+       2, which band 3 takes; twelve commits issued 12 down to 1 cycles
+       before a band's first reference beat, each followed by writes of the
+       old ``RND`` until one is taken; the first access after a core reset,
+       once a read (``RND`` at 0, and the next page truncates) and once a
+       write (staged, taken at the next commit); two fabric resets in
+       mid-band, each followed by an access in the first fabric cycle, a
+       read of ``RND`` still set and a write that clears it, while the band
+       in flight keeps rounding
+
+A commit that lands while a band-start marker is on its way to lane 0 is
+taken by that band or by the next one. For the twelve commits at a band
+start the bench builds both outcomes and follows whichever the records
+match. A band split between the rules matches neither, and the test fails
+unless some commits fall on each side.
+
+``tests/eco/compare_base.sh`` runs every run of the base revision's list
+with this bench and ``+trace``, on the base RTL and on the ECO RTL, and fails
+on any difference between the two traces or on a run that does not pass.
+``compare_base.sh faults`` compares the first run with one whose core clock
+is 0.1% slower, which must differ.
+
 Readings of the specification
 -----------------------------
 
@@ -361,6 +422,9 @@ readings:
   cycles before the write is not taken to be one begun shortly before it.
 - A page's first beats count as taken when the later of the two is taken,
   so a page sees a write whose response comes between them.
+- A commit that lands while a band-start marker is between the ingress and
+  lane 0 may be taken by that band or by the next, but by every stage and
+  every K lane with the same band.
 - A ``tlast`` on beat 0 of a band inside a page fails as soon as the other
   stream has delivered the band before, so for the abandoned-band record
   that stream's last beat of that band is the column before the failing one.
diff --git a/tb/hpv_tb.sv b/tb/hpv_tb.sv
index 57d8316..a2c98bf 100644
--- a/tb/hpv_tb.sv
+++ b/tb/hpv_tb.sv
@@ -112,6 +112,7 @@ module hpv_tb;
   hpv_board board;
   hpv_ahb_client ahb;
   longint cycle;
+  bit trace;
 
   // clocks
   initial begin
@@ -161,6 +162,8 @@ module hpv_tb;
   int rec_ready_percent;
 
   always @(posedge clk) begin
+    if (trace && rec_tvalid && rec_tready)
+      $display("TRACE %0d record %h %0d", cycle, rec_tdata, rec_tlast);
     if (rst_n && rec_tvalid && rec_tready)
       board.check_record(rec_tdata, rec_tlast);
 
@@ -178,6 +181,8 @@ module hpv_tb;
   bit pulse_before;
 
   always @(posedge clk) begin
+    if (trace && dma_row_offset_valid)
+      $display("TRACE %0d offset %0d", cycle, dma_row_offset);
     if (rst_n && dma_row_offset_valid) begin
       if (pulse_before)
         fail("dma_row_offset_valid high for two cycles");
@@ -255,8 +260,11 @@ module hpv_tb;
   always @(posedge ahb_hclk) begin
     if (ahb != null) begin
       if (!ahb_hresetn) begin
-        if (ahb_state != 0)
+        if (ahb_state != 0) begin
+          if (trace)
+            $display("TRACE %0d aborted %h", cycle, ahb_request.address);
           ahb_complete();
+        end
         ahb_read_pending <= 0;
         ahb_idle();
       end else begin
@@ -275,6 +283,9 @@ module hpv_tb;
             if (ahb_hready) begin
               ahb.result_status = ahb_hresp ? ERROR : OKAY;
               ahb.result_data = ahb_hrdata;
+              if (trace)
+                $display("TRACE %0d %s %h %h %s", cycle, ahb_request.write ? "write" : "read", ahb_request.address,
+                         ahb_request.write ? ahb_request.wdata : ahb_hrdata, outcome_name(ahb.result_status));
               ahb_read_pending <= 0;
               ahb_idle();
               ahb_complete();
@@ -482,6 +493,7 @@ module hpv_tb;
 
   `include "hpv_tb_cycles.svh"
   `include "hpv_tb_tests.svh"
+  `include "hpv_tb_round.svh"
 
   // watchdog
   initial begin
@@ -515,7 +527,8 @@ module hpv_tb;
       seed = 1;
     rng = new(seed);
     board = new(rng);
-    board.trace = $test$plusargs("trace");
+    trace = $test$plusargs("trace");
+    board.trace = trace;
     ahb = new();
 
     if (self_test() != 0) begin
@@ -560,6 +573,8 @@ module hpv_tb;
         "framing": test_framing();
         "short_reset": test_short_reset();
         "bal_lim": test_bal_lim();
+        "rounding": test_rounding();
+        "round_commit": test_round_commit();
         "settle": test_settle();
         "aligned_defects": test_aligned_defects();
         "init_write": test_init_write();
diff --git a/tb/hpv_tb_pkg.sv b/tb/hpv_tb_pkg.sv
index c64aed2..153dad7 100644
--- a/tb/hpv_tb_pkg.sv
+++ b/tb/hpv_tb_pkg.sv
@@ -516,6 +516,11 @@ package hpv_tb_pkg;
     int burst_count;
     bit trace;
 
+    // records the design may give instead, from the band of other_q's head to the end of its page
+    hpv_expect_t other_q [$];
+    bit [63:0] other_prefix [$];
+    int others_taken;
+
     int band_records_seen;
     int abandoned_seen;
     int records_seen;
@@ -547,6 +552,7 @@ package hpv_tb_pkg;
       model = new();
       burst_count = 0;
       trace = 0;
+      others_taken = 0;
       band_records_seen = 0;
       abandoned_seen = 0;
       records_seen = 0;
@@ -561,6 +567,8 @@ package hpv_tb_pkg;
     function void forget_after_reset();
       expect_q.delete();
       pulse_q.delete();
+      other_q.delete();
+      other_prefix.delete();
       seen_bands = 0;
       seen_defects = 0;
       seen_streaks = 0;
@@ -624,7 +632,35 @@ package hpv_tb_pkg;
       return 0;
     endfunction
 
+    // Switch to the other outcome when the design has given exactly its records so far.
+    function bit take_other(bit [63:0] word, bit last);
+      int taken;
+      int last_id;
+      taken = other_prefix.size();
+      if (other_q.size() <= taken || expect_q[0].band_id < other_q[0].band_id)
+        return 0;
+      for (int k = 0; k < taken; k++)
+        if (other_prefix[k] != other_q[k].data)
+          return 0;
+      if (word != other_q[taken].data || last != (word[63:62] != KIND_CELL))
+        return 0;
+      last_id = other_q[other_q.size() - 1].band_id;
+      while (expect_q.size() != 0 && expect_q[0].band_id <= last_id)
+        void'(expect_q.pop_front());
+      for (int k = other_q.size() - 1; k > taken; k--)
+        expect_q.push_front(other_q[k]);
+      if (word[63:62] == KIND_BAND)
+        band_records_seen++;
+      if (trace)
+        $display("band id %0d takes the other outcome", other_q[taken].band_id);
+      others_taken++;
+      other_q.delete();
+      other_prefix.delete();
+      return 1;
+    endfunction
+
     function void check_record(bit [63:0] word, bit last);
+      bit in_other;
       records_seen++;
       if (word[63:62] == KIND_CELL) begin
         band_defects += word[61];
@@ -653,9 +689,18 @@ package hpv_tb_pkg;
         band_defects = 0;
         band_streaks = 0;
       end
+      in_other = other_q.size() != 0 && expect_q.size() != 0 && expect_q[0].band_id >= other_q[0].band_id;
       if (expect_q.size() == 0)
         hpv_log::fail($sformatf("unexpected record %h (%s) last=%0d", word, describe(word), last));
-      else if (!record_matches(word, last))
+      else if (record_matches(word, last)) begin
+        if (in_other)
+          other_prefix.push_back(word);
+        if (other_q.size() != 0
+            && (expect_q.size() == 0 || expect_q[0].band_id > other_q[other_q.size() - 1].band_id)) begin
+          other_q.delete();
+          other_prefix.delete();
+        end
+      end else if (!(in_other && take_other(word, last)))
         hpv_log::fail($sformatf("record of band id %0d: got %h (%s) last=%0d, expected %h (%s)%s",
                                 expect_q[0].band_id, word, describe(word), last, expect_q[0].data,
                                 describe(expect_q[0].data), expect_q[0].mode != 0 ? " or a cell record" : ""));
diff --git a/tb/hpv_tb_round.svh b/tb/hpv_tb_round.svh
new file mode 100644
index 0000000..e5c22ed
--- /dev/null
+++ b/tb/hpv_tb_round.svh
@@ -0,0 +1,517 @@
+// K dithered over a ramp, kept below full ink so that a full-ink scan makes every K cell a defect
+function automatic void fill_k(hpv_page page, int low, int high, int spread);
+  for (int y = 0; y < page.rows; y++)
+    for (int x = -MARGIN; x < WIDTH + MARGIN; x++)
+      page.put(y, x, 3, low + (high - low) * (x + MARGIN) / (SPAN - 1) + rng.range(-spread, spread));
+endfunction
+
+// K in blocks of no ink and full ink
+function automatic void fill_k_blocks(hpv_page page);
+  int tone;
+  for (int y = 0; y < page.rows; y++) begin
+    tone = (y % 3 == 0) ? 255 : 0;
+    for (int x = -MARGIN; x < WIDTH + MARGIN; x++) begin
+      if (rng.below(40) == 0)
+        tone = 255 - tone;
+      page.put(y, x, 3, tone);
+    end
+  end
+endfunction
+
+// The camera sees full ink over every band, in K or in all colorants, so every cell below full tone gives a record
+// with its tone and any level that the design screens differently shows.
+function automatic void scan_full(hpv_plan plan, bit every_colorant);
+  for (int n = 0; n < plan.bands; n++)
+    for (int c = every_colorant ? 0 : 3; c < COLORANTS; c++)
+      plan.defect(n, 0, 3, 0, WIDTH - 1, c, 255);
+endfunction
+
+function automatic int k_level(hpv_table table_in, int sum);
+  int level;
+  level = 0;
+  for (int k = 0; k < 3; k++)
+    if (sum >= table_in.thresh[3][k])
+      level++;
+  return level;
+endfunction
+
+// K levels of one band that change with the rule, both rules starting from the rows above as table_in screens them
+function automatic int band_rule_changes(hpv_page page, hpv_table table_in, int band);
+  hpv_model scratch;
+  hpv_table rule [2];
+  int above [2][WIDTH];
+  int changes;
+
+  scratch = new();
+  for (int k = 0; k < 2; k++) begin
+    rule[k] = table_in.copy();
+    rule[k].rnd = k;
+  end
+  for (int x = 0; x < WIDTH; x++)
+    scratch.row_above[x] = 0;
+  for (int y = 0; y < 4 * band; y++) begin
+    for (int x = 0; x < WIDTH; x++)
+      scratch.row_pix[x] = page.at(y, x, 3);
+    scratch.screen_row(table_in, 3);
+    scratch.row_above = scratch.row_err;
+  end
+  for (int k = 0; k < 2; k++)
+    above[k] = scratch.row_above;
+
+  changes = 0;
+  for (int y = 4 * band; y < 4 * band + 4 && y < page.rows; y++) begin
+    int levels [2][WIDTH];
+    for (int k = 0; k < 2; k++) begin
+      for (int x = 0; x < WIDTH; x++)
+        scratch.row_pix[x] = page.at(y, x, 3);
+      scratch.row_above = above[k];
+      scratch.screen_row(rule[k], 3);
+      levels[k] = scratch.row_level;
+      above[k] = scratch.row_err;
+    end
+    for (int x = 0; x < WIDTH; x++)
+      changes += (levels[0][x] != levels[1][x]);
+  end
+  return changes;
+endfunction
+
+// In every row of K, a pixel at column 1 and one at column 2047 reach a threshold only through the rounded in-row
+// term. Column 0's error is set to an odd value of alternating sign; with an even wr that makes ties, negative ones
+// included. Returns the rows shaped at both ends; negative_ties counts the rows whose column 1 rounds a negative tie.
+function automatic int shape_k_rows(hpv_page page, hpv_table table_in, output int negative_ties);
+  hpv_model scratch;
+  int wr;
+  int wur;
+  int wu;
+  int wul;
+  int shaped;
+  int above [WIDTH];
+
+  scratch = new();
+  wr = table_in.weight[3][0];
+  wur = table_in.weight[3][1];
+  wu = table_in.weight[3][2];
+  wul = table_in.weight[3][3];
+  shaped = 0;
+  negative_ties = 0;
+  for (int x = 0; x < WIDTH; x++)
+    above[x] = 0;
+
+  for (int y = 0; y < page.rows; y++) begin
+    int first;
+    int up;
+    int pixel;
+    int placed;
+    bit start_done;
+    bit end_done;
+
+    // column 0 ends with an error whose product has bit 3 set
+    start_done = 0;
+    first = 0;
+    for (int size = 1; size <= 8 && !start_done; size++) begin
+      int error;
+      error = (y % 2 == 0) ? -size : size;
+      if (((wr * error) & 8) == 0)
+        continue;
+      up = term(wur, above[1]) + term(wu, above[0]);
+      for (int level = 0; level < 4 && !start_done; level++) begin
+        pixel = table_in.drop[3][level] + error - up;
+        if (pixel >= 0 && pixel <= 255 && k_level(table_in, pixel + up) == level) begin
+          page.put(y, 0, 3, pixel);
+          first = error;
+          start_done = 1;
+        end
+      end
+    end
+
+    // column 1 lands on a threshold with the rounded term, one below it with the truncated one
+    if (start_done) begin
+      start_done = 0;
+      up = term(wur, above[2]) + term(wu, above[1]) + term(wul, above[0]);
+      for (int k = 0; k < 3 && !start_done; k++) begin
+        pixel = table_in.thresh[3][k] - rounded_term(wr, first) - up;
+        if (pixel >= 0 && pixel <= 255) begin
+          page.put(y, 1, 3, pixel);
+          start_done = 1;
+        end
+      end
+    end
+
+    // column 2046 nudged until its error makes a product with bit 3 set, then column 2047 as column 1
+    end_done = 0;
+    placed = page.at(y, WIDTH - 2, 3);
+    for (int nudge = 0; nudge < 12 && !end_done; nudge++) begin
+      int error;
+      page.put(y, WIDTH - 2, 3, placed + ((nudge % 2 == 0) ? nudge / 2 : -(nudge + 1) / 2));
+      for (int x = 0; x < WIDTH; x++)
+        scratch.row_pix[x] = page.at(y, x, 3);
+      scratch.row_above = above;
+      scratch.screen_row(table_in, 3);
+      error = scratch.row_err[WIDTH - 2];
+      if (((wr * error) & 8) == 0)
+        continue;
+      up = term(wu, above[WIDTH - 1]) + term(wul, above[WIDTH - 2]);
+      for (int k = 0; k < 3 && !end_done; k++) begin
+        pixel = table_in.thresh[3][k] - rounded_term(wr, error) - up;
+        if (pixel >= 0 && pixel <= 255) begin
+          page.put(y, WIDTH - 1, 3, pixel);
+          end_done = 1;
+        end
+      end
+    end
+
+    for (int x = 0; x < WIDTH; x++)
+      scratch.row_pix[x] = page.at(y, x, 3);
+    scratch.row_above = above;
+    scratch.screen_row(table_in, 3);
+    if (start_done && end_done) begin
+      shaped++;
+      if (first < 0 && ((wr * first) & 15) == 8)
+        negative_ties++;
+    end
+    above = scratch.row_err;
+  end
+  return shaped;
+endfunction
+
+// K errors saturated on pixels of no ink and of full ink, and in-row products that are negative ties
+task automatic k_extremes(hpv_page page, hpv_table table_in, output int low, output int high, output int ties);
+  hpv_model scratch;
+  scratch = new();
+  low = 0;
+  high = 0;
+  ties = 0;
+  for (int x = 0; x < WIDTH; x++)
+    scratch.row_above[x] = 0;
+  for (int y = 0; y < page.rows; y++) begin
+    for (int x = 0; x < WIDTH; x++)
+      scratch.row_pix[x] = page.at(y, x, 3);
+    scratch.screen_row(table_in, 3);
+    for (int x = 0; x < WIDTH; x++) begin
+      low += (scratch.row_pix[x] == 0 && scratch.row_err[x] == -128);
+      high += (scratch.row_pix[x] == 255 && scratch.row_err[x] == 127);
+      if (x > 0 && scratch.row_err[x - 1] < 0 && ((table_in.weight[3][0] * scratch.row_err[x - 1]) & 15) == 8)
+        ties++;
+    end
+    scratch.row_above = scratch.row_err;
+  end
+endtask
+
+function automatic hpv_table k_table(int wr, int wur, int wu, int wul, bit rnd);
+  hpv_table table_in;
+  table_in = new();
+  table_in.weight[3] = '{wr, wur, wu, wul};
+  table_in.rnd = rnd;
+  table_in.tol[3] = '{0, 0, 0, 0};
+  return table_in;
+endfunction
+
+function automatic hpv_page k_page(int rows);
+  hpv_page page;
+  page = new(rows);
+  page.fill_mixed(rng, 24, 6);
+  fill_k(page, 40, 190, 30);
+  return page;
+endfunction
+
+// one page screened by the model with its tables, a full-ink scan and some noise
+task automatic send_page(hpv_page page, hpv_plan plan, bit every_colorant = 0);
+  page.make_print(board.model, plan.print_table);
+  plan.align_init = board.align_init_now;
+  plan.noise = '{1, 1, 1, 0};
+  scan_full(plan, every_colorant);
+  board.build_page(page, plan);
+  send(plan);
+endtask
+
+task automatic expect_changes(hpv_page page, hpv_table table_in, int band, string what);
+  int changes;
+  changes = band_rule_changes(page, table_in, band);
+  if (changes == 0)
+    fail($sformatf("%s: no K level of band %0d changes with the rule", what, band));
+endtask
+
+// K rounding against the model: fields, ties and the band's ends, saturation, and each encoder case
+task automatic test_rounding();
+  hpv_table defaults;
+  hpv_table table_in;
+  hpv_page page;
+  hpv_plan plan;
+  int shaped;
+  int negative_ties;
+  int low;
+  int high;
+  int ties;
+  int written [8];
+  bit [31:0] word;
+
+  defaults = new();
+  set_align_init(32'h0001_0000);
+
+  // RND is bit 7 of WEIGHT[3] alone; bits 6:5 stay reserved
+  for (int c = 0; c < 3; c++) begin
+    ahb.write(WEIGHT + 12'(32 * c), 32'h0105_03E7);
+    ahb.check(WEIGHT + 12'(32 * c), 32'h0105_0307);
+  end
+  ahb.write(WEIGHT + 12'h60, 32'h0105_03E7);
+  ahb.check(WEIGHT + 12'h60, 32'h0105_0387);
+  ahb.write(WEIGHT + 12'h60, 32'h0105_0367);
+  ahb.check(WEIGHT + 12'h60, 32'h0105_0307);
+  ahb.write_table(defaults);
+
+  // ties of both signs at column 1 and rounding at column 2047, in every row and at every band start
+  table_in = k_table(8, 3, 5, 1, 1);
+  page = k_page(12);
+  shaped = shape_k_rows(page, table_in, negative_ties);
+  k_extremes(page, table_in, low, high, ties);
+  $display("ties page: %0d of 12 rows shaped at both ends, %0d with a negative tie at column 1, %0d negative ties",
+           shaped, negative_ties, ties);
+  if (shaped < 10 || negative_ties < 4)
+    fail("the ties page reaches too few thresholds through the rounded term");
+  for (int n = 0; n < 3; n++)
+    expect_changes(page, table_in, n, "ties page");
+  load_table(table_in);
+  plan = new(3, table_in);
+  send_page(page, plan);
+  wait_drained();
+
+  // Unstable weights drive K's errors to both limits on pixels of no ink and of full ink. With t1 at 0 and d[3]
+  // below 255 neither kind of pixel screens without an error.
+  table_in = k_table(15, 9, 11, 7, 1);
+  table_in.thresh[3] = '{0, 130, 200};
+  table_in.drop[3] = '{0, 85, 170, 230};
+  page = new(8);
+  page.fill_mixed(rng, 24, 6);
+  fill_k_blocks(page);
+  k_extremes(page, table_in, low, high, ties);
+  $display("saturation page: %0d errors at -128 on no ink, %0d at 127 on full ink", low, high);
+  if (low < 20 || high < 20)
+    fail("the saturation page does not saturate K's errors at both ends");
+  for (int n = 0; n < 2; n++)
+    expect_changes(page, table_in, n, "saturation page");
+  load_table(table_in);
+  plan = new(2, table_in);
+  send_page(page, plan);
+  wait_drained();
+
+  // Each wr as written, with RND 0 and 1, and C, M and Y's wr rotated through the same values, every colorant seen
+  // at full ink. A value above 16 is stored as 16, and wr of 0 or 16 rounds nothing.
+  written = '{0, 1, 2, 4, 8, 15, 16, 31};
+  foreach (written[k])
+    for (int rnd = 0; rnd < 2; rnd++) begin
+      int stored;
+      int changes;
+      stored = (written[k] > 16) ? 16 : written[k];
+      table_in = k_table(stored, 3, 5, 1, rnd);
+      for (int c = 0; c < 3; c++) begin
+        int other;
+        other = written[(k + 2 * c + rnd + 1) % 8];
+        table_in.weight[c][0] = (other > 16) ? 16 : other;
+      end
+      ahb.write_table(table_in);
+      word = table_in.weight_word(3);
+      word[7:0] = {rnd[0], 2'd0, 5'(written[k])};
+      ahb.write(WEIGHT + 12'h60, word);
+      ahb.check(WEIGHT + 12'h60, table_in.weight_word(3));
+      ahb.write(CTRL, 32'd1);
+      board.table_now = table_in;
+
+      page = k_page(4);
+      changes = band_rule_changes(page, table_in, 0);
+      if ((stored % 16 == 0) != (changes == 0))
+        fail($sformatf("wr %0d: %0d K levels change with the rule", stored, changes));
+      plan = new(1, table_in);
+      send_page(page, plan, 1);
+      wait_drained();
+    end
+endtask
+
+// The design may load a commit that lands at a band start into that band or the next; every K lane must take it
+// with the same band. Builds both outcomes and lets the board take either from the first band.
+task automatic build_either(hpv_page page, hpv_plan plan, hpv_plan other, int first_band);
+  hpv_board scratch;
+  hpv_random scratch_rng;
+
+  scratch_rng = new(0);
+  scratch_rng.state = rng.state;
+  page.make_print(board.model, plan.print_table);
+  for (int k = 0; k < 2; k++) begin
+    hpv_plan one;
+    one = (k == 0) ? plan : other;
+    one.align_init = board.align_init_now;
+    one.noise = '{1, 1, 1, 0};
+    scan_full(one, 0);
+  end
+  scratch = new(scratch_rng);
+  scratch.build_page(page, other);
+  board.build_page(page, plan);
+  board.other_q.delete();
+  board.other_prefix.delete();
+  foreach (scratch.expect_q[k])
+    if (scratch.expect_q[k].band_id >= first_band) begin
+      hpv_expect_t entry;
+      entry = scratch.expect_q[k];
+      entry.band_id = plan.ref_burst[entry.band_id].id;
+      board.other_q.push_back(entry);
+    end
+  send(plan);
+endtask
+
+// RND staged and committed in mid-traffic, commits at band starts, and RND across a core and a fabric reset
+task automatic test_round_commit();
+  hpv_table defaults;
+  hpv_table current;
+  hpv_table committed;
+  hpv_table truncating;
+  hpv_table rounding;
+  hpv_page page;
+  hpv_plan plan;
+  hpv_plan other;
+  bit [31:0] data;
+  int status;
+  int lead [12];
+  int refused;
+  int others;
+  longint done_cycle;
+
+  defaults = new();
+  set_align_init(32'h0001_0000);
+  truncating = k_table(7, 3, 5, 1, 0);
+  rounding = k_table(7, 3, 5, 1, 1);
+
+  // RND written in band 1 stays staged; the commit in band 2 takes effect from band 3
+  load_table(truncating);
+  page = k_page(16);
+  for (int n = 1; n < 4; n++)
+    expect_changes(page, truncating, n, "staged page");
+  plan = new(4, truncating);
+  plan.table_from(3, rounding);
+  send_page(page, plan);
+  wait_ref_beat(plan.ref_burst[1].id, 600);
+  ahb.write(WEIGHT + 12'h60, rounding.weight_word(3));
+  ahb.check(WEIGHT + 12'h60, rounding.weight_word(3));
+  ahb.check(STATUS, 32'd0, 32'h0000_0002);
+  wait_ref_beat(plan.ref_burst[2].id, 1200);
+  ahb.write(CTRL, 32'd1);
+  board.table_now = rounding;
+  if (u_ref.active_id != plan.ref_burst[2].id)
+    fail("the RND commit did not land within band 2");
+  wait_drained();
+  ahb.check(STATUS, 32'd0, 32'h0000_0002);
+
+  // Commits issued from lead cycles before band 1's first reference beat, RND toggling each page. Each commit is
+  // followed by writes of the old RND, refused while the commit is pending; one that reached the staging copy
+  // between the K lanes' loads would split a band between the rules.
+  lead = '{12, 11, 10, 9, 8, 7, 6, 5, 4, 3, 2, 1};
+  others = board.others_taken;
+  current = rounding;
+  foreach (lead[k]) begin
+    committed = current.copy();
+    committed.rnd = !current.rnd;
+    ahb.write(WEIGHT + 12'h60, committed.weight_word(3));
+    page = k_page(12);
+    expect_changes(page, current, 1, "commit page");
+    plan = new(3, current);
+    plan.table_from(1, committed);
+    other = new(3, current);
+    other.table_from(2, committed);
+    build_either(page, plan, other, 1);
+
+    if (lead[k] > 0)
+      wait_ref_beat(plan.ref_burst[0].id, WIDTH - lead[k]);
+    else
+      wait_ref_beat(plan.ref_burst[1].id, 1 - lead[k]);
+    ahb.write(CTRL, 32'd1);
+    done_cycle = cycle;
+    board.table_now = committed;
+    refused = 0;
+    do begin
+      ahb.access(1, WEIGHT + 12'h60, current.weight_word(3), data, status);
+      refused += (status == ERROR);
+    end while (status == ERROR && refused < 400);
+    if (status != OKAY)
+      fail($sformatf("lead %0d: no write of WEIGHT[3] taken after the commit", lead[k]));
+    wait_drained();
+    foreach (u_ref.start_id[n])
+      if (u_ref.start_id[n] == plan.ref_burst[1].id)
+        $display("lead %0d: commit done at core cycle %0d, band 1 started at %0d, %0d writes refused", lead[k],
+                 done_cycle, u_ref.start_cycle[n], refused);
+    current = committed;
+  end
+  others = board.others_taken - others;
+  $display("commits at a band start: %0d of %0d taken with the next band", others, $size(lead));
+  if (others == 0 || others == $size(lead))
+    fail("the commits at a band start did not land on both sides of the K lanes' loads");
+
+  // the first access after a core reset reads RND at 0, and the next page truncates without a commit
+  load_table(rounding);
+  page = k_page(4);
+  plan = new(1, rounding);
+  send_page(page, plan);
+  wait_drained();
+  core_reset(20);
+  ahb_access_now(0, WEIGHT + 12'h60, 32'd0, data, status);
+  if (status != OKAY || data != defaults.weight_word(3))
+    fail($sformatf("first access after a core reset: %s, WEIGHT[3] %h", outcome_name(status), data));
+  set_align_init(32'h0001_0000);
+  page = k_page(4);
+  expect_changes(page, defaults, 0, "page after a core reset");
+  plan = new(1, defaults);
+  send_page(page, plan);
+  wait_drained();
+
+  // RND written by the first access after a core reset is staged, and taken at the next commit
+  core_reset(20);
+  rounding = k_table(8, 3, 5, 1, 1);
+  rounding.tol[3] = defaults.tol[3];
+  ahb_access_now(1, WEIGHT + 12'h60, rounding.weight_word(3), data, status);
+  if (status != OKAY)
+    fail($sformatf("write of WEIGHT[3] right after a core reset: %s", outcome_name(status)));
+  ahb.check(WEIGHT + 12'h60, rounding.weight_word(3));
+  set_align_init(32'h0001_0000);
+  page = k_page(4);
+  plan = new(1, defaults);
+  send_page(page, plan);
+  wait_drained();
+  ahb.write(CTRL, 32'd1);
+  board.table_now = rounding;
+  page = k_page(4);
+  expect_changes(page, rounding, 0, "page after the commit");
+  plan = new(1, rounding);
+  send_page(page, plan);
+  wait_drained();
+
+  // a fabric reset alone keeps RND, and the first access after it reads and then writes the staging copy
+  rounding = k_table(8, 3, 5, 1, 1);
+  truncating = k_table(8, 3, 5, 1, 0);
+  load_table(rounding);
+  page = k_page(12);
+  for (int n = 0; n < 3; n++)
+    expect_changes(page, rounding, n, "fabric reset page");
+  plan = new(3, rounding);
+  send_page(page, plan);
+  wait_ref_beat(plan.ref_burst[1].id, 700);
+  for (int write = 0; write < 2; write++) begin
+    @(posedge ahb_hclk);
+    #3.1;
+    ahb_hresetn = 0;
+    repeat (3)
+      @(posedge ahb_hclk);
+    ahb_hresetn <= 1;
+    ahb_access_now(write, WEIGHT + 12'h60, truncating.weight_word(3), data, status);
+    if (status != OKAY || (!write && data != rounding.weight_word(3)))
+      fail($sformatf("first %s after a fabric reset: %s, WEIGHT[3] %h", write ? "write" : "read",
+                     outcome_name(status), data));
+  end
+  ahb.check(WEIGHT + 12'h60, truncating.weight_word(3));
+  if (u_ref.active_id != plan.ref_burst[1].id)
+    fail("the fabric resets did not fall within band 1");
+  wait_drained();
+  ahb.write(CTRL, 32'd1);
+  board.table_now = truncating;
+  page = k_page(4);
+  expect_changes(page, truncating, 0, "page after the fabric resets");
+  plan = new(1, truncating);
+  send_page(page, plan);
+  wait_drained();
+endtask
