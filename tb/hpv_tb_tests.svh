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
  board.build_page(page, plan);

  streak_cells = 0;
  defect_cells = 0;
  foreach (board.expect_q[k])
    if (board.expect_q[k].data[63:62] == KIND_CELL) begin
      streak_cells += board.expect_q[k].data[60];
      defect_cells += board.expect_q[k].data[61];
    end
  $display("expected %0d defect and %0d streak records", defect_cells, streak_cells);
  if (streak_cells == 0 || defect_cells == 0)
    fail("the page gives no defect or no streak");

  send(plan);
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
  hpv_plan plan;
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
endtask

// register access, then a table commit in mid-band and a staging write while the marker is in the lanes
task automatic test_commit();
  hpv_table defaults;
  hpv_table first;
  hpv_table second;
  hpv_page page;
  hpv_plan plan;
  bit [31:0] data;
  int status;
  int edge_records;

  defaults = new();
  ahb.check_reset_values();

  // fields, masks and the weight limit
  ahb.write(IRQ_EN, 32'hFFFF_FFFF);
  ahb.check(IRQ_EN, 32'h0000_0005);
  ahb.write(IRQ_EN, 32'd0);
  ahb.write(ALIGN_INIT, 32'hFFFF_FFFF);
  ahb.check(ALIGN_INIT, 32'h0001_030F);
  ahb.write(ALIGN_INIT, 32'd0);
  ahb.write(CTRL, 32'd0);
  ahb.check(CTRL, 32'd0);
  ahb.write(THRESH + 12'h20, 32'hFFFF_FFFF);
  ahb.check(THRESH + 12'h20, 32'h00FF_FFFF);
  ahb.write(WEIGHT + 12'h20, 32'h1F1F_1F11);
  ahb.check(WEIGHT + 12'h20, 32'h1010_1010);
  ahb.write(WEIGHT + 12'h40, 32'h100F_0110);
  ahb.check(WEIGHT + 12'h40, 32'h100F_0110);
  ahb.write(TOL01 + 12'h60, 32'hFFFF_FFFF);
  ahb.check(TOL01 + 12'h60, 32'h1FFF_1FFF);
  ahb.write(TOL23 + 12'h60, 32'hFFFF_FFFF);
  ahb.check(TOL23 + 12'h60, 32'h1FFF_1FFF);
  ahb.write(STREAK_LIM, 32'hFFFF_FFFF);
  ahb.check(STREAK_LIM, 32'h0000_FFFF);
  ahb.write(EDGE_MIN, 32'hFFFF_FFFF);
  ahb.check(EDGE_MIN, 32'h0000_1FFF);
  ahb.write(BAL_LIM, 32'hFFFF_FFFF);
  ahb.check(BAL_LIM, 32'h00FF_FFFF);
  ahb.write(STATUS, 32'hFFFF_FFFF);
  ahb.check(STATUS, 32'd0, 32'h0000_0007);

  // addresses outside the map
  ahb.write(12'h034, 32'h1234_5678);
  ahb.check(12'h034, 32'd0);
  ahb.write(12'h118, 32'h1234_5678);
  ahb.check(12'h118, 32'd0);
  ahb.check(12'h180, 32'd0);
  ahb.write(12'hFFC, 32'hFFFF_FFFF);
  ahb.check(12'hFFC, 32'd0);

  // size and alignment errors have no effect
  ahb.access(1, THRESH, 32'h0011_2233, data, status, 3'b000);
  if (status != ERROR)
    fail("byte write not answered with ERROR");
  ahb.access(1, DROP + 12'h2, 32'h0011_2233, data, status);
  if (status != ERROR)
    fail("misaligned write not answered with ERROR");
  ahb.access(0, ID, 32'd0, data, status, 3'b001);
  if (status != ERROR)
    fail("halfword read not answered with ERROR");
  ahb.access(0, ID + 12'h1, 32'd0, data, status);
  if (status != ERROR)
    fail("misaligned read not answered with ERROR");
  ahb.check(THRESH, defaults.thresh_word(0));
  ahb.check(DROP, defaults.drop_word(0));

  // IDLE and BUSY get a zero-wait OKAY, SEQ is an access
  ahb.access(0, ID, 32'd0, data, status, WORD, IDLE);
  if (status != OKAY || ahb.data_cycles != 1)
    fail("IDLE transfer not answered with a zero-wait OKAY");
  ahb.access(1, THRESH, 32'h0055_6677, data, status, WORD, BUSY);
  if (status != OKAY || ahb.data_cycles != 1)
    fail("BUSY transfer not answered with a zero-wait OKAY");
  ahb.check(THRESH, defaults.thresh_word(0));
  ahb.access(0, ID, 32'd0, data, status, WORD, SEQ);
  if (status != OKAY || data != 32'h4850_5601)
    fail($sformatf("SEQ read of ID gave %h", data));
  ahb.write_table(defaults);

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
endtask

// resets of either domain at every phase of an AHB write and read
task automatic test_ahb_reset();
  hpv_table table_in;
  hpv_page page;
  hpv_plan plan;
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
