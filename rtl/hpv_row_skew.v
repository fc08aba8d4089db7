module hpv_row_skew (
  input          clk,
  input          rst_n,
  input          advance,
  input          dft_scan_en,
  input  [127:0] beat,
  input  [4:0]   tag_in,
  output [127:0] pixel,
  output [79:0]  tag
);

  wire gclk;

  hpv_clock_gate u_clock_gate (
    .clk     (clk),
    .en      (advance),
    .test_en (dft_scan_en),
    .gclk    (gclk)
  );

  reg [127:0] head;
  reg [31:0]  row1 [0:1];
  reg [31:0]  row2 [0:3];
  reg [31:0]  row3 [0:5];

  integer i;

  // row r trails row 0 by 2r advances
  always @(posedge gclk) begin
    head    <= beat;
    row1[0] <= head[63:32];
    row2[0] <= head[95:64];
    row3[0] <= head[127:96];
    row1[1] <= row1[0];
    for (i = 1; i < 4; i = i + 1)
      row2[i] <= row2[i-1];
    for (i = 1; i < 6; i = i + 1)
      row3[i] <= row3[i-1];
  end

  // One tag line per colorant, so that the valid bit of a beat fans out to
  // four lanes and not to all sixteen.
  genvar c;
  generate
    for (c = 0; c < 4; c = c + 1) begin : g_tag
      reg [4:0] head_tag;
      reg [4:0] tag_line [0:5];
      integer k;

      always @(posedge gclk or negedge rst_n)
        if (!rst_n) begin
          head_tag <= 5'd0;
          for (k = 0; k < 6; k = k + 1)
            tag_line[k] <= 5'd0;
        end else begin
          head_tag    <= tag_in;
          tag_line[0] <= head_tag;
          for (k = 1; k < 6; k = k + 1)
            tag_line[k] <= tag_line[k-1];
        end

      assign tag[20*c+19:20*c] = {tag_line[5], tag_line[3], tag_line[1], head_tag};
    end
  endgenerate

  // colorant c takes byte c of every row
  generate
    for (c = 0; c < 4; c = c + 1) begin : g_colorant
      assign pixel[32*c+31:32*c] = {row3[5][8*c+7:8*c], row2[3][8*c+7:8*c],
                                    row1[1][8*c+7:8*c], head[8*c+7:8*c]};
    end
  endgenerate


endmodule
