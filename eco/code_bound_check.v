module hpv_code_bound_check (
  input rst_n,
  input scan_en,
  input [4:0] staged,
  input [19:0] active
);

  // the run starts in the core reset
  reg start = 1'b1;

  always @($global_clock)
    start <= 1'b0;

  always @* begin
    assume (!scan_en);
    if (start)
      assume (!rst_n);
    assert (staged <= 5'd16);
    assert (active[4:0] <= 5'd16);
    assert (active[9:5] <= 5'd16);
    assert (active[14:10] <= 5'd16);
    assert (active[19:15] <= 5'd16);
  end

endmodule
