// output cycles, measured at the ports against the beats that cause them

localparam int SPAN_CYCLES = WIDTH - 1;
localparam int SYNC_CYCLES = 1;
localparam int QUIET_CYCLES = 40;
localparam int BAND_RECORD_CYCLES = 34;
localparam int PULSE_CYCLES = 33;
localparam int ABANDON_FIRST_CYCLES = 36;
localparam int ABANDON_LAST_CYCLES = 40;
localparam int RECORD_CLEAR_CYCLES = 64;

// why the next page start pairs the streams again
localparam int SYNC_NONE = 0;
localparam int SYNC_RESET = 1;
localparam int SYNC_ABANDON = 2;

// checks behind the readings of the output cycles, each on by default
bit check_band_span = 1;
bit check_band_record = 1;
bit check_abandon_record = 1;

// a band as one stream delivered it, by the driver's burst id
typedef struct {
  longint offered;
  longint first;
  longint last;
  longint previous;
  int beats;
  bit steady;
  bit user;
  bit done;
} hpv_span_t;

hpv_span_t span_of [2][int];
longint accepted_at [2][int][$];
int open_id [2];
int skip_id [2];
bit open_steady [2];
longint open_offered [2];
longint open_previous [2];
bit segment_open [2];
longint last_transfer [2];

// beats taken at the last edge, handled at the falling edge once the drivers have moved on
bit taken [2];
bit taken_last [2];
bit taken_user [2];
longint taken_cycle [2];

longint record_stall_last;
longint record_taken_last;
longint reset_last;
longint single_last;
int sync_pending;
bit record_offered;

// the pair of last beats that the next band record belongs to
bit band_end_known;
longint band_end_cycle;
int band_end_id;

// framing failures waiting for their abandoned-band record
typedef struct {
  int id;
  int column;
  int stream;
  longint cycle;
  longint reference;
  bit resolved;
} hpv_failure_t;

hpv_failure_t failure_q [$];
int spans_checked = 0;
int band_records_checked = 0;
int abandons_checked = 0;
bit failed_id [int];
longint pulse_last;

function automatic string stream_name(int stream);
  return stream == 0 ? "reference" : "camera";
endfunction

function automatic void cycles_forget();
  for (int s = 0; s < 2; s++) begin
    span_of[s].delete();
    accepted_at[s].delete();
    segment_open[s] = 0;
    open_id[s] = -1;
    taken[s] = 0;
  end
  failure_q.delete();
  failed_id.delete();
  band_end_known = 0;
  sync_pending = SYNC_RESET;
endfunction

initial begin
  record_stall_last = 0;
  record_taken_last = 0;
  reset_last = 0;
  single_last = 0;
  pulse_last = -10;
  record_offered = 0;
  last_transfer = '{0, 0};
  skip_id = '{-1, -1};
  cycles_forget();
end

// port samples at the rising edge
always @(posedge clk) begin
  bit valid [2];
  bit ready [2];
  bit last [2];
  bit user [2];
  valid = '{ref_tvalid, cam_tvalid};
  ready = '{ref_tready, cam_tready};
  last = '{ref_tlast, cam_tlast};
  user = '{ref_tuser, cam_tuser};
  if (!rst_n) begin
    reset_last = cycle;
    last_transfer = '{cycle, cycle};
    skip_id = '{u_ref.active_id, u_cam.active_id};
    cycles_forget();
  end else begin
    if (!rec_tready)
      record_stall_last = cycle;
    if ((valid[0] && ready[0]) != (valid[1] && ready[1]))
      single_last = cycle;
    if (dma_row_offset_valid)
      pulse_last = cycle;
    for (int s = 0; s < 2; s++) begin
      if (!segment_open[s] && valid[s]) begin
        segment_open[s] = 1;
        open_steady[s] = 1;
        open_offered[s] = cycle;
        open_previous[s] = last_transfer[s];
      end else if (segment_open[s] && !valid[s])
        open_steady[s] = 0;
      taken[s] = valid[s] && ready[s];
      taken_last[s] = last[s];
      taken_user[s] = user[s];
      taken_cycle[s] = cycle;
      if (taken[s]) begin
        last_transfer[s] = cycle;
        if (last[s])
          segment_open[s] = 0;
      end
    end
    if (rec_tvalid && !record_offered && rec_tdata[63:62] != KIND_CELL)
      record_cycles(rec_tdata, cycle);
    record_offered = rec_tvalid && !rec_tready;
    if (rec_tvalid && rec_tready)
      record_taken_last = cycle;
  end
