module hpv_align (
  input             clk,
  input             rst_n,
  input             advance,
  input             dft_scan_en,
  input             bal_valid,
  input      [13:0] bal_diff,
  input             bal_x_pos,
  input             bal_x_neg,
  input             bal_y_pos,
  input             bal_y_neg,
  input             bal_begin,
  input             bal_load,
  input             end_band,
  input      [3:0]  end_w,
  input      [1:0]  end_o,
  input             end_epoch,
  input      [23:0] bal_lim,
  input             freeze,
  input             band_flush,
  input             band_pop,
  input             epoch,
  output     [1:0]  cx,
  output     [1:0]  cy,
  output     [3:0]  queue_w,
  output     [1:0]  queue_o,
  output reg [1:0]  dma_row_offset,
  output reg        dma_row_offset_valid,
  output reg [3:0]  state_w,
  output reg [1:0]  state_o,
  output reg [23:0] bal_x,
  output reg [23:0] bal_y
);

  wire gclk;

  hpv_clock_gate u_clock_gate (
    .clk     (clk),
    .en      (advance),
    .test_en (dft_scan_en),
    .gclk    (gclk)
  );

  // edge balances: a band's sum never leaves 25 bits (512 x 4 x 6376), so it
  // saturates to 24 bits only at the band end
  reg  [24:0] sum_x;
  reg  [24:0] sum_y;
  reg  [23:0] limit;
  reg         below_ok;
  reg         above_ok;

  wire        add_x   = bal_valid & (bal_x_pos ^ bal_x_neg);
  wire        add_y   = bal_valid & (bal_y_pos ^ bal_y_neg);
  wire [24:0] diff_x  = {{11{bal_diff[13]}}, bal_diff} ^ {25{bal_x_neg}};
  wire [24:0] diff_y  = {{11{bal_diff[13]}}, bal_diff} ^ {25{bal_y_neg}};
  reg  [24:0] term_x;
  reg  [24:0] term_y;
  reg         carry_x;
  reg         carry_y;
  reg         restart;

  wire [24:0] base_x  = restart ? 25'd0 : sum_x;
  wire [24:0] base_y  = restart ? 25'd0 : sum_y;
  wire [24:0] next_x  = base_x + term_x + {24'd0, carry_x};
  wire [24:0] next_y  = base_y + term_y + {24'd0, carry_y};

  function [23:0] saturate;
    input [24:0] value;
    saturate = (value[24] == value[23]) ? value[23:0] :
               (value[24] ? 24'h800000 : 24'h7fffff);
  endfunction

  // the limit is taken at the marker and applied one advance later, after
  // the band before it has used the old one; beyond the saturated range it is never crossed
  reg [23:0] limit_next;
  reg        limit_due;

  always @(posedge gclk)
    if (bal_load)
      limit_next <= bal_lim;

  always @(posedge gclk or negedge rst_n)
    if (!rst_n) begin
      limit_due <= 1'b0;
      limit     <= 24'd256;
      below_ok  <= 1'b1;
      above_ok  <= 1'b1;
    end else begin
      limit_due <= bal_load;
      if (limit_due) begin
        limit    <= limit_next;
        below_ok <= limit_next <= 24'h800000;
        above_ok <= limit_next < 24'h7fffff;
      end
    end

  // terms are registered first, so sums settle one advance after the compare's last cell
  always @(posedge gclk or negedge rst_n)
    if (!rst_n) begin
      term_x  <= 25'd0;
      term_y  <= 25'd0;
      carry_x <= 1'b0;
      carry_y <= 1'b0;
      restart <= 1'b0;
      sum_x   <= 25'd0;
      sum_y   <= 25'd0;
    end else begin
      term_x  <= add_x ? diff_x : 25'd0;
      term_y  <= add_y ? diff_y : 25'd0;
      carry_x <= add_x & bal_x_neg;
      carry_y <= add_y & bal_y_neg;
      restart <= bal_begin;
      sum_x   <= next_x;
      sum_y   <= next_y;
    end

  // corrections of the band just ended; sum < -limit is sum <= ~limit
  wire [24:0] limit_not = {1'b1, ~limit};
  wire [1:0] corr_x = freeze ? 2'b00 :
                      (below_ok & ($signed(sum_x) <= $signed(limit_not))) ? 2'b01 :
                      (above_ok & ($signed(sum_x) > $signed({1'b0, limit}))) ? 2'b11 : 2'b00;
  wire [1:0] corr_y = freeze ? 2'b00 :
                      (below_ok & ($signed(sum_y) <= $signed(limit_not))) ? 2'b01 :
                      (above_ok & ($signed(sum_y) > $signed({1'b0, limit}))) ? 2'b11 : 2'b00;

  reg [1:0] corr_x_band;
  reg [1:0] corr_y_band;
  reg       offsets_due;
  reg [3:0] band_w;
  reg [1:0] band_o;
  reg       band_epoch;

  always @(posedge gclk or negedge rst_n)
    if (!rst_n) begin
      corr_x_band <= 2'b00;
      corr_y_band <= 2'b00;
      bal_x       <= 24'd0;
      bal_y       <= 24'd0;
      offsets_due <= 1'b0;
      band_w      <= 4'd0;
      band_o      <= 2'd0;
      band_epoch  <= 1'b0;
    end else begin
      offsets_due <= end_band;
      if (end_band) begin
        corr_x_band <= corr_x;
        corr_y_band <= corr_y;
        bal_x      <= saturate(sum_x);
        bal_y      <= saturate(sum_y);
        band_w     <= end_w;
        band_o     <= end_o;
        band_epoch <= end_epoch;
      end
    end

  // offsets for the band after next
  wire [4:0] w_sum  = {band_w[3], band_w} + {{3{corr_x_band[1]}}, corr_x_band};
  wire [3:0] w_next = ($signed(w_sum) > 5'sd4)  ? 4'd4 :
                      ($signed(w_sum) < -5'sd4) ? 4'hc : w_sum[3:0];
  wire [1:0] o_next = ((corr_y_band == 2'b01) & (band_o != 2'd3)) ? band_o + 2'd1 :
                      ((corr_y_band == 2'b11) & (band_o != 2'd0)) ? band_o - 2'd1 : band_o;

  // window queue: entries for the next two bands of the page
  reg  [5:0] queue [0:1];
  reg        queue_rd;
  reg        queue_wr;
  wire       push = offsets_due & (band_epoch == epoch);

  always @(posedge gclk)
    if (push)
      queue[queue_wr] <= {o_next, w_next};

  always @(posedge gclk or negedge rst_n)
    if (!rst_n) begin
      queue_rd <= 1'b0;
      queue_wr <= 1'b0;
      state_w  <= 4'd0;
      state_o  <= 2'd0;
    end else begin
      if (band_flush) begin
        queue_rd <= 1'b0;
        queue_wr <= 1'b0;
      end else begin
        if (push)
          queue_wr <= !queue_wr;
        if (band_pop)
          queue_rd <= !queue_rd;
      end
      if (offsets_due) begin
        state_w <= w_next;
        state_o <= o_next;
      end
    end

  assign cx = corr_x;
  assign cy = corr_y;

  assign queue_w = queue[queue_rd][3:0];
  assign queue_o = queue[queue_rd][5:4];

  // row offset request, one core cycle
  always @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      dma_row_offset       <= 2'd0;
      dma_row_offset_valid <= 1'b0;
    end else begin
      dma_row_offset_valid <= advance & offsets_due;
      if (advance & offsets_due)
        dma_row_offset <= o_next;
    end

endmodule
