module hpv_reset_sync (
  input  clk,
  input  rst_n_async,
  input  test_mode,
  output rst_n_sync
);

  reg stage1;
  reg stage2;

  always @(posedge clk or negedge rst_n_async) begin
    if (!rst_n_async) begin
      stage1 <= 1'b0;
      stage2 <= 1'b0;
    end else begin
      stage1 <= 1'b1;
      stage2 <= stage1;
    end
  end

  // scan test drives the reset straight from the pin
  assign rst_n_sync = test_mode ? rst_n_async : stage2;

endmodule