end

// beat index and burst id from the drivers, after the edge
always @(negedge clk) begin
  int id;
  for (int s = 0; s < 2; s++)
    if (taken[s] && rst_n) begin
      taken[s] = 0;
      id = (s == 0) ? u_ref.start_id[u_ref.start_id.size() - 1] : u_cam.start_id[u_cam.start_id.size() - 1];
      if (id != skip_id[s])
        beat_taken(s, id);
    end
end

function automatic void beat_taken(int s, int id);
  hpv_span_t span;
  int index;
  index = (id == open_id[s]) ? accepted_at[s][id].size() : 0;
  open_id[s] = id;
  if (index == 0) begin
    span.offered = open_offered[s];
    span.first = taken_cycle[s];
    span.previous = open_previous[s];
    span.beats = 0;
    span.steady = 1;
    span.user = taken_user[s];
    span.done = 0;
    span_of[s][id] = span;
    accepted_at[s][id] = {};
    if (span_of[s].exists(id - 8))
      span_of[s].delete(id - 8);
    if (accepted_at[s].exists(id - 8))
      accepted_at[s].delete(id - 8);
  end
  if (!span_of[s].exists(id))
    return;
  accepted_at[s][id].push_back(taken_cycle[s]);
  span_of[s][id].beats = index + 1;
  span_of[s][id].steady &= open_steady[s] || taken_last[s];

  // framing failures as the ingress sees them
  if (taken_last[s] && index < WIDTH - 1)
    framing_failure(s, id, index);
  else if (!taken_last[s] && index == WIDTH - 1)
    framing_failure(s, id, index);
  else if (index == 0 && span_of[1 - s].exists(id) && span_of[1 - s][id].user != taken_user[s])
    framing_failure(s, id, 0);
  resolve_failures();

  if (taken_last[s]) begin
    span_of[s][id].last = taken_cycle[s];
    span_of[s][id].done = 1;
    if (span_of[1 - s].exists(id) && span_of[1 - s][id].done)
      band_span(id);
  end
endfunction

function automatic void framing_failure(int s, int id, int column);
  hpv_failure_t failure;
  if (failed_id.exists(id))
    return;
  failed_id[id] = 1;
  failure.id = id;
  failure.column = column;
  failure.stream = s;
  failure.cycle = taken_cycle[s];
  failure.reference = taken_cycle[s];
  failure.resolved = 0;
  failure_q.push_back(failure);
endfunction

// the ingress sees a failing beat once the other stream has delivered the column before it
function automatic void resolve_failures();
  int other;
  int needed;
  foreach (failure_q[k])
    if (!failure_q[k].resolved) begin
      other = 1 - failure_q[k].stream;
      needed = failure_q[k].column == 0 ? 0 : failure_q[k].column - 1;
      if (accepted_at[other].exists(failure_q[k].id) && accepted_at[other][failure_q[k].id].size() > needed) begin
        failure_q[k].reference = accepted_at[other][failure_q[k].id][needed];
        if (failure_q[k].reference < failure_q[k].cycle)
          failure_q[k].reference = failure_q[k].cycle;
        failure_q[k].resolved = 1;
      end
    end
endfunction

// a band offered on both streams without a pause is taken in consecutive cycles
function automatic void band_span(int id);
  hpv_span_t both [2];
  longint first;
  longint last;
  longint previous;
  longint offered;
  bit back_to_back;
  bit quiet;
  int expect_span;
  int sync;
  string how;
  both[0] = span_of[0][id];
  both[1] = span_of[1][id];
  first = both[0].first > both[1].first ? both[0].first : both[1].first;
  last = both[0].last > both[1].last ? both[0].last : both[1].last;
  previous = both[0].previous > both[1].previous ? both[0].previous : both[1].previous;
  offered = both[0].offered > both[1].offered ? both[0].offered : both[1].offered;
  back_to_back = both[0].offered == both[0].previous + 1 && both[1].offered == both[1].previous + 1;
  quiet = offered - previous > QUIET_CYCLES;

  if (both[0].beats == WIDTH && both[1].beats == WIDTH && !failed_id.exists(id) && both[0].user == both[1].user) begin
    band_end_known = 1;
    band_end_cycle = last;
    band_end_id = id;
  end

  sync = SYNC_NONE;
  if (both[0].user && both[1].user) begin
    sync = sync_pending;
    sync_pending = SYNC_NONE;
  end
  expect_span = SPAN_CYCLES + (sync != SYNC_NONE ? SYNC_CYCLES : 0);
  how = back_to_back ? "right behind the band before" : "after a quiet boundary";

  // after an abandoned band the marker drains first, and no run has a quiet page start there to time
  if (sync == SYNC_ABANDON)
    return;
  if (!check_band_span || both[0].beats != WIDTH || both[1].beats != WIDTH || failed_id.exists(id)
      || !both[0].steady || !both[1].steady || !(back_to_back || quiet) || record_stall_last >= previous
      || reset_last > previous)
    return;
  spans_checked++;
  if (board.trace)
    $display("band id %0d: beats taken over %0d cycles", id, last - first);
  if (last - first != expect_span)
    fail($sformatf("band id %0d offered without a pause %s took %0d cycles from its first beats to its last, expected %0d",
                   id, how, last - first, expect_span));
