module hpv_spare_tie (
  output low
);

  sky130_fd_sc_hd__conb_1 u_cell (
    .HI (),
    .LO (low)
  );

endmodule
