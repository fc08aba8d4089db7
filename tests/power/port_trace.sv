`timescale 1ns / 1ps

// the bench as it is, with every output of the design printed in each
// cycle of its own clock in which one of them changed
module port_trace;

  hpv_tb bench ();

  wire [70:0] core_outputs = {bench.dut.ref_tready, bench.dut.cam_tready, bench.dut.dma_row_offset,
                              bench.dut.dma_row_offset_valid, bench.dut.rec_tvalid, bench.dut.rec_tlast,
                              bench.dut.rec_tdata};
  wire [34:0] fabric_outputs = {bench.dut.ahb_hreadyout, bench.dut.ahb_hresp, bench.dut.ahb_irq,
                                bench.dut.ahb_hrdata};
  wire [8:0] scan_outputs = bench.dut.dft_scan_out;

  longint core_cycle = 0;
  longint fabric_cycle = 0;
  reg [70:0] core_last = '0;
  reg [34:0] fabric_last = '0;
  reg [8:0] scan_last = '0;

  always @(posedge bench.dut.clk) begin
    core_cycle <= core_cycle + 1;
    if (core_outputs !== core_last || scan_outputs !== scan_last)
      $display("TRACE core %0d %h %h", core_cycle, core_outputs, scan_outputs);
    core_last <= core_outputs;
    scan_last <= scan_outputs;
  end

  always @(posedge bench.dut.ahb_hclk) begin
    fabric_cycle <= fabric_cycle + 1;
    if (fabric_outputs !== fabric_last)
      $display("TRACE fabric %0d %h", fabric_cycle, fabric_outputs);
    fabric_last <= fabric_outputs;
  end

  // Each SRAM must get a clock edge exactly in the cycles in which its
  // stage's gate is open and its chip select is low at the edge.
  `define SRAM_CLOCK(sram, stage_clk, index) \
    if (sram.u_macro.clk0 !== (stage_clk & !csb_at_edge[index])) \
      $display("SRAMCLOCK FAIL cycle %0d: %s clk0 %b, stage clock %b, csb %b", core_cycle, `"sram`", \
               sram.u_macro.clk0, stage_clk, csb_at_edge[index]);

  reg [8:0] csb_at_edge;

  always @(posedge bench.dut.clk) begin
    csb_at_edge = {bench.dut.u_descreen.u_sram_2.csb, bench.dut.u_descreen.u_sram_1.csb,
                   bench.dut.u_descreen.u_sram_0.csb, bench.dut.u_compare.u_sram_1.csb,
                   bench.dut.u_compare.u_sram_0.csb, bench.dut.u_colorant_3.u_err_store.u_sram.csb,
                   bench.dut.u_colorant_2.u_err_store.u_sram.csb, bench.dut.u_colorant_1.u_err_store.u_sram.csb,
                   bench.dut.u_colorant_0.u_err_store.u_sram.csb};
    #1;
    `SRAM_CLOCK(bench.dut.u_colorant_0.u_err_store.u_sram, bench.dut.u_colorant_0.gated_clk, 0)
    `SRAM_CLOCK(bench.dut.u_colorant_1.u_err_store.u_sram, bench.dut.u_colorant_1.gated_clk, 1)
    `SRAM_CLOCK(bench.dut.u_colorant_2.u_err_store.u_sram, bench.dut.u_colorant_2.gated_clk, 2)
    `SRAM_CLOCK(bench.dut.u_colorant_3.u_err_store.u_sram, bench.dut.u_colorant_3.gated_clk, 3)
    `SRAM_CLOCK(bench.dut.u_compare.u_sram_0, bench.dut.u_compare.gclk, 4)
    `SRAM_CLOCK(bench.dut.u_compare.u_sram_1, bench.dut.u_compare.gclk, 5)
    `SRAM_CLOCK(bench.dut.u_descreen.u_sram_0, bench.dut.u_descreen.gclk, 6)
    `SRAM_CLOCK(bench.dut.u_descreen.u_sram_1, bench.dut.u_descreen.gclk, 7)
    `SRAM_CLOCK(bench.dut.u_descreen.u_sram_2, bench.dut.u_descreen.gclk, 8)
  end

endmodule
