module hpv_ed_lane_golden (
  input clk,
  input rst_n,
  input [7:0] pixel,
  input [4:0] tag,
  input [7:0] above,
  input [23:0] thresh,
  input [31:0] drop,
  input [19:0] weight,
  output reg [7:0] error,
  output reg [1:0] level,
  output reg [4:0] level_tag
);

  // active table, loaded by the band-start marker with load
  reg [23:0] thresh_active;
  reg [31:0] drop_active;
  reg [19:0] weight_active;

  wire load_now = tag[4] & tag[3] & tag[1];

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      thresh_active <= 24'hc08040;
      drop_active <= 32'hffaa5500;
      weight_active <= {5'd1, 5'd5, 5'd3, 5'd7};
    end else if (load_now) begin
      thresh_active <= thresh;
      drop_active <= drop;
      weight_active <= weight;
    end
  end

  // pre-stage: pixel plus the two row-above terms that come from registers
  reg signed [9:0] base;
  reg [7:0] above_delayed;
  reg [4:0] stage_tag;

  wire [9:0] weight_next = load_now ? weight[19:10] : weight_active[19:10];
  wire signed [5:0] weight_up = {1'b0, weight_next[4:0]};
  wire signed [5:0] weight_up_left = {1'b0, weight_next[9:5]};

  wire signed [7:0] up_error = above;
  wire signed [7:0] up_left_error = tag[3] ? 8'sd0 : above_delayed;
  wire signed [11:0] up_product = weight_up * up_error;
  wire signed [11:0] up_left_product = weight_up_left * up_left_error;
  wire signed [7:0] up_term = up_product[11:4];
  wire signed [7:0] up_left_term = up_left_product[11:4];
  wire signed [9:0] base_next = $signed({2'b00, pixel}) + up_term + up_left_term;

  always @(posedge clk) begin
    base <= base_next;
    above_delayed <= above;
  end

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      stage_tag <= 5'd0;
    else
      stage_tag <= tag;
  end

  // loop stage: in-row and up-right terms close here
  wire signed [5:0] weight_right = {1'b0, weight_active[4:0]};
  wire signed [5:0] weight_up_right = {1'b0, weight_active[9:5]};
  wire signed [7:0] in_row_error = stage_tag[3] ? 8'sd0 : error;
  wire signed [7:0] up_right_error = stage_tag[0] ? 8'sd0 : above;
  wire signed [11:0] in_row_product = weight_right * in_row_error;
  wire signed [11:0] up_right_product = weight_up_right * up_right_error;
  wire signed [7:0] in_row_term = in_row_product[11:4];
  wire signed [7:0] up_right_term = up_right_product[11:4];
  wire signed [10:0] sum = base + in_row_term + up_right_term;

  wire reach_1 = sum >= $signed({3'b000, thresh_active[7:0]});
  wire reach_2 = sum >= $signed({3'b000, thresh_active[15:8]});
  wire reach_3 = sum >= $signed({3'b000, thresh_active[23:16]});
  wire [1:0] level_next = reach_1 + reach_2 + reach_3;

  wire [7:0] drop_level = drop_active[8 * level_next +: 8];
  wire signed [11:0] residual = sum - $signed({4'b0000, drop_level});
  wire [7:0] error_next = residual > 12'sd127 ? 8'h7f : residual < -12'sd128 ? 8'h80 : residual[7:0];

  // invalid beats leave the error and level alone
  always @(posedge clk) begin
    if (stage_tag[4]) begin
      error <= error_next;
      level <= level_next;
    end
  end

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      level_tag <= 5'd0;
    else
      level_tag <= stage_tag;
  end

endmodule
