package hpv_tb_pkg;
  timeunit 1ns;
  timeprecision 1ps;

  import hpv_model_pkg::*;

  // register map
  localparam bit [11:0] ID = 12'h000;
  localparam bit [11:0] CTRL = 12'h004;
  localparam bit [11:0] STATUS = 12'h008;
  localparam bit [11:0] IRQ_EN = 12'h00C;
  localparam bit [11:0] ALIGN_INIT = 12'h010;
  localparam bit [11:0] ALIGN_STATE = 12'h014;
  localparam bit [11:0] BAL_X = 12'h018;
  localparam bit [11:0] BAL_Y = 12'h01C;
  localparam bit [11:0] BAND_COUNT = 12'h020;
  localparam bit [11:0] DEFECT_COUNT = 12'h024;
  localparam bit [11:0] STREAK_COUNT = 12'h028;
  localparam bit [11:0] EDGE_MIN = 12'h02C;
  localparam bit [11:0] BAL_LIM = 12'h030;
  localparam bit [11:0] THRESH = 12'h100;
  localparam bit [11:0] DROP = 12'h104;
  localparam bit [11:0] WEIGHT = 12'h108;
  localparam bit [11:0] TOL01 = 12'h10C;
  localparam bit [11:0] TOL23 = 12'h110;
  localparam bit [11:0] STREAK_LIM = 12'h114;

  // transfer outcomes
  localparam int OKAY = 0;
  localparam int ERROR = 1;
  localparam int ABORTED = 2;
  localparam int EITHER = 3;

  localparam bit [1:0] IDLE = 2'b00;
  localparam bit [1:0] BUSY = 2'b01;
  localparam bit [1:0] NONSEQ = 2'b10;
  localparam bit [1:0] SEQ = 2'b11;
  localparam bit [2:0] WORD = 3'b010;

  typedef struct {
    int mode;  // 0 exact, 1 abandoned band, 2 abandoned band of any index
    bit [63:0] data;
    int band_id;
  } hpv_expect_t;

  typedef struct {
    int value;
    int target_id;
    int band_id;
  } hpv_pulse_t;

  typedef struct {
    bit write;
    bit [11:0] address;
    bit [31:0] wdata;
    bit [2:0] size;
    bit [1:0] trans;
  } hpv_ahb_request_t;

  class hpv_log;
    static int errors = 0;
    static longint cycle = 0;

    static function void fail(string message);
      errors++;
      $display("ERROR at core cycle %0d: %s", cycle, message);
    endfunction
  endclass

  function automatic string outcome_name(int status);
    return (status == OKAY) ? "OKAY" : (status == ERROR) ? "ERROR" : (status == ABORTED) ? "aborted" : "either";
  endfunction

  localparam int MARGIN = 8;
  localparam int SPAN = WIDTH + 2 * MARGIN;

  // xorshift32, so that every simulator draws the same numbers
  class hpv_random;
    bit [31:0] state;

    function new(int seed);
      state = 32'h9E37_79B9 ^ seed;
      if (state == 0)
        state = 1;
      repeat (8)
        void'(next());
    endfunction

    function bit [31:0] next();
      state ^= state << 13;
      state ^= state >> 17;
      state ^= state << 5;
      return state;
    endfunction

    function int below(int limit);
      return int'(next() % limit);
    endfunction

    function int range(int low, int high);
      return low + below(high - low + 1);
    endfunction
  endclass

  // one band as a stream presents it
  class hpv_burst;
    bit [127:0] beat [];
    int count;
    int tlast_at;
    bit tuser;
    int gap;
    int stall_at [$];
    int stall_len [$];
    int id;

    function new(int burst_id);
      beat = new[WIDTH + 1];
      count = WIDTH;
      tlast_at = WIDTH - 1;
      tuser = 0;
      gap = 0;
      id = burst_id;
    endfunction

    function void stall(int before_beat, int cycles);
      int place;
      place = 0;
      while (place < stall_at.size() && stall_at[place] <= before_beat)
        place++;
      stall_at.insert(place, before_beat);
      stall_len.insert(place, cycles);
    endfunction
  endclass

  // a rectangle of scan pixels forced to one ink value
  class hpv_defect;
    int band;
    int row_first;
    int row_last;
    int column_first;
    int column_last;
    int colorant;
    int ink;
  endclass

  // contone page of one tile with its neighbours' edge columns, and the press's print of it
  class hpv_page;
    int rows;
    byte unsigned pix [];
    byte unsigned print [];

    function new(int page_rows);
      rows = page_rows;
      pix = new[rows * SPAN * COLORANTS];
      print = new[rows * SPAN * COLORANTS];
      foreach (pix[i])
        pix[i] = 0;
    endfunction

    function int index(int y, int x, int c);
      return ((y * SPAN) + x + MARGIN) * COLORANTS + c;
    endfunction

    function int at(int y, int x, int c);
      return pix[index(y, x, c)];
    endfunction

    function void put(int y, int x, int c, int ink);
      pix[index(y, x, c)] = byte'(clamp(ink, 0, 255));
    endfunction

    function int printed(int y, int x, int c);
      if (y < 0 || y >= rows || x < -MARGIN || x >= WIDTH + MARGIN)
        return 0;
      return print[index(y, x, c)];
    endfunction

    // flat blocks with edges in both directions, a ramp, sparse marks and distinct tile edges
    function void fill_mixed(hpv_random rng, int block_width, int block_height);
      int tones [6];
      int block [];
      int across;
      int down;
      tones = '{0, 30, 90, 160, 220, 255};
      across = SPAN / block_width + 1;
      down = rows / block_height + 1;
      block = new[across * down * 2];
      foreach (block[i])
        block[i] = tones[rng.below(6)];
      for (int y = 0; y < rows; y++)
        for (int x = -MARGIN; x < WIDTH + MARGIN; x++) begin
          put(y, x, 0, block[((y / block_height) * across + (x + MARGIN) / block_width) * 2]);
          put(y, x, 1, block[((y / block_height) * across + (x + MARGIN + block_width / 2) / block_width) * 2 + 1]);
          put(y, x, 2, (x + MARGIN) * 255 / (SPAN - 1));
          put(y, x, 3, 0);
        end
      for (int mark = 0; mark < rows * 6; mark++) begin
        int y0;
        int x0;
        int ink;
        y0 = rng.below(rows);
        x0 = rng.range(-MARGIN, WIDTH + MARGIN - 12);
        ink = rng.range(120, 255);
        for (int y = y0; y < y0 + 3 && y < rows; y++)
          for (int x = x0; x < x0 + 10; x++)
            put(y, x, 3, ink);
      end
      edges();
    endfunction

    // full ink over a wide area in C and K, mid tone in M, a blank area in Y
    function void fill_full_tone(hpv_random rng);
      for (int y = 0; y < rows; y++)
        for (int x = -MARGIN; x < WIDTH + MARGIN; x++) begin
          put(y, x, 0, (x >= 256 && x < 1792) ? 255 : 40 + rng.below(8));
          put(y, x, 1, 128);
          put(y, x, 2, (x >= 1024) ? 0 : 200);
          put(y, x, 3, (x >= 600 && x < 1400) ? 255 : 255 - (x + MARGIN) / 16);
        end
      edges();
    endfunction

    // stripes across the web at exact drop values, so the halftone equals the page and has no vertical edges
    function void fill_stripes(hpv_random rng);
      int tones [4];
      int tone [COLORANTS];
      int next_edge;
      tones = '{0, 85, 170, 255};
      next_edge = 8;
      foreach (tone[c])
        tone[c] = 0;
      for (int x = -MARGIN; x < WIDTH + MARGIN; x++) begin
        if (x == next_edge && x < WIDTH - 16) begin
          foreach (tone[c])
            tone[c] = tones[rng.below(4)];
          next_edge = x + rng.range(12, 40);
        end
        if (x >= WIDTH - 8)
          foreach (tone[c])
            tone[c] = 0;
        for (int y = 0; y < rows; y++)
          for (int c = 0; c < COLORANTS; c++)
            put(y, x, c, tone[c]);
      end
    endfunction

    // dark left edge in C and right edge in M; the neighbours differ from both
    function void edges();
      for (int y = 0; y < rows; y++) begin
        for (int x = 0; x < 6; x++)
          put(y, x, 0, 250);
        for (int x = WIDTH - 6; x < WIDTH; x++)
          put(y, x, 1, 250);
        for (int x = -MARGIN; x < 0; x++) begin
          put(y, x, 0, 20);
          put(y, x, 2, 180);
        end
        for (int x = WIDTH; x < WIDTH + MARGIN; x++) begin
          put(y, x, 1, 10);
          put(y, x, 3, 200);
        end
      end
    endfunction

    // the press screens the whole page row by row with one table
    function void make_print(hpv_model model, hpv_table table_in);
      for (int c = 0; c < COLORANTS; c++) begin
        for (int x = 0; x < WIDTH; x++)
          model.row_above[x] = 0;
        for (int y = 0; y < rows; y++) begin
          for (int x = 0; x < WIDTH; x++)
            model.row_pix[x] = at(y, x, c);
          model.screen_row(table_in, c);
          for (int x = -MARGIN; x < WIDTH + MARGIN; x++)
            print[index(y, x, c)] = (x < 0 || x >= WIDTH) ? pix[index(y, x, c)]
                                                        : byte'(table_in.drop[c][model.row_level[x]]);
          for (int x = 0; x < WIDTH; x++)
            model.row_above[x] = model.row_err[x];
        end
      end
    endfunction
  endclass

  typedef enum int {
    KEEP_FRAMING,
    REF_TLAST_EARLY,
    REF_TLAST_LATE,
    CAM_TLAST_EARLY,
    CAM_TLAST_LATE,
    REF_TUSER_ONLY,
    CAM_TUSER_ONLY
  } hpv_framing_e;

  // what one page sends and how the press and camera see it
  class hpv_plan;
    int bands;
    bit [31:0] align_init;
    hpv_table table_of [$];
    hpv_table print_table;
    int shift_x;
    int shift_y;
    int noise [COLORANTS];
    hpv_defect defects [$];
    int streak_first;
    int streak_last;
    int streak_colorant;
    int streak_ink;
    int abandon_band;
    hpv_framing_e abandon_how;

    // built by the bench
    hpv_burst ref_burst [$];
    hpv_burst cam_burst [$];
    int window [$];
    int offset [$];
    longint balance_x [$];
    longint balance_y [$];

    function new(int band_count, hpv_table table_in);
      bands = band_count;
      align_init = 0;
      for (int n = 0; n < band_count; n++)
        table_of.push_back(table_in);
      print_table = table_in;
      shift_x = 0;
      shift_y = 0;
      foreach (noise[c])
        noise[c] = 0;
      streak_first = 0;
      streak_last = -1;
      streak_colorant = 0;
      streak_ink = 0;
      abandon_band = -1;
      abandon_how = KEEP_FRAMING;
    endfunction

    function void table_from(int band, hpv_table table_in);
      for (int n = band; n < bands; n++)
        table_of[n] = table_in;
    endfunction

    function void defect(int band, int row_first, int row_last, int column_first, int column_last, int colorant,
                         int ink);
      hpv_defect one;
      one = new();
      one.band = band;
      one.row_first = row_first;
      one.row_last = row_last;
      one.column_first = column_first;
      one.column_last = column_last;
      one.colorant = colorant;
      one.ink = ink;
      defects.push_back(one);
    endfunction

    function void abandon(int band, hpv_framing_e how);
      abandon_band = band;
      abandon_how = how;
    endfunction
  endclass

  // register access through the bench's AHB master process
  class hpv_ahb_client;
    hpv_ahb_request_t requests [$];
    int issued;
    int completed;
    bit [31:0] result_data;
    int result_status;
    int data_cycles;
    event done;

    function new();
      issued = 0;
      completed = 0;
    endfunction

    task access(input bit write, input bit [11:0] address, input bit [31:0] wdata, output bit [31:0] rdata,
                output int status, input bit [2:0] size = WORD, input bit [1:0] trans = NONSEQ);
      hpv_ahb_request_t request;
      int ticket;
      request.write = write;
      request.address = address;
      request.wdata = wdata;
      request.size = size;
      request.trans = trans;
      ticket = issued;
      issued++;
      requests.push_back(request);
      while (completed <= ticket)
        @(done);
      rdata = result_data;
      status = result_status;
    endtask

    task write(bit [11:0] address, bit [31:0] data, int expect_status = OKAY);
      bit [31:0] unused;
      int status;
      access(1, address, data, unused, status);
      if (expect_status != EITHER && status != expect_status)
        hpv_log::fail($sformatf("write of %h to %h: %s, expected %s", data, address, outcome_name(status),
                                outcome_name(expect_status)));
    endtask

    task read(bit [11:0] address, output bit [31:0] data, input int expect_status = OKAY);
      int status;
      access(0, address, '0, data, status);
      if (expect_status != EITHER && status != expect_status)
        hpv_log::fail($sformatf("read of %h: %s, expected %s", address, outcome_name(status),
                                outcome_name(expect_status)));
    endtask

    task check(bit [11:0] address, bit [31:0] expect_value, bit [31:0] mask = 32'hFFFF_FFFF);
      bit [31:0] data;
      read(address, data);
      if ((data & mask) != (expect_value & mask))
        hpv_log::fail($sformatf("register %h reads %h, expected %h (mask %h)", address, data, expect_value, mask));
    endtask

    // staging copy of a whole table
    task write_table(hpv_table table_in);
      for (int c = 0; c < COLORANTS; c++) begin
        write(THRESH + 12'(32 * c), table_in.thresh_word(c));
        write(DROP + 12'(32 * c), table_in.drop_word(c));
        write(WEIGHT + 12'(32 * c), table_in.weight_word(c));
        write(TOL01 + 12'(32 * c), table_in.tol01_word(c));
        write(TOL23 + 12'(32 * c), table_in.tol23_word(c));
        write(STREAK_LIM + 12'(32 * c), table_in.streak_word(c));
      end
      write(EDGE_MIN, 32'(table_in.edge_min));
      write(BAL_LIM, 32'(table_in.bal_lim));
    endtask

    task check_table(hpv_table table_in);
      for (int c = 0; c < COLORANTS; c++) begin
        check(THRESH + 12'(32 * c), table_in.thresh_word(c));
        check(DROP + 12'(32 * c), table_in.drop_word(c));
        check(WEIGHT + 12'(32 * c), table_in.weight_word(c));
        check(TOL01 + 12'(32 * c), table_in.tol01_word(c));
        check(TOL23 + 12'(32 * c), table_in.tol23_word(c));
        check(STREAK_LIM + 12'(32 * c), table_in.streak_word(c));
      end
      check(EDGE_MIN, 32'(table_in.edge_min));
      check(BAL_LIM, 32'(table_in.bal_lim));
    endtask

    // what every register holds after a core reset
    task check_reset_values();
      hpv_table defaults;
      defaults = new();
      check(ID, 32'h4850_5601);
      check(CTRL, 32'd0);
      check(STATUS, 32'd0, 32'h0000_0007);
      check(IRQ_EN, 32'd0);
      check(ALIGN_INIT, 32'd0);
      check(ALIGN_STATE, 32'd0);
      check(BAL_X, 32'd0);
      check(BAL_Y, 32'd0);
      check(BAND_COUNT, 32'd0);
      check(DEFECT_COUNT, 32'd0);
      check(STREAK_COUNT, 32'd0);
      check_table(defaults);
    endtask
  endclass

  // expected records and row offsets, built from the model as each page is queued
  class hpv_board;
    hpv_model model;
    hpv_random rng;
    hpv_expect_t expect_q [$];
    hpv_pulse_t pulse_q [$];
    int burst_count;
    bit trace;

    int band_records_seen;
    int abandoned_seen;
    int records_seen;
    int pulses_seen;

    // since the last core reset
    int seen_bands;
    int seen_defects;
    int seen_streaks;
    int band_defects;
    int band_streaks;
    int abandoned_defects;
    int abandoned_streaks;
    bit frame_error_expect;
    bit band_done_expect;
    bit [31:0] align_state_expect;
    bit [31:0] bal_x_expect;
    bit [31:0] bal_y_expect;
    hpv_table table_now;
    bit [31:0] align_init_now;

    function new(hpv_random rng_in);
      rng = rng_in;
      model = new();
      burst_count = 0;
      trace = 0;
      band_records_seen = 0;
      abandoned_seen = 0;
      records_seen = 0;
      pulses_seen = 0;
      forget_after_reset();
    endfunction

    // the pipeline is emptied and the registers return to their reset values
    function void forget_after_reset();
      expect_q.delete();
      pulse_q.delete();
      seen_bands = 0;
      seen_defects = 0;
      seen_streaks = 0;
      band_defects = 0;
      band_streaks = 0;
      abandoned_defects = 0;
      abandoned_streaks = 0;
      frame_error_expect = 0;
      band_done_expect = 0;
      align_state_expect = 0;
      bal_x_expect = 0;
      bal_y_expect = 0;
      table_now = new();
      align_init_now = 0;
    endfunction

    static function string describe(bit [63:0] word);
      case (word[63:62])
        KIND_CELL:
          return $sformatf("cell j=%0d c=%0d defect=%0d streak=%0d T=%0d D=%0d Z=%0d", word[57:49], word[59:58],
                           word[61], word[60], word[44:32], $signed(word[31:16]), $signed(word[15:0]));
        KIND_BAND:
          return $sformatf("band %0d first=%0d w=%0d o=%0d cx=%0d cy=%0d defects=%0d streaks=%0d", word[47:32],
                           word[61], $signed(word[60:57]), word[56:55], $signed(word[54:53]),
                           $signed(word[52:51]), word[31:16], word[15:0]);
        KIND_ABANDONED:
          return $sformatf("abandoned band %0d", word[47:32]);
        default:
          return $sformatf("kind 0 %h", word);
      endcase
    endfunction

    function bit record_matches(bit [63:0] word, bit last);
      hpv_expect_t head;
      head = expect_q[0];
      if (head.mode == 0) begin
        if (word != head.data || last != (head.data[63:62] != KIND_CELL))
          return 0;
        void'(expect_q.pop_front());
        if (word[63:62] == KIND_BAND)
          band_records_seen++;
        return 1;
      end
      // cell records of an abandoned band are not specified
      if (word[63:62] == KIND_CELL && !last)
        return 1;
      if (word[63:62] == KIND_ABANDONED && last && (head.mode == 2 || word == head.data)) begin
        void'(expect_q.pop_front());
        abandoned_seen++;
        return 1;
      end
      return 0;
    endfunction

    function void check_record(bit [63:0] word, bit last);
      records_seen++;
      if (word[63:62] == KIND_CELL) begin
        band_defects += word[61];
        band_streaks += word[60];
      end
      if (word[63:62] == KIND_BAND) begin
        seen_bands++;
        band_done_expect = 1;
      end
      if (word[63:62] == KIND_ABANDONED) begin
        abandoned_defects = band_defects;
        abandoned_streaks = band_streaks;
      end

      // a band's cell records count with its own record, kind 2 or 3
      if (word[63:62] == KIND_BAND || word[63:62] == KIND_ABANDONED) begin
        seen_defects += band_defects;
        seen_streaks += band_streaks;
      end
      if (word[63:62] != KIND_CELL && trace)
        $display("record %s after %0d defect and %0d streak records", describe(word), band_defects, band_streaks);
      if (word[63:62] != KIND_CELL) begin
        band_defects = 0;
        band_streaks = 0;
      end
      if (expect_q.size() == 0)
        hpv_log::fail($sformatf("unexpected record %h (%s) last=%0d", word, describe(word), last));
      else if (!record_matches(word, last))
        hpv_log::fail($sformatf("record of band id %0d: got %h (%s) last=%0d, expected %h (%s)%s",
                                expect_q[0].band_id, word, describe(word), last, expect_q[0].data,
                                describe(expect_q[0].data), expect_q[0].mode != 0 ? " or a cell record" : ""));
    endfunction

    function void check_pulse(int value);
      if (pulse_q.size() == 0) begin
        hpv_log::fail($sformatf("unexpected row offset pulse, value %0d", value));
        return;
      end
      if (value != pulse_q[0].value)
        hpv_log::fail($sformatf("row offset after band id %0d is %0d, expected %0d", pulse_q[0].band_id, value,
                                pulse_q[0].value));
      void'(pulse_q.pop_front());
      pulses_seen++;
    endfunction

    // a band the host DMA and the camera deliver, and the model's view of it
    function void build_page(hpv_page page, hpv_plan plan);
      hpv_random noise_rng;
      hpv_burst ref_burst;
      hpv_burst cam_burst;
      hpv_expect_t entry;
      hpv_pulse_t pulse;
      int offset;
      int y;
      int ink;
      bit [127:0] word;

      noise_rng = new(rng.next());
      model.start_page(plan.align_init);
      plan.ref_burst.delete();
      plan.cam_burst.delete();
      plan.window.delete();
      plan.offset.delete();
      plan.balance_x.delete();
      plan.balance_y.delete();
      for (int n = 0; n < plan.bands; n++) begin
        ref_burst = new(burst_count);
        cam_burst = new(burst_count);
        burst_count++;
        ref_burst.tuser = (n == 0);
        cam_burst.tuser = (n == 0);
        offset = model.offset_for(n);
        plan.window.push_back(model.window_for(n));
        plan.offset.push_back(offset);

        // reference rows 4n - o(n) to 4n + 3 - o(n)
        for (int r = 0; r < ROWS; r++) begin
          y = 4 * n + r - offset;
          for (int x = 0; x < WIDTH; x++)
            for (int c = 0; c < COLORANTS; c++)
              model.ref_pix[r][x][c] = (y >= 0 && y < page.rows) ? byte'(page.at(y, x, c)) : 8'd0;
        end

        // print seen through the camera's shift, with noise, streak and defects
        for (int r = 0; r < ROWS; r++) begin
          y = 4 * n + r - plan.shift_y;
          for (int x = 0; x < WIDTH; x++)
            for (int c = 0; c < COLORANTS; c++) begin
              ink = page.printed(y, x - plan.shift_x, c);
              if (c == plan.streak_colorant && x >= plan.streak_first && x <= plan.streak_last)
                ink += plan.streak_ink;
              if (plan.noise[c] != 0)
                ink += noise_rng.range(-plan.noise[c], plan.noise[c]);
              model.scan_pix[r][x][c] = byte'(clamp(ink, 0, 255));
            end
        end
        foreach (plan.defects[k])
          if (plan.defects[k].band == n)
            for (int r = plan.defects[k].row_first; r <= plan.defects[k].row_last; r++)
              for (int x = plan.defects[k].column_first; x <= plan.defects[k].column_last; x++)
                model.scan_pix[r][x][plan.defects[k].colorant] = byte'(plan.defects[k].ink);

        for (int x = 0; x < WIDTH; x++) begin
          for (int r = 0; r < ROWS; r++)
            for (int c = 0; c < COLORANTS; c++)
              word[8 * (4 * r + c) +: 8] = model.ref_pix[r][x][c];
          ref_burst.beat[x] = word;
          for (int r = 0; r < ROWS; r++)
            for (int c = 0; c < COLORANTS; c++)
              word[8 * (4 * r + c) +: 8] = model.scan_pix[r][x][c];
          cam_burst.beat[x] = word;
        end
        ref_burst.beat[WIDTH] = ref_burst.beat[WIDTH - 1];
        cam_burst.beat[WIDTH] = cam_burst.beat[WIDTH - 1];
        plan.ref_burst.push_back(ref_burst);
        plan.cam_burst.push_back(cam_burst);

        if (n == plan.abandon_band) begin
          case (plan.abandon_how)
            REF_TLAST_EARLY: begin
              ref_burst.count = WIDTH - 1;
              ref_burst.tlast_at = WIDTH - 2;
            end
            REF_TLAST_LATE: begin
              ref_burst.count = WIDTH + 1;
              ref_burst.tlast_at = WIDTH;
            end
            CAM_TLAST_EARLY: begin
              cam_burst.count = WIDTH - 1;
              cam_burst.tlast_at = WIDTH - 2;
            end
            CAM_TLAST_LATE: begin
              cam_burst.count = WIDTH + 1;
              cam_burst.tlast_at = WIDTH;
            end
            REF_TUSER_ONLY:
              ref_burst.tuser = 1;
            CAM_TUSER_ONLY:
              cam_burst.tuser = 1;
            default: ;
          endcase
          entry.mode = (plan.abandon_how == REF_TUSER_ONLY || plan.abandon_how == CAM_TUSER_ONLY) ? 2 : 1;
          entry.data = abandoned_record(n);
          entry.band_id = ref_burst.id;
          expect_q.push_back(entry);
          frame_error_expect = 1;
          break;
        end

        model.run_band(plan.table_of[n]);
        foreach (model.records[k]) begin
          entry.mode = 0;
          entry.data = model.records[k];
          entry.band_id = ref_burst.id;
          expect_q.push_back(entry);
        end
        plan.balance_x.push_back(model.last_bx);
        plan.balance_y.push_back(model.last_by);
        pulse.value = model.next_offset;
        pulse.band_id = ref_burst.id;
        pulse.target_id = (n + 2 < plan.bands && (plan.abandon_band < 0 || n + 2 <= plan.abandon_band))
                        ? ref_burst.id + 2 : -1;
        pulse_q.push_back(pulse);
        align_state_expect = {22'd0, 2'(model.next_offset), 4'd0, 4'(model.next_window)};
        bal_x_expect = 32'($signed(model.last_bx[23:0]));
        bal_y_expect = 32'($signed(model.last_by[23:0]));
        if (trace)
          $display("band id %0d index %0d: w %0d o %0d Bx %0d By %0d cx %0d cy %0d defects %0d streaks %0d",
                   ref_burst.id, n, model.last_window, model.last_offset, model.last_bx, model.last_by,
                   model.last_cx, model.last_cy, model.last_defects, model.last_streaks);
      end
      plan.window.push_back(model.next_window);
    endfunction

    // a band that no expectation follows, to be discarded by an ingress
    function hpv_burst junk_burst();
      hpv_burst burst;
      burst = new(burst_count);
      burst_count++;
      for (int x = 0; x <= WIDTH; x++)
        burst.beat[x] = {rng.next(), rng.next(), rng.next(), rng.next()};
      return burst;
    endfunction
  endclass

endpackage
