module hpv_compare (
  input              clk,
  input              rst_n,
  input              advance,
  input              dft_scan_en,
  input      [47:0]  q_ch,
  input      [47:0]  q_nh,
  input      [47:0]  q_cs,
  input      [47:0]  q_ns,
  input      [47:0]  q_nh_band,
  input      [47:0]  q_ns_band,
  input              slot_exists,
  input              slot_ok,
  input      [8:0]   slot_index,
  input              slot_begin,
  input              slot_pstart,
  input              slot_load,
  input              slot_last,
  input              slot_abandon,
  input      [7:0]   slot_band,
  input      [1:0]   phase,
  input      [207:0] tol,
  input      [63:0]  streak_lim,
  input      [12:0]  edge_min,
  input      [1:0]   cx,
  input      [1:0]   cy,
  output reg         rec_a_valid,
  output reg [63:0]  rec_a,
  output reg         rec_b_valid,
  output reg [63:0]  rec_b,
  output reg         band_done,
  output reg [15:0]  band_defects,
  output reg [15:0]  band_streaks,
  output reg         commit_done,
  output             bal_valid,
  output     [13:0]  bal_diff,
  output             bal_x_pos,
  output             bal_x_neg,
  output             bal_y_pos,
  output             bal_y_neg,
  output             bal_begin,
  output             bal_load,
  output reg         end_band,
  output reg [3:0]   end_w,
  output reg [1:0]   end_o,
  output reg         end_epoch
);

  wire gclk;

  hpv_clock_gate u_clock_gate (
    .clk     (clk),
    .en      (advance),
    .test_en (dft_scan_en),
    .gclk    (gclk)
  );

  // history per colorant: next, current and previous cell
  reg [12:0] tone_next      [0:3];
  reg [12:0] tone_cur       [0:3];
  reg [12:0] scan_next      [0:3];
  reg [12:0] scan_cur       [0:3];
  reg [12:0] band_tone_next [0:3];
  reg [12:0] band_tone_cur  [0:3];
  reg [12:0] band_tone_prev [0:3];
  reg [12:0] band_scan_next [0:3];
  reg [12:0] band_scan_cur  [0:3];
  reg [12:0] grad_next      [0:3];
  reg [12:0] grad_cur       [0:3];
  reg [1:0]  hist_c;

  wire [1:0]  c0           = phase;
  wire [11:0] in_ch        = q_ch[12*c0+:12];
  wire [11:0] in_nh        = q_nh[12*c0+:12];
  wire [11:0] in_cs        = q_cs[12*c0+:12];
  wire [11:0] in_ns        = q_ns[12*c0+:12];
  wire [11:0] in_nh_band   = q_nh_band[12*c0+:12];
  wire [11:0] in_ns_band   = q_ns_band[12*c0+:12];
  wire [12:0] in_tone      = {1'b0, in_ch} + {1'b0, in_nh};
  wire [12:0] in_scan      = {1'b0, in_cs} + {1'b0, in_ns};
  wire [12:0] in_band_tone = {1'b0, in_ch} + {1'b0, in_nh_band};
  wire [12:0] in_band_scan = {1'b0, in_cs} + {1'b0, in_ns_band};
  wire [12:0] in_grad      = {1'b0, in_nh_band} - {1'b0, in_ch};

  always @(posedge gclk) begin
    hist_c             <= c0;
    tone_cur[c0]       <= tone_next[c0];
    tone_next[c0]      <= in_tone;
    scan_cur[c0]       <= scan_next[c0];
    scan_next[c0]      <= in_scan;
    band_tone_prev[c0] <= band_tone_cur[c0];
    band_tone_cur[c0]  <= band_tone_next[c0];
    band_tone_next[c0] <= in_band_tone;
    band_scan_cur[c0]  <= band_scan_next[c0];
    band_scan_next[c0] <= in_band_scan;
    grad_cur[c0]       <= grad_next[c0];
    grad_next[c0]      <= in_grad;
  end

  // cell flags move on with colorant 0
  reg        next_exists, next_ok, next_begin, next_pstart, next_load, next_last, next_abandon;
  reg [8:0]  next_index;
  reg [7:0]  next_band;
  reg        cur_exists, cur_ok, cur_begin, cur_pstart, cur_load, cur_last, cur_abandon;
  reg [8:0]  cur_index;
  reg [7:0]  cur_band;
  reg [207:0] tol_active;
  reg [63:0]  lim_active;
  reg [12:0]  edge_active;

  wire slot_step = (c0 == 2'd0);

  always @(posedge gclk or negedge rst_n)
    if (!rst_n) begin
      next_exists  <= 1'b0;
      next_ok      <= 1'b0;
      next_begin   <= 1'b0;
      next_pstart  <= 1'b0;
      next_load    <= 1'b0;
      next_last    <= 1'b0;
      next_abandon <= 1'b0;
      next_index   <= 9'd0;
      next_band    <= 8'd0;
      cur_exists   <= 1'b0;
      cur_ok       <= 1'b0;
      cur_begin    <= 1'b0;
      cur_pstart   <= 1'b0;
      cur_load     <= 1'b0;
      cur_last     <= 1'b0;
      cur_abandon  <= 1'b0;
      cur_index    <= 9'd0;
      cur_band     <= 8'd0;
    end else if (slot_step) begin
      next_exists  <= slot_exists;
      next_ok      <= slot_ok;
      next_begin   <= slot_begin;
      next_pstart  <= slot_pstart;
      next_load    <= slot_load;
      next_last    <= slot_last;
      next_abandon <= slot_abandon;
      next_index   <= slot_index;
      next_band    <= slot_band;
      cur_exists   <= next_exists;
      cur_ok       <= next_ok;
      cur_begin    <= next_begin;
      cur_pstart   <= next_pstart;
      cur_load     <= next_load;
      cur_last     <= next_last;
      cur_abandon  <= next_abandon;
      cur_index    <= next_index;
      cur_band     <= next_band;
    end

  // active tables follow the band-start marker
  always @(posedge gclk or negedge rst_n)
    if (!rst_n) begin
      tol_active  <= {16{13'h100}};
      lim_active  <= {4{16'h1000}};
      edge_active <= 13'd64;
    end else if (slot_step & next_begin & next_load) begin
      tol_active  <= tol;
      lim_active  <= streak_lim;
      edge_active <= edge_min;
    end

  // stage 1: differences, gradients, tolerance
  wire [1:0]  c1        = hist_c;
  wire [12:0] tone      = tone_cur[c1];
  wire [13:0] diff      = {1'b0, scan_cur[c1]} - {1'b0, tone};
  wire [13:0] band_diff = {1'b0, band_scan_cur[c1]} - {1'b0, band_tone_cur[c1]};
  wire        no_gx     = (cur_index == 9'd0) | (cur_index == 9'd511);
  wire [13:0] gx        = no_gx ? 14'd0 : {1'b0, band_tone_next[c1]} - {1'b0, band_tone_prev[c1]};
  wire [3:0]  tol_entry = {c1, tone[12:11]};

  reg [1:0]  s1_c;
  reg [13:0] s1_diff;
  reg [13:0] s1_band_diff;
  reg [13:0] s1_gx;
  reg [12:0] s1_gy;
  reg [12:0] s1_tone;
  reg [12:0] s1_tol;
  reg [12:0] s1_edge;
  reg [15:0] s1_lim;
  reg [8:0]  s1_index;
  reg [7:0]  s1_band;
  reg        s1_exists, s1_ok, s1_begin, s1_pstart, s1_load, s1_last, s1_abandon;

  always @(posedge gclk) begin
    s1_c         <= c1;
    s1_diff      <= diff;
    s1_band_diff <= band_diff;
    s1_gx        <= gx;
    s1_gy        <= grad_cur[c1];
    s1_tone      <= tone;
    s1_tol       <= tol_active[13*tol_entry+:13];
    s1_edge      <= edge_active;
    s1_lim       <= lim_active[16*c1+:16];
    s1_index     <= cur_index;
    s1_band      <= cur_band;
    s1_pstart    <= cur_pstart;
  end

  always @(posedge gclk or negedge rst_n)
    if (!rst_n) begin
      s1_exists  <= 1'b0;
      s1_ok      <= 1'b0;
      s1_begin   <= 1'b0;
      s1_load    <= 1'b0;
      s1_last    <= 1'b0;
      s1_abandon <= 1'b0;
    end else begin
      s1_exists  <= cur_exists;
      s1_ok      <= cur_ok;
      s1_begin   <= cur_begin & (c1 == 2'd0);
      s1_load    <= cur_load;
      s1_last    <= cur_last & (c1 == 2'd3);
      s1_abandon <= cur_abandon & (c1 == 2'd3);
    end

  // stage 2: defect, streak sum, edge tests
  reg  [31:0] read_z0;
  reg  [31:0] read_z1;
  wire [31:0] read_pair = s1_c[1] ? read_z1 : read_z0;
  wire [15:0] z_read    = s1_c[0] ? read_pair[31:16] : read_pair[15:0];
  wire [15:0] z_old     = s1_band[7] ? 16'd0 : z_read;
  wire [16:0] z_sum     = {z_old[15], z_old} + {{3{s1_diff[13]}}, s1_diff};
  wire [15:0] z_sat     = (z_sum[16] == z_sum[15]) ? z_sum[15:0] :
                          (z_sum[16] ? 16'h8000 : 16'h7fff);
  wire [14:0] diff_wide = {s1_diff[13], s1_diff};
  wire [14:0] tol_wide  = {2'b00, s1_tol};
  wire [14:0] edge_wide = {2'b00, s1_edge};
  wire [14:0] gx_wide   = {s1_gx[13], s1_gx};
  wire [14:0] gy_wide   = {{2{s1_gy[12]}}, s1_gy};
  wire        defect    = ($signed(diff_wide) > $signed(tol_wide)) |
                          ($signed(diff_wide) < -$signed(tol_wide));

  reg [1:0]  s2_c;
  reg [13:0] s2_diff;
  reg [13:0] s2_band_diff;
  reg [12:0] s2_tone;
  reg [15:0] s2_z_old;
  reg [15:0] s2_z;
  reg        s2_defect;
  reg [15:0] s2_lim;
  reg        s2_x_pos, s2_x_neg, s2_y_pos, s2_y_neg;
  reg [8:0]  s2_index;
  reg [6:0]  s2_band;
  reg        s2_pstart;
  reg        s2_exists, s2_ok, s2_begin, s2_load, s2_last, s2_abandon;

  always @(posedge gclk) begin
    s2_c         <= s1_c;
    s2_diff      <= s1_diff;
    s2_band_diff <= s1_band_diff;
    s2_tone      <= s1_tone;
    s2_z_old     <= z_old;
    s2_z         <= z_sat;
    s2_defect    <= defect;
    s2_lim       <= s1_lim;
    s2_x_pos     <= $signed(gx_wide) >= $signed(edge_wide);
    s2_x_neg     <= $signed(gx_wide) <= -$signed(edge_wide);
    s2_y_pos     <= $signed(gy_wide) >= $signed(edge_wide);
    s2_y_neg     <= $signed(gy_wide) <= -$signed(edge_wide);
    s2_index     <= s1_index;
    s2_band      <= s1_band[6:0];
    s2_pstart    <= s1_pstart;
  end

  always @(posedge gclk or negedge rst_n)
    if (!rst_n) begin
      s2_exists  <= 1'b0;
      s2_ok      <= 1'b0;
      s2_begin   <= 1'b0;
      s2_load    <= 1'b0;
      s2_last    <= 1'b0;
      s2_abandon <= 1'b0;
    end else begin
      s2_exists  <= s1_exists;
      s2_ok      <= s1_ok;
      s2_begin   <= s1_begin;
      s2_load    <= s1_load;
      s2_last    <= s1_last;
      s2_abandon <= s1_abandon;
    end

  // stage 3: streak, records, counts
  wire [16:0] z_wide   = {s2_z[15], s2_z};
  wire [16:0] lim_wide = {1'b0, s2_lim};
  wire        streak   = ($signed(z_wide) > $signed(lim_wide)) |
                         ($signed(z_wide) < -$signed(lim_wide));
  wire        cell_good = s2_exists & s2_ok;
  wire        report    = cell_good & (s2_defect | streak);
  wire        count_def = report & s2_defect;
  wire        count_str = report & streak;

  reg [15:0] z_new [0:3];
  reg [15:0] defects;
  reg [15:0] streaks;
  reg        s3_begin;
  reg        s3_defect;
  reg        s3_streak;
  reg [15:0] band_index;
  reg        band_first;
  reg        in_band;

  reg        s3_report;
  reg [63:0] s3_record;

  always @(posedge gclk) begin
    s3_record <= {2'b01, s2_defect, streak, s2_c, s2_index, 4'd0, s2_tone,
                  {{2{s2_diff[13]}}, s2_diff}, s2_z};
    rec_a     <= s3_record;
    if (cell_good)
      z_new[s2_c] <= streak ? 16'd0 : s2_z;
    else
      z_new[s2_c] <= s2_z_old;
  end

  // counts lag the records by one advance
  wire [15:0] defects_now = defects + {15'd0, s3_defect};
  wire [15:0] streaks_now = streaks + {15'd0, s3_streak};

  always @(posedge gclk or negedge rst_n)
    if (!rst_n) begin
      rec_a_valid <= 1'b0;
      s3_report   <= 1'b0;
      s3_begin    <= 1'b0;
      s3_defect   <= 1'b0;
      s3_streak   <= 1'b0;
      defects     <= 16'd0;
      streaks     <= 16'd0;
      band_index  <= 16'd0;
      band_first  <= 1'b0;
      in_band     <= 1'b0;
    end else begin
      s3_report   <= report;
      rec_a_valid <= s3_report;
      s3_begin    <= s2_begin;
      s3_defect   <= count_def;
      s3_streak   <= count_str;
      if (s3_begin) begin
        defects <= {15'd0, s3_defect};
        streaks <= {15'd0, s3_streak};
      end else begin
        defects <= defects_now;
        streaks <= streaks_now;
      end
      if (s2_begin) begin
        band_index <= s2_pstart ? 16'd0 : band_index + 16'd1;
        band_first <= s2_pstart;
        in_band    <= 1'b1;
      end else if (s2_last | s2_abandon) begin
        in_band <= 1'b0;
      end
    end

  // band end: the record goes out with the last contributions, ahead of the next band's first cell
  reg        end_abandon;
  reg        end_band_1;
  reg        end_abandon_1;
  reg [15:0] end_index;
  reg        end_first;
  reg [15:0] carry_defects;
  reg [15:0] carry_streaks;
  reg        end_started;

  always @(posedge gclk or negedge rst_n)
    if (!rst_n) begin
      end_band     <= 1'b0;
      end_abandon  <= 1'b0;
      end_band_1    <= 1'b0;
      end_abandon_1 <= 1'b0;
      end_index    <= 16'd0;
      end_first    <= 1'b0;
      end_w        <= 4'd0;
      end_o        <= 2'd0;
      end_epoch    <= 1'b0;
      band_defects <= 16'd0;
      band_streaks <= 16'd0;
      carry_defects <= 16'd0;
      carry_streaks <= 16'd0;
      end_started   <= 1'b0;
      rec_b_valid  <= 1'b0;
      rec_b        <= 64'd0;
    end else begin
      end_band_1    <= s2_last;
      end_abandon_1 <= s2_abandon;
      end_band      <= end_band_1;
      end_abandon   <= end_abandon_1;
      if (s2_last | s2_abandon) begin
        end_index   <= (in_band | s2_begin) ? band_index : band_index + 16'd1;
        end_started <= in_band | s2_begin;
        end_first <= band_first;
        end_w     <= s2_band[3:0];
        end_o     <= s2_band[5:4];
        end_epoch <= s2_band[6];
      end

      // the register bank counts records at band records only, so an abandoned
      // band's records are handed on with the next band record
      if (end_band) begin
        band_defects  <= defects + carry_defects;
        band_streaks  <= streaks + carry_streaks;
        carry_defects <= 16'd0;
        carry_streaks <= 16'd0;
      end else if (end_abandon & end_started) begin
        carry_defects <= carry_defects + defects;
        carry_streaks <= carry_streaks + streaks;
      end

      rec_b_valid <= end_band | end_abandon;
      if (end_abandon)
        rec_b <= {2'b11, 14'd0, end_index, 32'd0};
      else if (end_band)
        rec_b <= {2'b10, end_first, end_w, end_o, cx, cy, 3'd0, end_index, defects, streaks};
    end

  // streak stores: colorants 0 and 1 in u_sram_0, 2 and 3 in u_sram_1
  reg       write_0;
  reg       write_1;
  reg [8:0] write_index_0;
  reg [8:0] write_index_1;

  always @(posedge gclk or negedge rst_n)
    if (!rst_n) begin
      write_0 <= 1'b0;
      write_1 <= 1'b0;
    end else begin
      write_0 <= (s2_c == 2'd1) & s2_exists;
      write_1 <= (s2_c == 2'd3) & s2_exists;
    end

  always @(posedge gclk) begin
    write_index_0 <= s2_index;
    write_index_1 <= s2_index;
  end

  wire        read_0 = (c0 == 2'd0);
  wire        read_1 = (c0 == 2'd2);
  wire [31:0] dout_0;
  wire [31:0] dout_1;

  hpv_sram_512x32 u_sram_0 (
    .clk     (clk),
    .advance (advance),
    .test_en (dft_scan_en),
    .csb     (!(read_0 | write_0)),
    .web     (!write_0),
    .wmask   (4'hf),
    .addr    (read_0 ? next_index : write_index_0),
    .din     ({z_new[1], z_new[0]}),
    .dout    (dout_0)
  );

  hpv_sram_512x32 u_sram_1 (
    .clk     (clk),
    .advance (advance),
    .test_en (dft_scan_en),
    .csb     (!(read_1 | write_1)),
    .web     (!write_1),
    .wmask   (4'hf),
    .addr    (read_1 ? cur_index : write_index_1),
    .din     ({z_new[3], z_new[2]}),
    .dout    (dout_1)
  );

  always @(posedge gclk) begin
    if (c0 == 2'd1)
      read_z0 <= dout_0;
    if (c0 == 2'd3)
      read_z1 <= dout_1;
  end

  // one-cycle pulses to the register bank
  always @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      band_done   <= 1'b0;
      commit_done <= 1'b0;
    end else begin
      band_done   <= advance & rec_b_valid & (rec_b[63:62] == 2'b10);
      commit_done <= advance & s2_begin & s2_load;
    end

  assign bal_valid = s2_exists & s2_ok;
  assign bal_diff  = s2_band_diff;
  assign bal_x_pos = s2_x_pos;
  assign bal_x_neg = s2_x_neg;
  assign bal_y_pos = s2_y_pos;
  assign bal_y_neg = s2_y_neg;
  assign bal_begin = s2_begin;
  assign bal_load  = s2_begin & s2_load;

endmodule