endfunction

// band and abandoned-band records against the beats
function automatic void record_cycles(bit [63:0] word, longint at);
  longint expect_at;
  if (word[63:62] == KIND_BAND) begin
    if (band_end_known && check_band_record && record_stall_last < band_end_cycle - RECORD_CLEAR_CYCLES
        && single_last <= band_end_cycle && reset_last < band_end_cycle) begin
      band_records_checked++;
      expect_at = band_end_cycle + BAND_RECORD_CYCLES;
      if (record_taken_last + 1 > expect_at)
        expect_at = record_taken_last + 1;
      if (at != expect_at)
        fail($sformatf("band record of band id %0d offered %0d cycles after its last beats, expected %0d",
                       band_end_id, at - band_end_cycle, expect_at - band_end_cycle));
      if (pulse_last != band_end_cycle + PULSE_CYCLES)
        fail($sformatf("row offset pulse of band id %0d %0d cycles after its last beats, expected %0d", band_end_id,
                       pulse_last - band_end_cycle, PULSE_CYCLES));
    end
    band_end_known = 0;
  end
  if (word[63:62] == KIND_ABANDONED) begin
    while (failure_q.size() != 0 && !failure_q[0].resolved)
      void'(failure_q.pop_front());
    if (failure_q.size() == 0)
      return;
    if (board.trace)
      $display("abandoned band id %0d: %s beat %0d failed, record %0d cycles after the column", failure_q[0].id,
               stream_name(failure_q[0].stream), failure_q[0].column, at - failure_q[0].reference);
    if (check_abandon_record && record_stall_last < failure_q[0].reference - RECORD_CLEAR_CYCLES
        && reset_last < failure_q[0].reference)
      abandons_checked++;
    if (check_abandon_record && record_stall_last < failure_q[0].reference - RECORD_CLEAR_CYCLES
        && reset_last < failure_q[0].reference
        && (at - failure_q[0].reference < ABANDON_FIRST_CYCLES || at - failure_q[0].reference > ABANDON_LAST_CYCLES))
      fail($sformatf("abandoned-band record of band id %0d offered %0d cycles after the failing %s beat %0d, expected %0d to %0d",
                     failure_q[0].id, at - failure_q[0].reference, stream_name(failure_q[0].stream),
                     failure_q[0].column, ABANDON_FIRST_CYCLES, ABANDON_LAST_CYCLES));
    void'(failure_q.pop_front());
    sync_pending = SYNC_ABANDON;
  end
endfunction

final
  $display("output cycles checked: %0d band spans, %0d band records, %0d abandoned-band records", spans_checked,
           band_records_checked, abandons_checked);

// contone ramps over 0 to 255 in every row and colorant, each row and colorant at its own phase
function automatic void fill_ramps(hpv_page page, int first_pixel);
  for (int y = 0; y < page.rows; y++)
    for (int x = -MARGIN; x < WIDTH + MARGIN; x++)
      for (int c = 0; c < COLORANTS; c++)
        page.put(y, x, c, (x < 2) ? first_pixel : ((x >> 3) + 67 * c + 41 * y) % 256);
endfunction

