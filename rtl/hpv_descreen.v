module hpv_descreen (
  input              clk,
  input              rst_n,
  input              advance,
  input              dft_scan_en,
  input      [31:0]  level,
  input      [4:0]   level_tag,
  input      [127:0] drop,
  input      [127:0] scan,
  input              scan_ok,
  input      [5:0]   scan_tag,
  input      [11:0]  scan_col,
  input      [7:0]   scan_band,
  output     [47:0]  q_ch,
  output     [47:0]  q_nh,
  output     [47:0]  q_cs,
  output     [47:0]  q_ns,
  output     [47:0]  q_nh_band,
  output     [47:0]  q_ns_band,
  output reg         slot_exists,
  output reg         slot_ok,
  output reg [8:0]   slot_index,
  output reg         slot_begin,
  output reg         slot_pstart,
  output reg         slot_load,
  output reg         slot_last,
  output reg         slot_abandon,
  output reg [7:0]   slot_band,
  output     [1:0]   phase
);

  wire gclk;

  hpv_clock_gate u_clock_gate (
    .clk     (clk),
    .en      (advance),
    .test_en (dft_scan_en),
    .gclk    (gclk)
  );

  integer i;
  genvar r, c, k, s;

  // deskew: rows 0 to 2 wait for row 3
  wire [7:0] row_level [0:3];

  generate
    for (r = 0; r < 4; r = r + 1) begin : g_row_level
      for (c = 0; c < 4; c = c + 1) begin : g_colorant
        assign row_level[r][2*c+1:2*c] = level[8*c+2*r+1:8*c+2*r];
      end
    end
  endgenerate

  reg [7:0] skew0 [0:5];
  reg [7:0] skew1 [0:3];
  reg [7:0] skew2 [0:1];

  always @(posedge gclk) begin
    skew0[0] <= row_level[0];
    skew1[0] <= row_level[1];
    skew2[0] <= row_level[2];
    for (i = 1; i < 6; i = i + 1)
      skew0[i] <= skew0[i-1];
    for (i = 1; i < 4; i = i + 1)
      skew1[i] <= skew1[i-1];
    skew2[1] <= skew2[0];
  end

  wire [7:0] aligned [0:3];

  assign aligned[0] = skew0[5];
  assign aligned[1] = skew1[3];
  assign aligned[2] = skew2[1];
  assign aligned[3] = row_level[3];

  // drop-value map with the band's own table
  reg  [127:0] drop_active;
  reg  [127:0] halftone;
  wire         level_valid = level_tag[4];
  wire         table_load  = level_tag[4] & level_tag[3] & level_tag[1];
  wire [127:0] drop_used   = table_load ? drop : drop_active;
  wire [127:0] mapped;

  generate
    for (r = 0; r < 4; r = r + 1) begin : g_map_row
      for (c = 0; c < 4; c = c + 1) begin : g_map_colorant
        wire [1:0] value = aligned[r][2*c+1:2*c];
        assign mapped[32*r+8*c+7:32*r+8*c] = drop_used[32*c+8*value+:8];
      end
    end
  endgenerate

  always @(posedge gclk or negedge rst_n)
    if (!rst_n)
      drop_active <= {4{32'hffaa5500}};
    else
      drop_active <= drop_used;

  always @(posedge gclk) begin
    if (level_valid)
      halftone <= mapped;
    else
      halftone <= 128'd0;
  end

  // column sums, first half: k = 4 * image + colorant
  reg [9:0]  part_c2 [0:7];
  reg [9:0]  part_c1 [0:7];
  reg [9:0]  part_n2 [0:7];
  reg [9:0]  part_n1 [0:7];
  reg [5:0]  tag_1;
  reg        ok_1;
  reg [11:0] col_1;
  reg [7:0]  band_1;

  generate
    for (k = 0; k < 8; k = k + 1) begin : g_part
      wire [9:0] a = {2'b00, (k < 4) ? halftone[8*(k%4)+:8]    : scan[8*(k%4)+:8]};
      wire [9:0] b = {2'b00, (k < 4) ? halftone[32+8*(k%4)+:8] : scan[32+8*(k%4)+:8]};
      wire [9:0] e = {2'b00, (k < 4) ? halftone[64+8*(k%4)+:8] : scan[64+8*(k%4)+:8]};
      wire [9:0] d = {2'b00, (k < 4) ? halftone[96+8*(k%4)+:8] : scan[96+8*(k%4)+:8]};
      always @(posedge gclk) begin
        part_c2[k] <= {a[8:0], 1'b0} + e;
        part_c1[k] <= {b[8:0], 1'b0} + b + d;
        part_n2[k] <= {d[8:0], 1'b0} + b;
        part_n1[k] <= {e[8:0], 1'b0} + e + a;
      end
    end
  endgenerate

  always @(posedge gclk or negedge rst_n)
    if (!rst_n) begin
      tag_1  <= 6'd0;
      ok_1   <= 1'b0;
      col_1  <= 12'd0;
      band_1 <= 8'd0;
    end else begin
      tag_1  <= scan_tag;
      ok_1   <= scan_ok;
      col_1  <= scan_col;
      band_1 <= scan_band;
    end

  // column sums: s = 2k for C, 2k + 1 for N
  reg [11:0] single [0:15];
  reg [5:0]  tag_2;
  reg        ok_2;
  reg [11:0] col_2;
  reg [7:0]  band_2;
  reg [3:0]  phase_2;
  reg        edge_2;

  wire [1:0] phase_1 = col_1[1:0] + 2'd2;

  generate
    for (k = 0; k < 8; k = k + 1) begin : g_column
      always @(posedge gclk) begin
        single[2*k]   <= {part_c2[k], 1'b0} + {2'b00, part_c1[k]};
        single[2*k+1] <= {part_n2[k], 1'b0} + {2'b00, part_n1[k]};
      end
    end
  endgenerate

  // each image and colorant has its own decoded copy of the tent phase, edge
  // and start flags: one copy drives about a thousand selects, and its buffer
  // tree and decode do not fit in front of the tent adders
  reg [7:0] rise_one;
  reg [7:0] rise_two;
  reg [7:0] rise_four;
  reg [7:0] rise_three;
  reg [7:0] fall_four;
  reg [7:0] fall_two;
  reg [7:0] fall_one;
  reg [7:0] fall_three;
  reg [7:0] fresh;

  wire [3:0] weight_1 = 4'b0001 << phase_1;
  wire       inside_1 = (col_1[11:1] != 11'd0);
  wire       start_1  = tag_1[4] & tag_1[3];

  always @(posedge gclk or negedge rst_n)
    if (!rst_n) begin
      tag_2      <= 6'd0;
      ok_2       <= 1'b0;
      col_2      <= 12'd0;
      band_2     <= 8'd0;
      phase_2    <= 4'b0100;
      edge_2     <= 1'b1;
      rise_one   <= 8'd0;
      rise_two   <= 8'hff;
      rise_four  <= 8'd0;
      rise_three <= 8'hff;
      fall_four  <= 8'd0;
      fall_two   <= 8'd0;
      fall_one   <= 8'd0;
      fall_three <= 8'd0;
      fresh      <= 8'd0;
    end else begin
      tag_2      <= tag_1;
      ok_2       <= ok_1;
      col_2      <= col_1;
      band_2     <= band_1;
      phase_2    <= weight_1;
      edge_2     <= !inside_1;
      rise_one   <= {8{weight_1[0]}};
      rise_two   <= {8{weight_1[1] | weight_1[2]}};
      rise_four  <= {8{weight_1[3]}};
      rise_three <= {8{weight_1[2]}};
      fall_four  <= {8{weight_1[0] & inside_1}};
      fall_two   <= {8{(weight_1[1] | weight_1[2]) & inside_1}};
      fall_one   <= {8{weight_1[3] & inside_1}};
      fall_three <= {8{weight_1[1] & inside_1}};
      fresh      <= {8{weight_1[0] | start_1}};
    end

  // tent: column x feeds cell a rising and cell a - 1 falling, p = (x + 2) mod 4
  wire       in_valid   = tag_2[4];
  wire       in_start   = tag_2[4] & tag_2[3];
  wire       group_open = phase_2[0];
  wire       restart    = group_open | in_start;
  wire       edge_cols  = edge_2;
  wire       col_good   = !in_valid | ok_2;

  // the rise starts from 8, the rounding term of q, and the cell sum takes
  // over the finished rise at each group start, so q needs no adder of its own
  reg [14:0] rise     [0:15];
  reg [15:0] cell_sum [0:15];
  reg [11:0] cell_q   [0:15];

  generate
    for (s = 0; s < 16; s = s + 1) begin : g_tent
      localparam  K          = s / 2;
      wire        opening    = rise_one[K];
      wire [14:0] one        = {3'd0, single[s]};
      wire [14:0] two        = {2'd0, single[s], 1'b0};
      wire [14:0] four       = {1'b0, single[s], 2'b00};

      // weights 1, 2, 3, 4 rising and 4, 3, 2, 1 falling, each 3 as 2 + 1
      wire [14:0] rise_main  = ({15{rise_one[K]}} & one) | ({15{rise_two[K]}} & two) | ({15{rise_four[K]}} & four);
      wire [14:0] rise_rest  = {15{rise_three[K]}} & one;
      wire [14:0] fall_main  = ({15{fall_four[K]}} & four) | ({15{fall_two[K]}} & two) | ({15{fall_one[K]}} & one);
      wire [14:0] fall_rest  = {15{fall_three[K]}} & one;

      always @(posedge gclk) begin
        rise[s]     <= (fresh[K] ? 15'd8 : rise[s]) + rise_main + rise_rest;
        cell_sum[s] <= (opening ? {1'b0, rise[s]} : cell_sum[s]) + {1'b0, fall_main} + {1'b0, fall_rest};
        if (opening)
          cell_q[s] <= cell_sum[s][15:4];
      end
    end
  endgenerate

  // cell validity and bookkeeping
  reg        rise_ok;
  reg        fall_ok;
  reg        rise_ok_done;
  reg        mark_valid;
  reg        mark_last;
  reg [8:0]  mark_index;
  reg [7:0]  mark_band;
  reg        begin_pend;
  reg        begin_pstart;
  reg        begin_load;
  reg        abandon_pend;
  reg        abandon_begin;
  reg        abandon_pstart;
  reg        abandon_load;
  reg [1:0]  col_3;

  wire first_cell = mark_valid & (mark_index == 9'd0);
  wire begin_used = group_open & !abandon_pend & first_cell;

  always @(posedge gclk or negedge rst_n)
    if (!rst_n) begin
      rise_ok        <= 1'b1;
      fall_ok        <= 1'b1;
      rise_ok_done   <= 1'b1;
      mark_valid     <= 1'b0;
      mark_last      <= 1'b0;
      mark_index     <= 9'd0;
      mark_band      <= 8'd0;
      begin_pend     <= 1'b0;
      begin_pstart   <= 1'b0;
      begin_load     <= 1'b0;
      abandon_pend   <= 1'b0;
      abandon_begin  <= 1'b0;
      abandon_pstart <= 1'b0;
      abandon_load   <= 1'b0;
      col_3          <= 2'd0;
      slot_exists    <= 1'b0;
      slot_ok        <= 1'b0;
      slot_index     <= 9'd0;
      slot_begin     <= 1'b0;
      slot_pstart    <= 1'b0;
      slot_load      <= 1'b0;
      slot_last      <= 1'b0;
      slot_abandon   <= 1'b0;
      slot_band      <= 8'd0;
    end else begin
      col_3   <= col_2[1:0];
      rise_ok <= (restart | rise_ok) & col_good;
      fall_ok <= (group_open | fall_ok) & (edge_cols | col_good);

      // cell j is named by its column 4j + 3
      if (phase_2[1]) begin
        mark_valid <= in_valid;
        mark_last  <= in_valid & tag_2[0];
        mark_index <= col_2[10:2];
        mark_band  <= band_2;
      end

      if (group_open) begin
        rise_ok_done <= rise_ok;
        slot_exists  <= mark_valid & !abandon_pend;
        slot_ok      <= rise_ok_done & fall_ok;
        slot_index   <= mark_index;
        slot_last    <= mark_last & !abandon_pend;
        slot_band    <= mark_band;
        slot_abandon <= abandon_pend;
        slot_begin   <= abandon_pend ? abandon_begin : (begin_pend & first_cell);
        slot_pstart  <= abandon_pend ? abandon_pstart : begin_pstart;
        slot_load    <= abandon_pend ? abandon_load : begin_load;
      end

      // a band start rides on its cell 0, or on the abandon slot of its own band;
      // a band that starts behind an abandon marker keeps its start for its cell 0
      if (in_start) begin
        begin_pend   <= 1'b1;
        begin_pstart <= tag_2[2];
        begin_load   <= tag_2[1];
      end else if (tag_2[5] | begin_used) begin
        begin_pend <= 1'b0;
      end

      if (tag_2[5]) begin
        abandon_pend   <= 1'b1;
        abandon_begin  <= begin_pend & !begin_used;
        abandon_pstart <= begin_pstart;
        abandon_load   <= begin_load;
      end else if (group_open) begin
        abandon_pend <= 1'b0;
      end
    end

  // kept sums of the previous band: read at p = 3, write at p = 1
  wire        read_now  = phase_2[3];
  wire        write_now = phase_2[1] & slot_exists;
  wire [8:0]  address   = read_now ? mark_index : slot_index;
  wire [95:0] write_data;
  wire [95:0] read_data;
  reg  [95:0] kept_raw;

  generate
    for (k = 0; k < 8; k = k + 1) begin : g_pack
      assign write_data[12*k+11:12*k] = cell_q[2*k+1];
    end
  endgenerate

  wire select_n = !(read_now | write_now);
  wire write_n  = !write_now;

  hpv_sram_512x32 u_sram_0 (
    .clk     (clk),
    .advance (advance),
    .test_en (dft_scan_en),
    .csb     (select_n),
    .web     (write_n),
    .wmask   (4'hf),
    .addr    (address),
    .din     (write_data[31:0]),
    .dout    (read_data[31:0])
  );

  hpv_sram_512x32 u_sram_1 (
    .clk     (clk),
    .advance (advance),
    .test_en (dft_scan_en),
    .csb     (select_n),
    .web     (write_n),
    .wmask   (4'hf),
    .addr    (address),
    .din     (write_data[63:32]),
    .dout    (read_data[63:32])
  );

  hpv_sram_512x32 u_sram_2 (
    .clk     (clk),
    .advance (advance),
    .test_en (dft_scan_en),
    .csb     (select_n),
    .web     (write_n),
    .wmask   (4'hf),
    .addr    (address),
    .din     (write_data[95:64]),
    .dout    (read_data[95:64])
  );

  always @(posedge gclk)
    if (group_open)
      kept_raw <= read_data;

  wire [95:0] kept = slot_band[7] ? 96'd0 : kept_raw;

  generate
    for (c = 0; c < 4; c = c + 1) begin : g_out
      assign q_ch[12*c+11:12*c] = cell_q[2*c];
      assign q_cs[12*c+11:12*c] = cell_q[2*(4+c)];
      assign q_nh[12*c+11:12*c] = kept[12*c+11:12*c];
      assign q_ns[12*c+11:12*c] = kept[12*(4+c)+11:12*(4+c)];
      assign q_nh_band[12*c+11:12*c] = cell_q[2*c+1];
      assign q_ns_band[12*c+11:12*c] = cell_q[2*(4+c)+1];
    end
  endgenerate

  assign phase = col_3 + 2'd2;

endmodule
