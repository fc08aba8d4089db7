// the kit's positive latch primitive, as its table gives it: transparent
// while GATE is high, holding while it is low
module sky130_fd_sc_hd__udp_dlatch$P (
  output reg Q,
  input D,
  input GATE
);

  always_latch
    if (GATE)
      Q <= D;

endmodule
