module hpv_cam_window (
  input              clk,
  input              rst_n,
  input              advance,
  input              dft_scan_en,
  input      [127:0] beat,
  input      [5:0]   tag_in,
  input      [3:0]   init_w,
  input      [1:0]   init_o,
  input      [3:0]   queue_w,
  input      [1:0]   queue_o,
  output reg [127:0] scan,
  output reg         scan_ok,
  output reg [5:0]   scan_tag,
  output reg [11:0]  scan_col,
  output reg [7:0]   scan_band,
  output reg         band_flush,
  output reg         band_pop,
  output reg         epoch
);

  wire gclk;

  hpv_clock_gate u_clock_gate (
    .clk     (clk),
    .en      (advance),
    .test_en (dft_scan_en),
    .gclk    (gclk)
  );

  reg [127:0] tap     [0:12];
  reg [5:0]   tap_tag [0:8];
  reg [11:0]  col;
  reg [3:0]   window;
  reg [1:0]   row_offset;
  reg         first_band;
  reg [1:0]   band_count;

  integer i;

  // delay line
  always @(posedge gclk) begin
    tap[0] <= beat;
    for (i = 1; i < 13; i = i + 1)
      tap[i] <= tap[i-1];
  end

  always @(posedge gclk or negedge rst_n)
    if (!rst_n) begin
      for (i = 0; i < 9; i = i + 1)
        tap_tag[i] <= 6'd0;
    end else begin
      tap_tag[0] <= tag_in;
      for (i = 1; i < 9; i = i + 1)
        tap_tag[i] <= tap_tag[i-1];
    end

  // band offsets switch when column 0 moves to tap 8
  wire band_start = tap_tag[7][4] & tap_tag[7][3];
  wire page_start = band_start & tap_tag[7][2];

  always @(posedge gclk or negedge rst_n)
    if (!rst_n) begin
      col        <= 12'd0;
      window     <= 4'd0;
      row_offset <= 2'd0;
      first_band <= 1'b0;
      band_count <= 2'd0;
      epoch      <= 1'b0;
      band_flush <= 1'b0;
      band_pop   <= 1'b0;
    end else begin
      band_flush <= page_start;
      band_pop   <= band_start & !page_start & (band_count == 2'd2);
      if (band_start)
        col <= 12'd0;
      else
        col <= col + 12'd1;
      if (page_start) begin
        window     <= init_w;
        row_offset <= init_o;
        first_band <= 1'b1;
        band_count <= 2'd1;
        epoch      <= !epoch;
      end else if (band_start) begin
        first_band <= 1'b0;
        if (band_count == 2'd2) begin
          window     <= queue_w;
          row_offset <= queue_o;
        end else begin
          window     <= init_w;
          row_offset <= init_o;
          band_count <= 2'd2;
        end
      end
    end

  // scan column col + w of the same band
  wire [13:0] position  = {2'b00, col} + {{10{window[3]}}, window};
  wire        column_ok = tap_tag[8][4] & (position < 14'd2048);

  reg [127:0] selected;

  always @(*)
    case (window)
      4'd4:    selected = tap[4];
      4'd3:    selected = tap[5];
      4'd2:    selected = tap[6];
      4'd1:    selected = tap[7];
      4'd0:    selected = tap[8];
      4'hf:    selected = tap[9];
      4'he:    selected = tap[10];
      4'hd:    selected = tap[11];
      default: selected = tap[12];
    endcase

  always @(posedge gclk)
    if (column_ok)
      scan <= selected;
    else
      scan <= 128'd0;

  always @(posedge gclk or negedge rst_n)
    if (!rst_n) begin
      scan_ok   <= 1'b0;
      scan_tag  <= 6'd0;
      scan_col  <= 12'd0;
      scan_band <= 8'd0;
    end else begin
      scan_ok   <= column_ok;
      scan_tag  <= tap_tag[8];
      scan_col  <= col;
      scan_band <= {first_band, epoch, row_offset, window};
    end

endmodule
