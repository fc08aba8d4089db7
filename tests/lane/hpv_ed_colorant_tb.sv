`timescale 1ns / 1ps

module hpv_ed_colorant_tb;

  parameter ROWS_IN_FLIGHT = 4;
  parameter IN_ROW_CARRY = 0;

  localparam COLUMNS = 2048;

  reg clk = 1'b0;
  reg rst_n = 1'b1;
  reg advance = 1'b0;
  reg [31:0] pixel = 32'd0;
  reg [19:0] tag = 20'd0;
  reg [23:0] thresh = 24'hc08040;
  reg [31:0] drop = 32'hffaa5500;
  reg [19:0] weight = {5'd1, 5'd5, 5'd3, 5'd7};
  wire [7:0] level;
  wire [19:0] level_tag;

  hpv_ed_colorant #(.ROWS_IN_FLIGHT(ROWS_IN_FLIGHT), .IN_ROW_CARRY(IN_ROW_CARRY)) dut (
    .clk(clk),
    .rst_n(rst_n),
    .advance(advance),
    .dft_scan_en(1'b0),
    .pixel(pixel),
    .tag(tag),
    .thresh(thresh),
    .drop(drop),
    .weight(weight),
    .level(level),
    .level_tag(level_tag)
  );

  always #6.1 clk = ~clk;

  // run settings
  longint unsigned state = 64'd1;
  int bands = 12;
  int stall_percent = 20;
  int gap_max = 100;
  int page_percent = 30;
  int commit_percent = 50;
  int wrong_beat = -1;
  int pstart_all = 0;

  function automatic int unsigned random_next();
    state = state ^ (state << 13);
    state = state ^ (state >> 7);
    state = state ^ (state << 17);
    return state[31:0];
  endfunction

  function automatic int random_below(int limit);
    return int'(random_next() % limit);
  endfunction

  // specification formulas
  function automatic int floor_term(int w, int e);
    int product;
    product = w * e;
    return product >>> 4;
  endfunction

  function automatic int saturate(int value);
    if (value > 127)
      return 127;
    if (value < -128)
      return -128;
    return value;
  endfunction

  typedef struct {
    int t[3];
    int d[4];
    int wr;
    int wur;
    int wu;
    int wul;
  } table_t;

  function automatic table_t table_from_bus(logic [23:0] t, logic [31:0] d, logic [19:0] w);
    table_t result;
    for (int i = 0; i < 3; i++)
      result.t[i] = t[8*i +: 8];
    for (int i = 0; i < 4; i++)
      result.d[i] = d[8*i +: 8];
    result.wr = w[4:0];
    result.wur = w[9:5];
    result.wu = w[14:10];
    result.wul = w[19:15];
    return result;
  endfunction

  function automatic int random_weight();
    int pick;
    pick = random_below(10);
    if (pick == 0)
      return 0;
    if (pick == 1)
      return 16;
    return random_below(17);
  endfunction

  // band generation and the bit-exact reference
  typedef struct packed {
    logic [31:0] pixel;
    logic [4:0] tag;
  } beat_t;

  beat_t stream[$];
  int expected[4][$];
  int error_row[4][COLUMNS];
  int row_above[COLUMNS];
  int image[4][COLUMNS];
  table_t active;
  logic [23:0] next_thresh;
  logic [31:0] next_drop;
  logic [19:0] next_weight;
  int band_count = 0;
  int page_band = 0;
  int pattern;

  function automatic int above_error(int r, int x);
    if (x < 0 || x >= COLUMNS)
      return 0;
    if (r == 0)
      return row_above[x];
    return error_row[r - 1][x];
  endfunction

  task automatic screen_band();
    int v;
    int l;
    for (int r = 0; r < 4; r++) begin
      for (int x = 0; x < COLUMNS; x++) begin
        v = image[r][x];
        v += floor_term(active.wr, x > 0 ? error_row[r][x - 1] : 0);
        v += floor_term(active.wur, above_error(r, x + 1));
        v += floor_term(active.wu, above_error(r, x));
        v += floor_term(active.wul, above_error(r, x - 1));
        l = (v >= active.t[0]) + (v >= active.t[1]) + (v >= active.t[2]);
        error_row[r][x] = saturate(v - active.d[l]);
        expected[r].push_back(l);
      end
    end
    for (int x = 0; x < COLUMNS; x++)
      row_above[x] = error_row[3][x];
  endtask

  function automatic int image_pixel(int r, int x);
    case (pattern)
      0: return random_below(256);
      1: return (x / 64 + r) % 2 == 0 ? 0 : 255;
      2: return (x * 255) / (COLUMNS - 1);
      3: return random_below(4) == 0 ? 255 : random_below(24);
      default: return 128 + random_below(9) - 4;
    endcase
  endfunction

  bit commit_band;
  bit stage_hold;

  task automatic make_band();
    int gap;
    bit page_start;
    beat_t beat;

    // gap of invalid beats before the band
    gap = 0;
    if (band_count > 0) begin
      case (random_below(8))
        0, 1, 2: gap = 1 + random_below(8);
        3: gap = 1 + random_below(gap_max);
        default: gap = 0;
      endcase
    end
    for (int i = 0; i < gap; i++) begin
      beat.pixel = random_next();
      beat.tag = 5'd0;
      stream.push_back(beat);
    end

    page_start = band_count == 0 || random_below(100) < page_percent;
    if (page_start) begin
      page_band = 0;
      for (int x = 0; x < COLUMNS; x++)
        row_above[x] = 0;
    end

    // table for this band
    commit_band = band_count > 0 && random_below(100) < commit_percent;
    if (commit_band) begin
      for (int i = 0; i < 3; i++)
        next_thresh[8*i +: 8] = random_below(256);
      for (int i = 0; i < 4; i++)
        next_drop[8*i +: 8] = random_below(256);
      next_weight = {5'(random_weight()), 5'(random_weight()), 5'(random_weight()), 5'(random_weight())};
      active = table_from_bus(next_thresh, next_drop, next_weight);
    end

    pattern = random_below(5);
    for (int r = 0; r < 4; r++)
      for (int x = 0; x < COLUMNS; x++)
        image[r][x] = image_pixel(r, x);
    screen_band();

    for (int x = 0; x < COLUMNS; x++) begin
      for (int r = 0; r < 4; r++)
        beat.pixel[8*r +: 8] = image[r][x];
      beat.tag[4] = 1'b1;
      beat.tag[3] = x == 0;
      beat.tag[2] = page_start && (x == 0 || pstart_all != 0);
      beat.tag[1] = x == 0 && commit_band;
      beat.tag[0] = x == COLUMNS - 1;
      stream.push_back(beat);
    end

    band_count++;
    page_band++;
  endtask

  // stimulus: one beat per advance, row r skewed by 2r beats
  beat_t history[$];
  int advance_count = 0;
  int hold_until = -1;
  bit draining = 1'b0;
  int drain_left = 0;
  int errors = 0;
  int checked = 0;
  logic [7:0] level_seen;
  logic [19:0] level_tag_seen = 20'd0;

  function automatic beat_t skewed(int r);
    int index;
    beat_t idle;
    idle.pixel = 32'd0;
    idle.tag = 5'd0;
    index = history.size() - 1 - 2 * r;
    if (index < 0)
      return idle;
    return history[index];
  endfunction

  task automatic present_next();
    beat_t beat;
    logic [31:0] next_pixel;
    logic [19:0] next_tag;
    if (stream.size() == 0 && band_count < bands)
      make_band();
    if (stream.size() > 0) begin
      beat = stream.pop_front();
      if (beat.tag[4] && beat.tag[3] && beat.tag[1]) begin
        thresh <= #1 next_thresh;
        drop <= #1 next_drop;
        weight <= #1 next_weight;
        hold_until = advance_count + 8;
      end
    end else begin
      beat.pixel = random_next();
      beat.tag = 5'd0;
      draining = 1'b1;
    end
    history.push_back(beat);
    if (history.size() > 12)
      void'(history.pop_front());
    for (int r = 0; r < 4; r++) begin
      beat = skewed(r);
      next_pixel[8*r +: 8] = beat.pixel[8*r +: 8];
      next_tag[5*r +: 5] = beat.tag;
    end
    if (wrong_beat >= 0 && advance_count == wrong_beat)
      next_pixel[7] = ~next_pixel[7];
    pixel <= #1 next_pixel;
    tag <= #1 next_tag;

    // staging changes that no band may see
    if (advance_count > hold_until && random_below(64) == 0) begin
      thresh <= #1 random_next();
      drop <= #1 random_next();
      weight <= #1 random_next();
    end
  endtask

  always @(posedge clk) begin
    if (rst_n) begin
      if (advance) begin
        advance_count++;
        present_next();
        if (draining)
          drain_left--;
      end
      if (ROWS_IN_FLIGHT == 2 && advance)
        advance <= #1 1'b0;
      else
        advance <= #1 random_below(100) >= stall_percent;
    end
  end

  // compare every level at the advance edge after the one that took its pixel
  int last_checked = 0;

  always @(negedge clk) begin
    beat_t beat;
    int index;
    if (rst_n && advance_count != last_checked) begin
      last_checked = advance_count;
      for (int r = 0; r < 4; r++) begin
        index = history.size() - 3 - 2 * r;
        if (index >= 0)
          beat = history[index];
        else
          beat.tag = 5'd0;
        if (level_tag[5*r +: 5] !== beat.tag) begin
          if (errors < 10)
            $display("ERROR advance %0d row %0d: tag %b, expected %b", advance_count, r, level_tag[5*r +: 5], beat.tag);
          errors++;
        end else if (beat.tag[4]) begin
          if (expected[r].size() == 0) begin
            $display("ERROR advance %0d row %0d: level with none expected", advance_count, r);
            errors++;
          end else begin
            if (level[2*r +: 2] !== 2'(expected[r][0])) begin
              if (errors < 10)
                $display("ERROR advance %0d row %0d: level %0d, expected %0d", advance_count, r, level[2*r +: 2], expected[r][0]);
              errors++;
            end
            void'(expected[r].pop_front());
            checked++;
          end
        end
      end
      level_seen = level;
      level_tag_seen = level_tag;
    end else if (rst_n && (level !== level_seen || level_tag !== level_tag_seen)) begin
      if (errors < 10)
        $display("ERROR advance %0d: outputs changed between advances", advance_count);
      errors++;
    end
  end

  initial begin
    int seed;
    if ($value$plusargs("seed=%d", seed))
      state = 64'h9e3779b97f4a7c15 ^ longint'(seed);
    void'($value$plusargs("bands=%d", bands));
    void'($value$plusargs("stall=%d", stall_percent));
    void'($value$plusargs("gap=%d", gap_max));
    void'($value$plusargs("page=%d", page_percent));
    void'($value$plusargs("commit=%d", commit_percent));
    void'($value$plusargs("wrong=%d", wrong_beat));
    void'($value$plusargs("pstart_all=%d", pstart_all));
    for (int i = 0; i < 4; i++)
      void'(random_next());
    active = table_from_bus(24'hc08040, 32'hffaa5500, {5'd1, 5'd5, 5'd3, 5'd7});
    drain_left = 16;

    #1 rst_n = 1'b0;
    repeat (3) @(posedge clk);
    rst_n <= #1 1'b1;

    wait (draining && drain_left <= 0);
    @(negedge clk);
    for (int r = 0; r < 4; r++) begin
      if (expected[r].size() != 0) begin
        $display("ERROR row %0d: %0d levels never came out", r, expected[r].size());
        errors++;
      end
    end
    $display("bands %0d, levels checked %0d, advances %0d", band_count, checked, advance_count);
    if (errors == 0)
      $display("LANE PASS");
    else
      $display("LANE FAIL (%0d errors)", errors);
    $finish;
  end

endmodule
