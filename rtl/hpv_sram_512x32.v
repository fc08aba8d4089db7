module hpv_sram_512x32 (
  input         clk,
  input         advance,
  input         test_en,
  input         csb,
  input         web,
  input  [3:0]  wmask,
  input  [8:0]  addr,
  input  [31:0] din,
  output [31:0] dout
);

  // The macro gets an edge only in a stage cycle that selects it. Its read
  // data then holds through the cycles without one.
  wire access = advance & !csb;
  wire macro_clk;

  hpv_clock_gate u_clock_gate (
    .clk     (clk),
    .en      (access),
    .test_en (test_en),
    .gclk    (macro_clk)
  );

  // port 1 is never used; csb1 high keeps it idle
  sky130_sram_2kbyte_1rw1r_32x512_8 u_macro (
    .clk0   (macro_clk),
    .csb0   (csb),
    .web0   (web),
    .wmask0 (wmask),
    .addr0  (addr),
    .din0   (din),
    .dout0  (dout),
    .clk1   (1'b0),
    .csb1   (1'b1),
    .addr1  (9'd0),
    .dout1  ()
  );

endmodule
