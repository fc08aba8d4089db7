module hpv_sram_gate_check #(parameter COUNT = 9) (
  input clk,
  input scan_en,
  input [COUNT-1:0] macro_clk,
  input [COUNT-1:0] macro_csb,
  input [COUNT-1:0] stage_advance,
  input [COUNT-1:0] stage_clk
);

  // values of the step before, the last ones ahead of an edge
  reg start = 1'b1;
  reg clk_before;
  reg [COUNT-1:0] macro_clk_before;
  reg [COUNT-1:0] macro_csb_before;
  reg [COUNT-1:0] advance_before;
  reg [COUNT-1:0] stage_clk_before;

  always @($global_clock) begin
    start <= 1'b0;
    clk_before <= clk;
    macro_clk_before <= macro_clk;
    macro_csb_before <= macro_csb;
    advance_before <= stage_advance;
    stage_clk_before <= stage_clk;
  end

  wire core_edge = !clk_before & clk;
  wire [COUNT-1:0] macro_edge = ~macro_clk_before & macro_clk;
  wire [COUNT-1:0] stage_edge = ~stage_clk_before & stage_clk;
  wire [COUNT-1:0] selected = ~macro_csb_before & advance_before;

  always @* begin
    assume (!scan_en);
    if (!start) begin
      // no edge between core edges, and one at a core edge exactly in a
      // selected cycle of an advancing stage
      assert (core_edge || macro_edge == 0);
      assert (!core_edge || macro_edge == selected);
      assert (!core_edge || macro_edge == (stage_edge & ~macro_csb_before));
    end
  end

endmodule
