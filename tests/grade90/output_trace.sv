`timescale 1ns / 1ps

// the bench as it is, with every output port of the design printed in every
// cycle of its own clock, whether or not a valid goes with it
module output_trace;

  hpv_tb bench ();

  wire [70:0] core_outputs = {bench.dut.ref_tready, bench.dut.cam_tready, bench.dut.dma_row_offset,
                              bench.dut.dma_row_offset_valid, bench.dut.rec_tvalid, bench.dut.rec_tlast,
                              bench.dut.rec_tdata};
  wire [34:0] fabric_outputs = {bench.dut.ahb_hreadyout, bench.dut.ahb_hresp, bench.dut.ahb_irq,
                                bench.dut.ahb_hrdata};
  wire [8:0] scan_outputs = bench.dut.dft_scan_out;

  longint core_cycle = 0;
  longint fabric_cycle = 0;

  always @(posedge bench.dut.clk) begin
    $display("TRACE core %0d %h %h", core_cycle, core_outputs, scan_outputs);
    core_cycle <= core_cycle + 1;
  end

  always @(posedge bench.dut.ahb_hclk) begin
    $display("TRACE fabric %0d %h", fabric_cycle, fabric_outputs);
    fabric_cycle <= fabric_cycle + 1;
  end

endmodule
