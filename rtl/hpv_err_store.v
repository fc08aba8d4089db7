module hpv_err_store (
  input clk,
  input core_clk,
  input advance,
  input dft_scan_en,
  input rst_n,
  input [4:0] tag_in,
  input [4:0] tag_out,
  input [7:0] error_in,
  output [7:0] above
);

  // column of the beat entering lane 0
  reg [10:0] read_column_next;
  reg page_first;

  wire in_valid = tag_in[4];
  wire in_start = tag_in[4] & tag_in[3];
  wire [10:0] read_column = in_start ? 11'd0 : read_column_next;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_column_next <= 11'd0;
      page_first <= 1'b1;
    end else if (in_valid) begin
      read_column_next <= read_column + 11'd1;
      if (in_start)
        page_first <= tag_in[2];
    end
  end

  // column of the beat in lane 3's loop stage, and its last three errors
  reg [10:0] write_column_next;
  reg [23:0] collect;

  wire out_valid = tag_out[4];
  wire [10:0] write_column = tag_out[3] ? 11'd0 : write_column_next;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      write_column_next <= 11'd0;
    else if (out_valid)
      write_column_next <= write_column + 11'd1;
  end

  always @(posedge clk) begin
    if (out_valid)
      collect <= {error_in, collect[23:8]};
  end

  // one write after column 4w+3; the read of word w+1 goes at column 4w
  // and waits one beat when the write has the edge
  reg read_late;
  reg read_issued;

  wire write_now = out_valid & (write_column[1:0] == 2'd3);
  wire read_due = in_valid & ((read_column[1:0] == 2'd0) | read_late);
  wire read_now = read_due & ~write_now;
  wire [8:0] read_word = read_column[10:2] + 9'd1;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_late <= 1'b0;
      read_issued <= 1'b0;
    end else begin
      if (read_due)
        read_late <= write_now;
      read_issued <= read_now;
    end
  end

  wire [31:0] read_data;

  hpv_sram_512x32 u_sram (
    .clk(core_clk),
    .advance(advance),
    .test_en(dft_scan_en),
    .csb(~(read_now | write_now)),
    .web(~write_now),
    .wmask(4'hf),
    .addr(write_now ? write_column[10:2] : read_word),
    .din({error_in, collect}),
    .dout(read_data)
  );

  // row above for lane 0, one column per beat
  reg [31:0] word_next;
  reg [31:0] row_above;

  always @(posedge clk) begin
    if (read_issued)
      word_next <= read_data;
  end

  always @(posedge clk) begin
    if (in_valid) begin
      if (in_start)
        row_above <= {8'd0, word_next[31:8]};
      else if (read_column[1:0] == 2'd3)
        row_above <= word_next;
      else
        row_above <= {8'd0, row_above[31:8]};
    end
  end

  wire above_zero = in_start ? tag_in[2] : page_first;
  wire [7:0] above_stored = in_start ? word_next[7:0] : row_above[7:0];

  assign above = above_zero ? 8'd0 : above_stored;

endmodule