// rec_tready held low from each of the 40 cycles after a band's last beat in turn, one band each, so that the full
// record store stops the advances at every distance from the band's end in the compare
task automatic record_hold_sweep();
  localparam int BANDS = 40;
  localparam int HOLD = 24;
  hpv_table table_in;
  hpv_page page;
  hpv_plan plan;

  // every colorant reports each cell at both ends of every band, and no cell in between; the offsets are frozen so
  // that the defects move no window
  set_align_init(32'h0001_0000);
  table_in = new();
  for (int c = 0; c < COLORANTS; c++)
    table_in.tol[c] = '{0, 0, 0, 0};
  load_table(table_in);
  page = new(4 * BANDS);
  fill_ramps(page, 100);
  page.make_print(board.model, table_in);
  plan = new(BANDS, table_in);
  plan.align_init = board.align_init_now;
  for (int n = 0; n < BANDS; n++)
    for (int c = 0; c < COLORANTS; c++) begin
      plan.defect(n, 0, 3, 0, 127, c, 255);
      plan.defect(n, 0, 3, WIDTH - 128, WIDTH - 1, c, 255);
    end
  board.build_page(page, plan);
  rec_ready_random = 0;
  send(plan);

  for (int n = 0; n < BANDS; n++) begin
    while (u_ref.start_id.size() == 0 || u_ref.start_id[u_ref.start_id.size() - 1] < plan.ref_burst[n].id
           || u_ref.active_id == plan.ref_burst[n].id)
      @(posedge clk);
    repeat (n)
      @(posedge clk);
    rec_ready_percent = 0;
    rec_ready_random = 1;
    repeat (HOLD)
      @(posedge clk);
    rec_ready_random = 0;
  end
  wait_drained();
endtask

// every colorant's thresholds in all six orders of four sets, one table a band, each loaded at a band start inside
// the page; colorant 2 takes wu = 7 with every load
task automatic threshold_orders();
  localparam int BANDS = 24;
  int sets [4][3];
  int orders [6][3];
  hpv_table tables [BANDS];
  hpv_page page;
  hpv_plan plan;
  int combination;

  sets = '{'{'h50, 'h90, 'h30}, '{'h40, 'hC0, 'h80}, '{'h80, 'h40, 'hC0}, '{'h40, 'h80, 'h81}};
  orders = '{'{0, 1, 2}, '{0, 2, 1}, '{1, 0, 2}, '{1, 2, 0}, '{2, 0, 1}, '{2, 1, 0}};
  for (int n = 0; n < BANDS; n++) begin
    tables[n] = new();
    for (int c = 0; c < COLORANTS; c++) begin
      combination = (n + 6 * c) % BANDS;
      for (int k = 0; k < 3; k++)
        tables[n].thresh[c][k] = sets[combination / 6][orders[combination % 6][k]];
      tables[n].tol[c] = '{0, 0, 0, 0};
    end
    if (n != 0)
      tables[n].weight[2] = '{7, 3, 7, 1};
  end

  load_table(tables[0]);
  page = new(4 * BANDS);
  fill_ramps(page, 100);
  page.make_print(board.model, tables[0]);
  plan = new(BANDS, tables[0]);
  for (int n = 1; n < BANDS; n++)
    plan.table_of[n] = tables[n];
  plan.noise = '{1, 1, 1, 1};
  board.build_page(page, plan);
  send(plan);

  for (int n = 1; n < BANDS; n++) begin
    wait_ref_beat(plan.ref_burst[n - 1].id, 200);
    ahb.check(STATUS, 32'd0, 32'h0000_0002);
    for (int c = 0; c < COLORANTS; c++)
      ahb.write(THRESH + 12'(32 * c), tables[n].thresh_word(c));
    if (n == 1)
      ahb.write(WEIGHT + 12'h40, tables[n].weight_word(2));
    ahb.write(CTRL, 32'd1);
    board.table_now = tables[n];
    if (u_ref.active_id != plan.ref_burst[n - 1].id)
      fail($sformatf("the threshold commit for band %0d did not land within the band before", n));
  end
  wait_drained();
endtask

// K screened with only the up-right term on a page's first band: row 2's sum is 100 against thresholds of 200 and up
task automatic k_up_right();
  hpv_table table_in;
  hpv_page page;
  hpv_plan plan;

  table_in = new();
  table_in.thresh[3] = '{200, 220, 240};
  table_in.weight[3] = '{0, 16, 0, 0};
  table_in.drop[3] = '{0, 85, 170, 255};
  table_in.tol[3] = '{0, 0, 0, 0};
  load_table(table_in);
  page = new(8);
  fill_ramps(page, 100);
  for (int y = 0; y < page.rows; y++)
    for (int x = -MARGIN; x < WIDTH + MARGIN; x++)
      page.put(y, x, 3, (y % 4 == 1) ? 100 : 0);
  page.make_print(board.model, table_in);
  plan = new(2, table_in);
  board.build_page(page, plan);
  send(plan);
  wait_drained();
endtask
