// sustained workload: both streams always valid, records always taken
task automatic test_workload();
  hpv_table table_in;
  hpv_page page;
  hpv_plan plan;
  longint worst;

  table_in = new();
  table_in.tol[3] = '{0, 0, 0, 0};
  load_table(table_in);

  page = new(24);
  page.fill_mixed(rng, 24, 6);
  page.make_print(board.model, table_in);
  plan = new(6, table_in);
  plan.noise = '{1, 1, 1, 2};
  plan.defect(1, 0, 3, 300, 303, 0, 0);
  plan.defect(3, 1, 2, 1200, 1209, 1, 255);
  plan.defect(4, 0, 3, 2000, 2003, 2, 0);
  board.build_page(page, plan);
  send(plan);
  wait_drained();

  worst = band_cycles(plan.ref_burst[0].id, plan.ref_burst[plan.bands - 1].id);
  $display("FIGURE band_cycles %0d", worst);
  if (worst > 2060)
    fail($sformatf("band interval %0d cycles, above 2060", worst));
endtask

// defects, streaks and a full-tone area
task automatic test_defects();
  hpv_table table_in;
  hpv_page page;
  hpv_plan plan;
  int streak_cells;
  int defect_cells;
  bit [3:0] last_colorants;

  table_in = new();
  table_in.tol[0] = '{40, 40, 40, 40};
  table_in.tol[3][3] = 0;
  table_in.streak_lim[1] = 300;
  table_in.streak_lim[2] = 200;
  load_table(table_in);
  rec_ready_random = 1;
  rec_ready_percent = 70;

  page = new(16);
  page.fill_full_tone(rng);
  page.make_print(board.model, table_in);
  plan = new(4, table_in);
  plan.noise[3] = 2;
  plan.streak_first = 1200;
  plan.streak_last = 1203;
  plan.streak_colorant = 1;
  plan.streak_ink = 10;
  plan.defect(1, 0, 3, 700, 703, 0, 0);
  plan.defect(2, 2, 2, 900, 901, 3, 0);
  plan.defect(0, 0, 3, 1500, 1507, 2, 255);
  plan.defect(3, 0, 0, 2044, 2047, 0, 0);

  // the last cells of band 3 report in every colorant
  for (int c = 0; c < COLORANTS; c++)
    plan.defect(3, 0, 3, 1984, 2047, c, page.at(12, 2000, c) > 127 ? 0 : 255);
  board.build_page(page, plan);

  streak_cells = 0;
  defect_cells = 0;
  last_colorants = 0;
  foreach (board.expect_q[k])
    if (board.expect_q[k].data[63:62] == KIND_CELL) begin
      streak_cells += board.expect_q[k].data[60];
      defect_cells += board.expect_q[k].data[61];
      if (board.expect_q[k].band_id == plan.ref_burst[3].id && board.expect_q[k].data[57:49] >= 505)
        last_colorants[board.expect_q[k].data[59:58]] = 1;
    end
  $display("expected %0d defect and %0d streak records", defect_cells, streak_cells);
  if (streak_cells == 0 || defect_cells == 0)
    fail("the page gives no defect or no streak");
  if (last_colorants != 4'b1111)
    fail($sformatf("the last cells of band 3 report only in colorants %b", last_colorants));

  send(plan);

  // a streak limit staged and never committed must not be used
  wait_ref_beat(plan.ref_burst[0].id, 600);
  ahb.check(STATUS, 32'd0, 32'h0000_0002);
  ahb.write(STREAK_LIM + 12'h20, 32'h0000_FFFF);

  // The record stream stops right after band 3's last beat and stays stopped across the band end, so its trailing
  // records must wait for room in the record store.
  wait_ref_beat(plan.ref_burst[3].id, 1800);
  rec_ready_random = 0;
  wait_ref_beat(plan.ref_burst[3].id, WIDTH - 1);
  while (u_ref.active_id == plan.ref_burst[3].id)
    @(posedge clk);
  repeat (4)
    @(posedge clk);
  rec_ready_random = 1;
  rec_ready_percent = 0;
  repeat (300)
    @(posedge clk);
  rec_ready_percent = 70;
  wait_drained();
endtask

task automatic check_reaches(hpv_plan plan, int window, int offset);
  bit window_seen;
  bit offset_seen;
  window_seen = 0;
  offset_seen = 0;
  foreach (plan.window[n])
    window_seen |= (plan.window[n] == window);
  foreach (plan.offset[n])
    offset_seen |= (plan.offset[n] == offset);
  if (!window_seen || !offset_seen)
    fail($sformatf("the scan never brought the window to %0d and the row offset to %0d", window, offset));
endtask

// forced misalignment in both directions, up to the limits
task automatic test_align();
  hpv_table table_in;
  hpv_page page;
  hpv_page behind;
  hpv_plan plan;
  hpv_plan next;
  longint worst;

  table_in = new();
  board.trace = 1;

  set_align_init({22'd0, 2'd1, 4'd0, 4'd2});
  page = new(24);
  page.fill_mixed(rng, 24, 6);
  page.make_print(board.model, table_in);
  plan = new(6, table_in);
  plan.align_init = board.align_init_now;
  plan.shift_x = 7;
  plan.shift_y = 3;
  board.build_page(page, plan);
  check_reaches(plan, 4, 3);
  send(plan);
  wait_drained();
  worst = band_cycles(plan.ref_burst[0].id, plan.ref_burst[plan.bands - 1].id);
  $display("band interval with alignment %0d cycles", worst);
  if (worst > 2060)
    fail($sformatf("band interval %0d cycles with alignment, above 2060", worst));
  ahb.check(ALIGN_STATE, board.align_state_expect);

  set_align_init({22'd0, 2'd1, 4'd0, 4'b1110});
  page = new(24);
  page.fill_mixed(rng, 24, 6);
  page.make_print(board.model, table_in);
  plan = new(6, table_in);
  plan.align_init = board.align_init_now;
  plan.shift_x = -7;
  plan.shift_y = 0;
  board.build_page(page, plan);
  check_reaches(plan, -4, 0);
  send(plan);
  wait_drained();

  // an aligned page right behind one that ends at w = +4, under the same ALIGN_INIT: its band 2 takes its own
  // band 0's correction, never the offsets left from the page before
  set_align_init({22'd0, 2'd1, 4'd0, 4'd2});
  page = new(24);
  page.fill_mixed(rng, 24, 6);
  page.make_print(board.model, table_in);
  plan = new(6, table_in);
  plan.align_init = board.align_init_now;
  plan.shift_x = 7;
  plan.shift_y = 3;
  board.build_page(page, plan);
  if (plan.window[plan.bands] != 4)
    fail($sformatf("the first of the two pages ends at w = %0d, not +4", plan.window[plan.bands]));
  behind = new(16);
  behind.fill_mixed(rng, 24, 6);
  behind.make_print(board.model, table_in);
  next = new(4, table_in);
  next.align_init = board.align_init_now;
  board.build_page(behind, next);
  if (next.window[2] == plan.window[plan.bands])
    fail($sformatf("band 2 of the second page has w = %0d in the model, as the first page ends", next.window[2]));
  send(plan);
  send(next);
  wait_drained();
endtask

// scan one pixel behind: the window settles at 1 and stays there
task automatic test_steady();
  hpv_table table_in;
  hpv_page page;
  hpv_plan plan;
  int settled [9];

  table_in = new();
  load_table(table_in);
  set_align_init(32'd0);
  page = new(32);
  page.fill_stripes(rng);
  page.make_print(board.model, table_in);

  board.trace = 1;
  plan = new(8, table_in);
  plan.shift_x = 1;
  board.build_page(page, plan);
  settled = '{0, 0, 1, 1, 1, 1, 1, 1, 1};
  foreach (settled[n])
    if (plan.window[n] != settled[n] || (n < plan.bands && plan.offset[n] != 0))
      fail($sformatf("band %0d has window %0d and row offset %0d in the model, expected %0d and 0", n,
                     plan.window[n], plan.offset[n], settled[n]));
  send(plan);
  wait_drained();

  board.trace = 0;
  threshold_orders();
  k_up_right();
endtask

// register access, then a table commit in mid-band and a staging write while the marker is in the lanes
task automatic test_commit();
  hpv_table defaults;
  hpv_table first;
  hpv_table second;
  hpv_page page;
  hpv_plan plan;
  int edge_records;

  defaults = new();

  // register access at the core's period and at 16 ns, switched across a core reset
  check_registers();
  core_reset_between(4, 16.0, 0);
  check_registers();
  core_reset_between(4, period_ns, 0);

  // a commit with no traffic stays pending, and staging writes are refused
  first = new();
  first.tol[3] = '{0, 0, 0, 0};
  first.thresh[1] = '{100, 60, 200};
  ahb.write_table(first);
  ahb.write(CTRL, 32'd1);
  board.table_now = first;
  ahb.check(STATUS, 32'h0000_0002, 32'h0000_0002);
  ahb.write(THRESH, 32'h0033_2211, ERROR);
  ahb.write(TOL01 + 12'h60, 32'h0000_0000, ERROR);
  ahb.write(EDGE_MIN, 32'd7, ERROR);
  ahb.write(CTRL, 32'd1);
  ahb.check_table(first);

  second = new();
  for (int c = 0; c < COLORANTS; c++) begin
    second.thresh[c] = '{50 + 10 * c, 110, 170 - 5 * c};
    second.drop[c] = '{0, 60 + c, 150, 240};
    second.weight[c] = '{5, 4, 4, 3};
    second.tol[c] = '{180, 160, 140, 120};
    second.streak_lim[c] = 700;
  end
  second.weight[2] = '{16, 0, 0, 0};
  second.tol[1] = '{0, 0, 0, 0};
  second.tol[3] = '{0, 0, 0, 0};
  second.edge_min = 32;
  second.bal_lim = 100;

  page = new(16);
  page.fill_mixed(rng, 24, 6);
  page.make_print(board.model, first);
  plan = new(4, first);
  plan.table_from(2, second);
  plan.noise = '{1, 2, 1, 2};
  board.build_page(page, plan);
  edge_records = 0;
  foreach (board.expect_q[k])
    if (board.expect_q[k].band_id >= plan.ref_burst[1].id && board.expect_q[k].data[63:62] == KIND_CELL
        && board.expect_q[k].data[57:49] >= 510)
      edge_records++;
  if (edge_records < 8)
    fail($sformatf("only %0d records of cell columns 510 and 511 around the commit", edge_records));

  // camera pause inside band 2
  plan.cam_burst[2].stall(3, 400);
  send(plan);

  wait_ref_beat(plan.ref_burst[1].id, 600);
  ahb.check(STATUS, 32'd0, 32'h0000_0002);
  ahb.write_table(second);
  wait_ref_beat(plan.ref_burst[1].id, 1200);
  ahb.write(CTRL, 32'd1);
  board.table_now = second;
  if (u_ref.active_id != plan.ref_burst[1].id)
    fail("the commit did not land within band 1");
  ahb.check(STATUS, 32'h0000_0002, 32'h0000_0002);

  wait_cam_beat(plan.cam_burst[2].id, 3);
  repeat (60)
    @(posedge clk);
  ahb.check(STATUS, 32'h0000_0002, 32'h0000_0002);
  ahb.write(THRESH + 12'h20, 32'h0001_0203, ERROR);
  ahb.write(CTRL, 32'd1);

  wait_ref_beat(plan.ref_burst[3].id, 200);
  ahb.check(STATUS, 32'd0, 32'h0000_0002);
  ahb.check_table(second);
  wait_drained();
endtask

// a band alone, gaps between bands, each stream waiting alone at a boundary
task automatic test_gaps();
  hpv_table table_in;
  hpv_page page;
  hpv_plan plan;
  hpv_plan last;
  int ref_gap [5];
  int cam_gap [5];
  int bands_before;
  int pulses_before;
  int waited;

  table_in = new();
  table_in.tol[3] = '{0, 0, 0, 0};
  load_table(table_in);

  page = new(4);
  page.fill_mixed(rng, 24, 6);
  page.make_print(board.model, table_in);
  plan = new(1, table_in);
  plan.noise[3] = 2;
  board.build_page(page, plan);
  send(plan);
  wait_drained();

  page = new(20);
  page.fill_mixed(rng, 24, 6);
  page.make_print(board.model, table_in);
  plan = new(5, table_in);
  plan.noise[3] = 2;
  board.build_page(page, plan);
  ref_gap = '{50, 1, 7, 100, 33};
  cam_gap = '{0, 100, 1, 2, 64};
  foreach (ref_gap[n]) begin
    plan.ref_burst[n].gap = ref_gap[n];
    plan.cam_burst[n].gap = cam_gap[n];
  end
  bands_before = board.band_records_seen;
  pulses_before = board.pulses_seen;
  send(plan);

  // one stream alone offers the next beat, the reference first
  for (int alone = 0; alone < 2; alone++) begin
    page = new(4);
    page.fill_mixed(rng, 24, 6);
    page.make_print(board.model, table_in);
    last = new(1, table_in);
    board.build_page(page, last);
    if (alone == 0)
      u_ref.queue.push_back(last.ref_burst[0]);
    else
      u_cam.queue.push_back(last.cam_burst[0]);
    waited = 0;
    while ((board.band_records_seen < bands_before + 5 + alone || board.pulses_seen < pulses_before + 5 + alone)
           && waited < 40000) begin
      @(posedge clk);
      waited++;
    end
    if (waited >= 40000)
      fail($sformatf("the last band's records or row offset did not appear while only the %s offered a beat",
                     alone == 0 ? "reference" : "camera"));
    repeat (200)
      @(posedge clk);
    if (alone == 0)
      u_cam.queue.push_back(last.cam_burst[0]);
    else
      u_ref.queue.push_back(last.ref_burst[0]);
  end
  wait_drained();
endtask

// one-cycle stalls of each stream in every slot phase, and record back-pressure
task automatic test_stalls();
  hpv_table table_in;
  hpv_page page;
  hpv_plan plan;

  table_in = new();
  table_in.tol[0] = '{0, 0, 0, 0};
  table_in.tol[3] = '{0, 0, 0, 0};
  load_table(table_in);
  rec_ready_random = 1;
  rec_ready_percent = 60;

  page = new(12);
  page.fill_mixed(rng, 24, 6);
  page.make_print(board.model, table_in);
  plan = new(3, table_in);
  plan.noise = '{2, 1, 1, 2};
  board.build_page(page, plan);
  for (int phase = 0; phase < 4; phase++) begin
    plan.ref_burst[0].stall(100 + 101 * phase, 1);
    plan.cam_burst[0].stall(600 + 101 * phase, 1);
    plan.ref_burst[1].stall(phase, 1);
    plan.cam_burst[1].stall(WIDTH - 4 + phase, 1);
    plan.ref_burst[2].stall(1500 + phase, 1);
    plan.cam_burst[2].stall(1500 + phase, 1);
  end
  for (int n = 0; n < 3; n++)
    repeat (20) begin
      plan.ref_burst[n].stall(rng.below(WIDTH), rng.range(1, 3));
      plan.cam_burst[n].stall(rng.below(WIDTH), rng.range(1, 3));
    end
  send(plan);
  wait_drained();

  record_hold_sweep();
endtask

// counters read as soon as an abandoned band's record is taken
task automatic counters_after_abandon(string label);
  wait_band_end(KIND_ABANDONED);
  $display("abandoned band: %0d defect and %0d streak records", board.abandoned_defects, board.abandoned_streaks);
  if (board.abandoned_defects == 0 || board.abandoned_streaks == 0)
    fail("the abandoned band gave no defect or no streak record, so its counts would not show");
  check_counters(label);
endtask

// resets of either domain at every phase of an AHB write and read
task automatic test_ahb_reset();
  hpv_table table_in;
  hpv_page page;
  hpv_plan plan;
  hpv_table counting;
  hpv_page next_page;
  hpv_plan next_plan;
  bit [31:0] staged;
  bit [31:0] value;
  bit [31:0] data;
  int status;
  int flight_status;
  bit flight_done;
  realtime asserted;
  realtime ended;
  hpv_table defaults;

  defaults = new();
  table_in = new();
  table_in.tol[3] = '{0, 0, 0, 0};
  load_table(table_in);

  // fabric resets while the core screens a page
  page = new(8);
  page.fill_mixed(rng, 24, 6);
  page.make_print(board.model, table_in);
  plan = new(2, table_in);
  plan.noise[3] = 2;
  board.build_page(page, plan);
  send(plan);
  wait_ref_beat(plan.ref_burst[0].id, 100);
  staged = table_in.thresh_word(2);
  for (int phase = 0; phase < 24; phase++) begin
    bit write;
    write = phase < 12;
    value = {8'd0, rng.next() & 32'h00FF_FFFF};
    flight_done = 0;
    fork
      begin
        bit [31:0] unused;
        ahb.access(write, write ? THRESH + 12'h40 : ID, value, unused, flight_status);
        flight_done = 1;
      end
    join_none
    @(posedge ahb_hclk);
    repeat (phase % 12)
      @(posedge ahb_hclk);
    #3.1;
    ahb_hresetn = 0;
    repeat (3)
      @(posedge ahb_hclk);
    while (!flight_done)
      @(posedge ahb_hclk);
    if (flight_status == OKAY && write)
      staged = value;
    else if (flight_status == ERROR)
      fail($sformatf("fabric reset at phase %0d: the access before it ended with ERROR", phase));
    ahb_hresetn <= 1;
    ahb_access_now(0, THRESH + 12'h40, 32'd0, data, status);
    if (status != OKAY)
      fail($sformatf("first access after a fabric reset at phase %0d: %s", phase, outcome_name(status)));
    else if (data != staged && !(write && flight_status == ABORTED && data == value))
      fail($sformatf("fabric reset at phase %0d: THRESH[2] reads %h, expected %h%s", phase, data, staged,
                     (write && flight_status == ABORTED) ? $sformatf(" or %h", value) : ""));
    value = {8'd0, rng.next() & 32'h00FF_FFFF};
    ahb.write(THRESH + 12'h40, value);
    ahb.check(THRESH + 12'h40, value);
    staged = value;
  end
  wait_drained();

  // core resets with no traffic
  for (int phase = 0; phase < 24; phase++) begin
    bit write;
    write = phase < 12;
    value = {8'd0, rng.next() & 32'h00FF_FFFF};
    ended = 0;
    flight_done = 0;
    fork
      begin
        bit [31:0] unused;
        ahb.access(write, write ? THRESH + 12'h20 : STATUS, value, unused, flight_status);
        ended = $realtime;
        flight_done = 1;
      end
    join_none
    @(posedge ahb_hclk);
    repeat (phase % 12)
      @(posedge ahb_hclk);
    #5.3;
    asserted = $realtime;
    rst_n = 0;
    board.forget_after_reset();
    while (!flight_done)
      @(posedge ahb_hclk);
    if (flight_status == OKAY && ended > asserted + 80.0)
      fail($sformatf("core reset at phase %0d: the access in flight ended OKAY %.1f ns later", phase,
                     ended - asserted));
    repeat (8)
      @(posedge ahb_hclk);
    ahb.read(ID, data, ERROR);
    ahb.read(THRESH + 12'h20, data, ERROR);
    repeat (40)
      @(posedge clk);
    rst_n <= 1;
    ahb_access_now(0, THRESH + 12'h20, 32'd0, data, status);
    if (status != OKAY || data != defaults.thresh_word(1))
      fail($sformatf("first access after a core reset at phase %0d: %s, THRESH[1] %h", phase, outcome_name(status),
                     data));
  end
  ahb.check_reset_values();

  // A fabric reset while FRAME_ERR and its interrupt are set. The page ends on its abandoned band, whose defects and
  // streaks must be counted by the time its record is out.
  counting = table_in.copy();
  counting.streak_lim[1] = 300;
  load_table(counting);
  ahb.write(IRQ_EN, 32'h0000_0001);
  page = new(4);
  page.fill_mixed(rng, 24, 6);
  page.make_print(board.model, counting);
  plan = new(1, counting);
  plan.noise[3] = 2;
  plan.defect(0, 0, 3, 1200, 1215, 1, 255);
  plan.abandon(0, CAM_TLAST_EARLY);
  board.build_page(page, plan);
  send(plan);
  counters_after_abandon("after the abandoned-band record that ends a page");
  wait_drained();
  ahb.read(STATUS, data);
  repeat (4)
    @(posedge ahb_hclk);
  if (!data[0] || !ahb_irq)
    fail($sformatf("after a framing error STATUS is %h and ahb_irq %0d", data, ahb_irq));
  check_irq_after_fabric_reset();
  ahb.check(STATUS, 32'h0000_0001, 32'h0000_0001);
  ahb.write(STATUS, 32'h0000_0001);
  board.frame_error_expect = 0;
  ahb.write(IRQ_EN, 32'd0);

  // an abandoned band in mid-page, and the next page's band right behind it
  page = new(8);
  page.fill_mixed(rng, 24, 6);
  page.make_print(board.model, counting);
  plan = new(2, counting);
  plan.noise[3] = 2;
  plan.defect(1, 0, 3, 600, 615, 1, 255);
  plan.abandon(1, REF_TLAST_LATE);
  board.build_page(page, plan);
  next_page = new(4);
  next_page.fill_mixed(rng, 24, 6);
  next_page.make_print(board.model, counting);
  next_plan = new(1, counting);
  next_plan.noise[3] = 2;
  board.build_page(next_page, next_plan);
  send(plan);
  send(next_plan);
  counters_after_abandon("after an abandoned-band record in mid-page");
  wait_band_end(KIND_BAND);
  check_counters("after the next band record");
  wait_drained();
endtask

// core resets in mid-traffic with different camera FIFO fill, the camera ahead into the next band
task automatic test_core_reset();
  hpv_table table_in;
  hpv_page page;
  hpv_plan plan;
  int lead [4];
  int at_beat [4];

  // the last event comes right after a band's last beat, with its tail still in the pipeline
  table_in = new();
  lead = '{0, 8, 40, 0};
  at_beat = '{700, 1500, 300, WIDTH};
  for (int event_index = 0; event_index < 4; event_index++) begin
    table_in = new();
    table_in.tol[3] = '{0, 0, 0, 0};
    load_table(table_in);
    page = new(12);
    page.fill_mixed(rng, 24, 6);
    page.make_print(board.model, table_in);
    plan = new(3, table_in);
    plan.noise[3] = 2;
    board.build_page(page, plan);
    if (lead[event_index] != 0)
      plan.ref_burst[event_index % 2].stall(at_beat[event_index], lead[event_index] + 20);
    plan.ref_burst[event_index % 2 + 1].gap = 40;
    plan.cam_burst[event_index % 2 + 1].gap = 40;
    send(plan);
    wait_ref_beat(plan.ref_burst[event_index % 2].id, at_beat[event_index]);
    repeat (lead[event_index] + (at_beat[event_index] == WIDTH ? 0 : 3))
      @(posedge clk);
    core_reset(20);
    repeat (10)
      @(posedge clk);
  end

  // camera ahead into the next band
  table_in = new();
  table_in.tol[3] = '{0, 0, 0, 0};
  load_table(table_in);
  page = new(12);
  page.fill_mixed(rng, 24, 6);
  page.make_print(board.model, table_in);
  plan = new(3, table_in);
  plan.noise[3] = 2;
  board.build_page(page, plan);
  plan.ref_burst[0].stall(WIDTH - 4, 40);
  send(plan);
  u_cam.queue.push_back(board.junk_burst());
  wait_cam_beat(plan.cam_burst[1].id, 6);
  core_reset(20);
  repeat (10)
    @(posedge clk);

  table_in = new();
  table_in.tol[3] = '{0, 0, 0, 0};
  load_table(table_in);
  page = new(8);
  page.fill_mixed(rng, 24, 6);
  page.make_print(board.model, table_in);
  plan = new(2, table_in);
  plan.noise[3] = 2;
  board.build_page(page, plan);
  send(plan);
  wait_drained();
endtask

// tlast early and late on each stream, and tuser on one stream only
task automatic test_framing();
  hpv_table table_in;
  hpv_page page;
  hpv_plan plan;
  hpv_framing_e how [6];
  int bands [6];
  bit [31:0] status;

  table_in = new();
  table_in.tol[3] = '{0, 0, 0, 0};
  load_table(table_in);
  ahb.write(IRQ_EN, 32'h0000_0001);

  how = '{REF_TLAST_EARLY, CAM_TLAST_LATE, CAM_TLAST_EARLY, REF_TLAST_LATE, REF_TUSER_ONLY, CAM_TUSER_ONLY};
  bands = '{2, 1, 1, 1, 2, 2};
  for (int k = 0; k < 6; k++) begin
    page = new(4 * bands[k]);
    page.fill_mixed(rng, 24, 6);
    page.make_print(board.model, table_in);
    plan = new(bands[k], table_in);
    plan.noise[3] = 2;
    plan.abandon(bands[k] - 1, how[k]);
    board.build_page(page, plan);
    send(plan);
    if (k == 0)
      u_ref.queue.push_back(board.junk_burst());
    if (k == 1)
      u_cam.queue.push_back(board.junk_burst());
  end

  page = new(8);
  page.fill_mixed(rng, 24, 6);
  page.make_print(board.model, table_in);
  plan = new(2, table_in);
  plan.noise[3] = 2;
  board.build_page(page, plan);
  send(plan);
  wait_drained();

  ahb.read(STATUS, status);
  if (!status[0] || !ahb_irq)
    fail($sformatf("after framing errors STATUS is %h and ahb_irq %0d", status, ahb_irq));
  ahb.write(STATUS, 32'h0000_0001);
  board.frame_error_expect = 0;
  ahb.check(STATUS, 32'd0, 32'h0000_0001);
  repeat (6)
    @(posedge ahb_hclk);
  if (ahb_irq)
    fail("ahb_irq still high after FRAME_ERR was cleared");
  ahb.write(STATUS, 32'h0000_0004);
  board.band_done_expect = 0;
  ahb.check(STATUS, 32'd0, 32'h0000_0005);
endtask

// the shortest core resets in mid-band and at band boundaries, each followed by a page compared exactly
task automatic test_short_reset();
  hpv_table defaults;
  hpv_table table_in;
  hpv_table staged;
  hpv_table used;
  hpv_page page;
  hpv_plan plan;
  int length [6];
  int band [6];
  int at_beat [6];

  defaults = new();
  table_in = new();
  table_in.tol[3] = '{0, 0, 0, 0};

  // written after a reset and never committed, so no band may screen with it
  staged = new();
  for (int c = 0; c < COLORANTS; c++) begin
    staged.thresh[c] = '{250, 252, 254};
    staged.weight[c] = '{0, 0, 0, 0};
  end

  // at_beat 0 is right after the previous band's last reference beat
  length = '{1, 2, 1, 2, 1, 2};
  band = '{1, 1, 2, 2, 2, 2};
  at_beat = '{1001, 1502, 0, 0, 4, 6};
  for (int event_index = 0; event_index < 6; event_index++) begin
    used = (event_index < 4) ? table_in : defaults;
    if (event_index != 5)
      load_table(used);
    page = new(4 * (band[event_index] + 1));
    page.fill_mixed(rng, 24, 6);
    page.make_print(board.model, used);
    plan = new(band[event_index] + 1, used);
    plan.noise[3] = 2;
    board.build_page(page, plan);
    if (event_index == 3) begin
      plan.ref_burst[2].gap = 40;
      plan.cam_burst[2].gap = 40;
    end
    send(plan);

    // The last two resets come while band 2's start marker, which loads a table, is inside the row skew. The
    // staging copy then holds a table that no band may use, and the next page must still screen with the defaults.
    if (event_index >= 4) begin
      wait_ref_beat(plan.ref_burst[1].id, 600);
      ahb.write_table(defaults);
      ahb.write(CTRL, 32'd1);
      if (u_ref.active_id != plan.ref_burst[1].id)
        fail("the commit did not land within band 1");
    end

    if (at_beat[event_index] == 0) begin
      wait_ref_beat(plan.ref_burst[band[event_index] - 1].id, WIDTH - 1);
      while (u_ref.active_id == plan.ref_burst[band[event_index] - 1].id)
        @(posedge clk);
    end else
      wait_ref_beat(plan.ref_burst[band[event_index]].id, at_beat[event_index]);
    core_reset_exact(length[event_index]);
    repeat (10)
      @(posedge clk);
    if (event_index >= 4)
      ahb.write_table(staged);
  end

  page = new(12);
  page.fill_mixed(rng, 24, 6);
  page.make_print(board.model, defaults);
  plan = new(3, defaults);
  plan.noise[3] = 2;
  board.build_page(page, plan);
  send(plan);
  wait_drained();

  // test mode bypasses the reset synchronisers, with scan enable low
  core_reset_between(4, core_period_ns, 1);
  load_table(table_in);
  page = new(8);
  page.fill_mixed(rng, 24, 6);
  page.make_print(board.model, table_in);
  plan = new(2, table_in);
  plan.noise[3] = 2;
  board.build_page(page, plan);
  send(plan);
  wait_ref_beat(plan.ref_burst[1].id, 900);
  core_reset_between(1, core_period_ns, 1);
  load_table(table_in);
  page = new(8);
  page.fill_mixed(rng, 24, 6);
  page.make_print(board.model, table_in);
  plan = new(2, table_in);
  plan.noise[3] = 2;
  board.build_page(page, plan);
  send(plan);
  wait_drained();
endtask

// BAL_LIM staged for every band just either side of that band's own balance, each write at another core phase
task automatic test_bal_lim();
  localparam int BANDS = 6;
  localparam int MORE_BANDS = 8;
  localparam int PHASE_EDGES = 16;
  hpv_table tables [BANDS];
  hpv_page page;
  hpv_plan plan;
  hpv_plan trial;
  hpv_board scratch;
  hpv_random trial_rng;
  int margin [BANDS];
  longint balance;
  longint other;
  bit [31:0] align_init;
  bit [15:0] done_covered;
  bit [15:0] limit_covered;
  int waited;
  real fifth_delay;
  bit [4:0] commit_fifths;

  done_covered = 0;
  limit_covered = 0;
  commit_fifths = 0;
  align_init = {22'd0, 2'd1, 4'd0, 4'd0};
  set_align_init(align_init);
  page = new(4 * BANDS);
  page.fill_mixed(rng, 24, 6);
  tables[0] = new();
  page.make_print(board.model, tables[0]);

  // Each band's limit is set one below, at or one above its balance, Bx on even bands and By on odd ones. A band's
  // balance depends on the corrections before it, so the page is built once per band with the limits chosen so far.
  margin = '{-1, 1, 0, -1, 1, -1};
  for (int n = 0; n < BANDS; n++) begin
    trial = new(BANDS, tables[0]);
    for (int k = 1; k < n; k++)
      trial.table_of[k] = tables[k];
    trial.align_init = align_init;
    trial.shift_x = 5;
    trial.shift_y = 2;
    trial.noise = '{1, 1, 1, 2};
    trial_rng = new(0);
    trial_rng.state = rng.state;
    scratch = new(trial_rng);
    scratch.build_page(page, trial);
    balance = (n % 2 == 0) ? trial.balance_x[n] : trial.balance_y[n];
    other = (n % 2 == 0) ? trial.balance_y[n] : trial.balance_x[n];
    balance = (balance < 0) ? -balance : balance;
    if (balance < 2)
      balance = (other < 0) ? -other : other;
    if (balance < 2 || balance > 32'h00FF_FFFE)
      fail($sformatf("band %0d has balances %0d and %0d, too small or too large to bracket", n, balance, other));
    if (n != 0)
      tables[n] = tables[0].copy();
    tables[n].bal_lim = int'(balance) + margin[n];
    $display("band %0d: balance %0d, BAL_LIM %0d", n, balance, tables[n].bal_lim);
  end

  ahb.write(IRQ_EN, 32'h0000_0004);
  load_table(tables[0]);
  plan = new(BANDS, tables[0]);
  for (int n = 1; n < BANDS; n++)
    plan.table_of[n] = tables[n];
  plan.align_init = align_init;
  plan.shift_x = 5;
  plan.shift_y = 2;
  plan.noise = '{1, 1, 1, 2};
  board.trace = 1;
  board.build_page(page, plan);
  send(plan);

  // the write for band n issued from a fabric edge in the n-th fifth of the core period
  for (int n = 1; n < BANDS; n++) begin
    wait_ref_beat(plan.ref_burst[n - 1].id, 600);
    ahb.check(STATUS, 32'd0, 32'h0000_0002);
    @(posedge ahb_hclk);
    waited = 0;
    while (int'($floor(core_phase($realtime) * 5.0)) != n - 1 && waited < PHASE_EDGES) begin
      @(posedge ahb_hclk);
      waited++;
    end

    // at a period where the clocks keep a fixed phase, the next fabric edge is moved to the middle of the fifth
    if (int'($floor(core_phase($realtime) * 5.0)) != n - 1) begin
      fifth_delay = (real'(n) - 0.5) / 5.0 - core_phase($realtime + 20.0);
      shift_fabric_phase((fifth_delay - $floor(fifth_delay)) * period_ns);
      if (int'($floor(core_phase($realtime) * 5.0)) != n - 1)
        fail($sformatf("the BAL_LIM write for band %0d is not issued in fifth %0d of the core period", n, n - 1));
    end
    commit_fifths[int'($floor(core_phase($realtime) * 5.0))] = 1;
    #1.0;
    ahb.write(BAL_LIM, 32'(tables[n].bal_lim));
    ahb.check(BAL_LIM, 32'(tables[n].bal_lim));
    ahb.write(CTRL, 32'd1);
    board.table_now = tables[n];
    if (u_ref.active_id != plan.ref_burst[n - 1].id)
      fail($sformatf("the BAL_LIM commit did not land within band %0d", n - 1));
    band_end_writes(plan.ref_burst[n - 1].id, done_covered, limit_covered);
    wait_ref_beat(plan.ref_burst[n].id, 300);
    clear_band_done();
  end
  band_end_writes(plan.ref_burst[BANDS - 1].id, done_covered, limit_covered);
  wait_drained();

  // a second page for the writes at the band ends that the first could not place
  page = new(4 * MORE_BANDS);
  page.fill_mixed(rng, 24, 6);
  page.make_print(board.model, tables[BANDS - 1]);
  plan = new(MORE_BANDS, tables[BANDS - 1]);
  plan.align_init = align_init;
  plan.noise = '{1, 1, 1, 2};
  board.build_page(page, plan);
  send(plan);
  for (int n = 0; n < MORE_BANDS; n++) begin
    if (n != 0) begin
      wait_ref_beat(plan.ref_burst[n].id, 300);
      clear_band_done();
    end
    band_end_writes(plan.ref_burst[n].id, done_covered, limit_covered);
  end
  wait_drained();
  $display("placements: edges %b before BAND_DONE, %b around the balance check, BAL_LIM commits from fifths %b of the core period, fabric edges moved %0d times",
           done_covered[10:0], limit_covered[2:0], commit_fifths, fabric_moves);
  if (done_covered != 16'h07FF || limit_covered != 16'h0007) begin
    fail($sformatf("writes placed at edges %b before BAND_DONE and %b around the balance check", done_covered,
                   limit_covered));
    fail($sformatf("placements missed after %0d bands: edges %b before BAND_DONE and %b around the balance check",
                   BANDS + MORE_BANDS, ~done_covered & 16'h07FF, ~limit_covered & 16'h0007));
  end
endtask
