module hpv_clock_gate (
  input  clk,
  input  en,
  input  test_en,
  output gclk
);

  sky130_fd_sc_hd__sdlclkp_1 u_cell (
    .CLK  (clk),
    .GATE (en),
    .SCE  (test_en),
    .GCLK (gclk)
  );

endmodule
