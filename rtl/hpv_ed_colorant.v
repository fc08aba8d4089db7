module hpv_ed_colorant #(parameter ROWS_IN_FLIGHT = 4, parameter IN_ROW_CARRY = 0) (
  input clk,
  input rst_n,
  input advance,
  input dft_scan_en,
  input [31:0] pixel,
  input [19:0] tag,
  input [23:0] thresh,
  input [31:0] drop,
  input [19:0] weight,
  output [7:0] level,
  output [19:0] level_tag
);

  wire gated_clk;

  hpv_clock_gate u_clock_gate (
    .clk(clk),
    .en(advance),
    .test_en(dft_scan_en),
    .gclk(gated_clk)
  );

  // error of each row, and the row above row 0
  wire [31:0] error;
  wire [7:0] above_first;

  hpv_err_store u_err_store (
    .clk(gated_clk),
    .core_clk(clk),
    .advance(advance),
    .dft_scan_en(dft_scan_en),
    .rst_n(rst_n),
    .tag_in(tag[4:0]),
    .tag_out(level_tag[19:15]),
    .error_in(error[31:24]),
    .above(above_first)
  );

  wire [31:0] above = {error[23:0], above_first};

  genvar r;
  generate
    if (ROWS_IN_FLIGHT == 2) begin : gen_two_rows
      // a second lane clock edge follows every advance
      reg advance_delayed;
      wire lane_clk;

      always @(posedge clk or negedge rst_n) begin
        if (!rst_n)
          advance_delayed <= 1'b0;
        else
          advance_delayed <= advance;
      end

      hpv_clock_gate u_lane_clock_gate (
        .clk(clk),
        .en(advance | advance_delayed),
        .test_en(dft_scan_en),
        .gclk(lane_clk)
      );

      // lane 0 serves rows 0 and 2, lane 1 rows 1 and 3
      for (r = 0; r < 2; r = r + 1) begin : gen_lane
        wire [15:0] lane_error;
        wire [3:0] lane_level;
        wire [9:0] lane_level_tag;

        hpv_ed_lane #(.ROWS(2), .IN_ROW_CARRY(IN_ROW_CARRY)) u_lane (
          .clk(lane_clk),
          .rst_n(rst_n),
          .pixel({pixel[8*(r+2) +: 8], pixel[8*r +: 8]}),
          .tag({tag[5*(r+2) +: 5], tag[5*r +: 5]}),
          .above({above[8*(r+2) +: 8], above[8*r +: 8]}),
          .thresh(thresh),
          .drop(drop),
          .weight(weight),
          .error(lane_error),
          .level(lane_level),
          .level_tag(lane_level_tag)
        );

        assign error[8*r +: 8] = lane_error[7:0];
        assign error[8*(r+2) +: 8] = lane_error[15:8];
        assign level[2*r +: 2] = lane_level[1:0];
        assign level[2*(r+2) +: 2] = lane_level[3:2];
        assign level_tag[5*r +: 5] = lane_level_tag[4:0];
        assign level_tag[5*(r+2) +: 5] = lane_level_tag[9:5];
      end
    end else begin : gen_four_rows
      for (r = 0; r < 4; r = r + 1) begin : gen_lane
        hpv_ed_lane #(.IN_ROW_CARRY(IN_ROW_CARRY)) u_lane (
          .clk(gated_clk),
          .rst_n(rst_n),
          .pixel(pixel[8*r +: 8]),
          .tag(tag[5*r +: 5]),
          .above(above[8*r +: 8]),
          .thresh(thresh),
          .drop(drop),
          .weight(weight),
          .error(error[8*r +: 8]),
          .level(level[2*r +: 2]),
          .level_tag(level_tag[5*r +: 5])
        );
      end
    end
  endgenerate

endmodule
