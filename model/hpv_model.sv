package hpv_model_pkg;

  localparam int WIDTH = 2048;
  localparam int CELLS = 512;
  localparam int ROWS = 4;
  localparam int COLORANTS = 4;

  // record kinds
  localparam bit [1:0] KIND_CELL = 2'd1;
  localparam bit [1:0] KIND_BAND = 2'd2;
  localparam bit [1:0] KIND_ABANDONED = 2'd3;

  function automatic int sat8(int value);
    if (value > 127)
      return 127;
    if (value < -128)
      return -128;
    return value;
  endfunction

  function automatic int sat16(int value);
    if (value > 32767)
      return 32767;
    if (value < -32768)
      return -32768;
    return value;
  endfunction

  function automatic int clamp(int value, int low, int high);
    if (value < low)
      return low;
    if (value > high)
      return high;
    return value;
  endfunction

  function automatic int abs_int(int value);
    return (value < 0) ? -value : value;
  endfunction

  // floor(w * e / 16)
  function automatic int term(int weight, int error);
    return (weight * error) >>> 4;
  endfunction

  // q(H) = floor((H + 8) / 16)
  function automatic int scale(int half_sum);
    return (half_sum + 8) >>> 4;
  endfunction

  function automatic int tent(int i);
    return (i < 4) ? i + 1 : 8 - i;
  endfunction

  function automatic bit [63:0] cell_record(bit defect, bit streak, int colorant, int cell_column, int tone, int difference,
                                            int streak_sum);
    bit [63:0] word;
    word = '0;
    word[63:62] = KIND_CELL;
    word[61] = defect;
    word[60] = streak;
    word[59:58] = colorant[1:0];
    word[57:49] = cell_column[8:0];
    word[44:32] = tone[12:0];
    word[31:16] = difference[15:0];
    word[15:0] = streak_sum[15:0];
    return word;
  endfunction

  function automatic bit [63:0] band_record(bit first, int window, int row_offset, int cx, int cy, int index, int defects,
                                            int streaks);
    bit [63:0] word;
    word = '0;
    word[63:62] = KIND_BAND;
    word[61] = first;
    word[60:57] = window[3:0];
    word[56:55] = row_offset[1:0];
    word[54:53] = cx[1:0];
    word[52:51] = cy[1:0];
    word[47:32] = index[15:0];
    word[31:16] = defects[15:0];
    word[15:0] = streaks[15:0];
    return word;
  endfunction

  function automatic bit [63:0] abandoned_record(int index);
    bit [63:0] word;
    word = '0;
    word[63:62] = KIND_ABANDONED;
    word[47:32] = index[15:0];
    return word;
  endfunction

  // screening and compare tables of one band, as the staging registers hold them
  class hpv_table;
    int thresh [COLORANTS][3];
    int drop [COLORANTS][4];
    int weight [COLORANTS][4];  // wr, wur, wu, wul
    int tol [COLORANTS][4];
    int streak_lim [COLORANTS];
    int edge_min;
    int bal_lim;

    function new();
      for (int c = 0; c < COLORANTS; c++) begin
        thresh[c][0] = 'h40;
        thresh[c][1] = 'h80;
        thresh[c][2] = 'hC0;
        drop[c][0] = 'h00;
        drop[c][1] = 'h55;
        drop[c][2] = 'hAA;
        drop[c][3] = 'hFF;
        weight[c][0] = 7;
        weight[c][1] = 3;
        weight[c][2] = 5;
        weight[c][3] = 1;
        for (int k = 0; k < 4; k++)
          tol[c][k] = 'h100;
        streak_lim[c] = 'h1000;
      end
      edge_min = 64;
      bal_lim = 256;
    endfunction

    function hpv_table copy();
      hpv_table other;
      other = new();
      other.thresh = thresh;
      other.drop = drop;
      other.weight = weight;
      other.tol = tol;
      other.streak_lim = streak_lim;
      other.edge_min = edge_min;
      other.bal_lim = bal_lim;
      return other;
    endfunction

    // register images
    function bit [31:0] thresh_word(int c);
      return {8'd0, 8'(thresh[c][2]), 8'(thresh[c][1]), 8'(thresh[c][0])};
    endfunction

    function bit [31:0] drop_word(int c);
      return {8'(drop[c][3]), 8'(drop[c][2]), 8'(drop[c][1]), 8'(drop[c][0])};
    endfunction

    function bit [31:0] weight_word(int c);
      return {3'd0, 5'(weight[c][3]), 3'd0, 5'(weight[c][2]), 3'd0, 5'(weight[c][1]), 3'd0, 5'(weight[c][0])};
    endfunction

    function bit [31:0] tol01_word(int c);
      return {3'd0, 13'(tol[c][1]), 3'd0, 13'(tol[c][0])};
    endfunction

    function bit [31:0] tol23_word(int c);
      return {3'd0, 13'(tol[c][3]), 3'd0, 13'(tol[c][2])};
    endfunction

    function bit [31:0] streak_word(int c);
      return {16'd0, 16'(streak_lim[c])};
    endfunction
  endclass

  class hpv_model;
    // band as delivered, [row][column][colorant]
    byte unsigned ref_pix [ROWS][WIDTH][COLORANTS];
    byte unsigned scan_pix [ROWS][WIDTH][COLORANTS];

    // last band screened, for inspection
    int level [ROWS][WIDTH][COLORANTS];
    int error [ROWS][WIDTH][COLORANTS];

    // page state
    int err_row [COLORANTS][WIDTH];
    int kept_h [COLORANTS][CELLS];
    int kept_s [COLORANTS][CELLS];
    int zsum [COLORANTS][CELLS];
    int band_index;
    int window_of [$];
    int offset_of [$];
    bit freeze;
    bit page_open;

    // results of the last band
    bit [63:0] records [$];
    int last_window;
    int last_offset;
    int last_cx;
    int last_cy;
    longint last_bx;
    longint last_by;
    int last_defects;
    int last_streaks;
    int next_window;
    int next_offset;

    // one row of screening
    int row_pix [WIDTH];
    int row_above [WIDTH];
    int row_err [WIDTH];
    int row_level [WIDTH];

    function new();
      page_open = 0;
      band_index = 0;
    endfunction

    // ALIGN_INIT as written
    function void start_page(bit [31:0] align_init);
      int window;
      window = clamp(int'($signed(align_init[3:0])), -4, 4);
      for (int c = 0; c < COLORANTS; c++) begin
        for (int x = 0; x < WIDTH; x++)
          err_row[c][x] = 0;
        for (int j = 0; j < CELLS; j++) begin
          kept_h[c][j] = 0;
          kept_s[c][j] = 0;
          zsum[c][j] = 0;
        end
      end
      window_of.delete();
      offset_of.delete();
      for (int n = 0; n < 2; n++) begin
        window_of.push_back(window);
        offset_of.push_back(int'(align_init[9:8]));
      end
      freeze = align_init[16];
      band_index = 0;
      page_open = 1;
    endfunction

    function int window_for(int n);
      return window_of[n];
    endfunction

    function int offset_for(int n);
      return offset_of[n];
    endfunction

    function void screen_row(hpv_table table_in, int c);
      int left;
      int up_right;
      int up_left;
      int sum;
      int lvl;
      left = 0;
      for (int x = 0; x < WIDTH; x++) begin
        up_right = (x < WIDTH - 1) ? row_above[x + 1] : 0;
        up_left = (x > 0) ? row_above[x - 1] : 0;
        sum = row_pix[x] + term(table_in.weight[c][0], left) + term(table_in.weight[c][1], up_right)
            + term(table_in.weight[c][2], row_above[x]) + term(table_in.weight[c][3], up_left);
        lvl = 0;
        for (int k = 0; k < 3; k++)
          if (sum >= table_in.thresh[c][k])
            lvl++;
        row_level[x] = lvl;
        row_err[x] = sat8(sum - table_in.drop[c][lvl]);
        left = row_err[x];
      end
    endfunction

    // one band of the open page, from ref_pix and scan_pix
    function void run_band(hpv_table table_in);
      int window;
      int tone [COLORANTS][CELLS];
      int scan_value [COLORANTS][CELLS];
      int now_h [COLORANTS][CELLS];
      int band_tone [COLORANTS][CELLS];
      int band_scan [COLORANTS][CELLS];
      int next_h [COLORANTS][CELLS];
      int next_s [COLORANTS][CELLS];
      int upper_s [WIDTH];
      int lower_s [WIDTH];
      int upper_h [WIDTH];
      int lower_h [WIDTH];
      bit column_valid [WIDTH];
      bit cell_valid [CELLS];
      int ink;
      int scan;
      int column;
      int sum_ch;
      int sum_nh;
      int sum_cs;
      int sum_ns;
      int difference;
      int band_difference;
      int tol;
      int gx;
      int gy;
      int zsum_new;
      bit defect;
      bit streak;
      longint bx;
      longint by;
      int cx;
      int cy;
      int defects;
      int streaks;

      records.delete();
      window = window_of[band_index];

      // error diffusion
      for (int c = 0; c < COLORANTS; c++) begin
        for (int r = 0; r < ROWS; r++) begin
          for (int x = 0; x < WIDTH; x++) begin
            row_pix[x] = ref_pix[r][x][c];
            row_above[x] = (r == 0) ? err_row[c][x] : error[r - 1][x][c];
          end
          screen_row(table_in, c);
          for (int x = 0; x < WIDTH; x++) begin
            level[r][x][c] = row_level[x];
            error[r][x][c] = row_err[x];
          end
        end
        for (int x = 0; x < WIDTH; x++)
          err_row[c][x] = error[3][x][c];
      end

      // scan window
      for (int x = 0; x < WIDTH; x++)
        column_valid[x] = (x + window >= 0) && (x + window <= WIDTH - 1);
      for (int j = 0; j < CELLS; j++) begin
        cell_valid[j] = 1;
        for (int i = 0; i < 8; i++) begin
          column = 4 * j - 2 + i;
          if (column >= 0 && column < WIDTH && !column_valid[column])
            cell_valid[j] = 0;
        end
      end

      // descreen
      for (int c = 0; c < COLORANTS; c++) begin
        for (int x = 0; x < WIDTH; x++) begin
          upper_h[x] = 0;
          lower_h[x] = 0;
          upper_s[x] = 0;
          lower_s[x] = 0;
          for (int r = 0; r < ROWS; r++) begin
            ink = table_in.drop[c][level[r][x][c]];
            scan = column_valid[x] ? int'(scan_pix[r][x + window][c]) : 0;
            upper_h[x] += (4 - r) * ink;
            lower_h[x] += (r + 1) * ink;
            upper_s[x] += (4 - r) * scan;
            lower_s[x] += (r + 1) * scan;
          end
        end
        for (int j = 0; j < CELLS; j++) begin
          sum_ch = 0;
          sum_nh = 0;
          sum_cs = 0;
          sum_ns = 0;
          for (int i = 0; i < 8; i++) begin
            column = 4 * j - 2 + i;
            if (column >= 0 && column < WIDTH) begin
              sum_ch += tent(i) * upper_h[column];
              sum_nh += tent(i) * lower_h[column];
              sum_cs += tent(i) * upper_s[column];
              sum_ns += tent(i) * lower_s[column];
            end
          end
          now_h[c][j] = scale(sum_ch);
          tone[c][j] = scale(sum_ch) + kept_h[c][j];
          scan_value[c][j] = scale(sum_cs) + kept_s[c][j];
          next_h[c][j] = scale(sum_nh);
          next_s[c][j] = scale(sum_ns);
          band_tone[c][j] = scale(sum_ch) + scale(sum_nh);
          band_scan[c][j] = scale(sum_cs) + scale(sum_ns);
        end
      end

      // compare, streaks, balances
      bx = 0;
      by = 0;
      defects = 0;
      streaks = 0;
      for (int j = 0; j < CELLS; j++) begin
        for (int c = 0; c < COLORANTS; c++) begin
          if (cell_valid[j]) begin
            difference = scan_value[c][j] - tone[c][j];
            tol = table_in.tol[c][tone[c][j] >> 11];
            defect = abs_int(difference) > tol;
            zsum_new = sat16(zsum[c][j] + difference);
            streak = abs_int(zsum_new) > table_in.streak_lim[c];
            zsum[c][j] = streak ? 0 : zsum_new;

            // balances from the band's own half sums
            band_difference = band_scan[c][j] - band_tone[c][j];
            gx = (j == 0 || j == CELLS - 1) ? 0 : band_tone[c][j + 1] - band_tone[c][j - 1];
            gy = next_h[c][j] - now_h[c][j];
            if (gx >= table_in.edge_min)
              bx += band_difference;
            if (gx <= -table_in.edge_min)
              bx -= band_difference;
            if (gy >= table_in.edge_min)
              by += band_difference;
            if (gy <= -table_in.edge_min)
              by -= band_difference;

            if (defect || streak) begin
              records.push_back(cell_record(defect, streak, c, j, tone[c][j], difference, zsum_new));
              if (defect)
                defects++;
              if (streak)
                streaks++;
            end
          end
        end
      end

      // kept sums for the next band
      for (int c = 0; c < COLORANTS; c++)
        for (int j = 0; j < CELLS; j++) begin
          kept_h[c][j] = next_h[c][j];
          kept_s[c][j] = next_s[c][j];
        end

      // corrections, applied to the band after next
      cx = (bx < -longint'(table_in.bal_lim)) ? 1 : (bx > longint'(table_in.bal_lim)) ? -1 : 0;
      cy = (by < -longint'(table_in.bal_lim)) ? 1 : (by > longint'(table_in.bal_lim)) ? -1 : 0;
      if (freeze) begin
        cx = 0;
        cy = 0;
      end
      last_window = window;
      last_offset = offset_of[band_index];
      last_cx = cx;
      last_cy = cy;
      last_bx = bx;
      last_by = by;
      last_defects = defects;
      last_streaks = streaks;
      next_window = clamp(window + cx, -4, 4);
      next_offset = clamp(last_offset + cy, 0, 3);
      window_of.push_back(next_window);
      offset_of.push_back(next_offset);
      records.push_back(band_record(band_index == 0, window, last_offset, cx, cy, band_index, defects, streaks));
      band_index++;
    endfunction
  endclass

  // hand-worked cases
  function automatic int self_test();
    hpv_model model;
    hpv_table table_in;
    int failures;
    int expect_err [9];
    bit [63:0] expect_rec [3];

    failures = 0;
    model = new();
    table_in = new();

    // error diffusion on row 0 and the first pixel of row 1
    model.start_page(32'd0);
    for (int r = 0; r < ROWS; r++)
      for (int x = 0; x < WIDTH; x++)
        for (int c = 0; c < COLORANTS; c++) begin
          model.ref_pix[r][x][c] = 0;
          model.scan_pix[r][x][c] = 0;
        end
    model.ref_pix[0][0][0] = 100;
    model.ref_pix[0][1][0] = 100;
    model.ref_pix[0][2][0] = 70;
    model.ref_pix[0][3][0] = 70;
    model.ref_pix[1][0][0] = 100;
    model.run_band(table_in);
    expect_err = '{15, 21, -6, -18, -8, -4, -2, -1, -1};
    for (int x = 0; x < 9; x++)
      if (model.error[0][x][0] != expect_err[x]) begin
        $display("model self-test: e(0,%0d) is %0d, expected %0d", x, model.error[0][x][0], expect_err[x]);
        failures++;
      end
    if (model.error[1][0][0] != 22 || model.level[1][0][0] != 1) begin
      $display("model self-test: e(1,0) is %0d level %0d, expected 22 level 1", model.error[1][0][0],
               model.level[1][0][0]);
      failures++;
    end

    // full tone in colorant 0, one missing scan pixel at row 0 column 20
    table_in.tol[0] = '{0, 0, 0, 0};
    table_in.streak_lim[0] = 150;
    model.start_page(32'd0);
    for (int r = 0; r < ROWS; r++)
      for (int x = 0; x < WIDTH; x++) begin
        model.ref_pix[r][x][0] = 255;
        model.scan_pix[r][x][0] = 255;
        for (int c = 1; c < COLORANTS; c++) begin
          model.ref_pix[r][x][c] = 0;
          model.scan_pix[r][x][c] = 0;
        end
      end
    model.scan_pix[0][20][0] = 0;
    model.run_band(table_in);
    expect_rec = '{64'h6008_0C74_FF80_FF80, 64'h700A_0C74_FF40_FF40, 64'hA000_0000_0002_0001};
    if (model.records.size() != 3) begin
      $display("model self-test: %0d records, expected 3", model.records.size());
      failures++;
    end else
      for (int k = 0; k < 3; k++)
        if (model.records[k] != expect_rec[k]) begin
          $display("model self-test: record %0d is %h, expected %h", k, model.records[k], expect_rec[k]);
          failures++;
        end
    if (model.next_window != 0 || model.next_offset != 0) begin
      $display("model self-test: offsets for band 2 are %0d %0d, expected 0 0", model.next_window, model.next_offset);
      failures++;
    end

    // second band: kept sums give the full tone 6376, and cell 4's streak sum passes the limit
    model.scan_pix[0][20][0] = 255;
    model.run_band(table_in);
    expect_rec = '{64'h7008_18E8_FFE0_FF60, 64'h600A_18E8_FFD0_FFD0, 64'h8000_0001_0002_0001};
    if (model.records.size() != 3) begin
      $display("model self-test: %0d records in band 1, expected 3", model.records.size());
      failures++;
    end else
      for (int k = 0; k < 3; k++)
        if (model.records[k] != expect_rec[k]) begin
          $display("model self-test: band 1 record %0d is %h, expected %h", k, model.records[k], expect_rec[k]);
          failures++;
        end

    // ink in rows 2 and 3, scan one row behind: By -815140, Bx 0
    table_in = new();
    model.start_page(32'd0);
    for (int r = 0; r < ROWS; r++)
      for (int x = 0; x < WIDTH; x++)
        for (int c = 0; c < COLORANTS; c++) begin
          model.ref_pix[r][x][c] = (c == 0 && r >= 2) ? 255 : 0;
          model.scan_pix[r][x][c] = (c == 0 && r == 3) ? 255 : 0;
        end
    model.run_band(table_in);
    if (model.last_by != -815140 || model.last_bx != 0 || model.last_cy != 1 || model.last_cx != 0) begin
      $display("model self-test: Bx %0d By %0d cx %0d cy %0d, expected 0 -815140 0 1", model.last_bx, model.last_by,
               model.last_cx, model.last_cy);
      failures++;
    end
    return failures;
  endfunction

endpackage
