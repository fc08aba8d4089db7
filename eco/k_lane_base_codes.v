// K lane fed only the in-row weight codes that the register bank sends with RND at 0 (0 to 16)
module hpv_ed_lane_base_codes (
  input clk,
  input rst_n,
  input [7:0] pixel,
  input [4:0] tag,
  input [7:0] above,
  input [23:0] thresh,
  input [31:0] drop,
  input [19:0] weight,
  output [7:0] error,
  output [1:0] level,
  output [4:0] level_tag
);

  wire [4:0] in_row_code = weight[4] ? 5'd16 : weight[4:0];

  hpv_ed_lane #(.IN_ROW_CARRY(1)) u_lane (
    .clk       (clk),
    .rst_n     (rst_n),
    .pixel     (pixel),
    .tag       (tag),
    .above     (above),
    .thresh    (thresh),
    .drop      (drop),
    .weight    ({weight[19:5], in_row_code}),
    .error     (error),
    .level     (level),
    .level_tag (level_tag)
  );

endmodule
