`timescale 1ns / 1ps

// the bench as it is, with every output of the design printed in each
// cycle of its own clock in which one of them changed; while the data phase
// is a read of DEFECT_COUNT or STREAK_COUNT, ahb_hrdata goes on a counter
// line of its own and reads as 0 on the fabric line
module counter_trace;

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
  reg counter_read = 1'b0;
  wire [34:0] fabric_shown = counter_read ? {fabric_outputs[34:32], 32'd0} : fabric_outputs;

  always @(posedge bench.dut.clk) begin
    core_cycle <= core_cycle + 1;
    if (core_outputs !== core_last || scan_outputs !== scan_last)
      $display("TRACE core %0d %h %h", core_cycle, core_outputs, scan_outputs);
    core_last <= core_outputs;
    scan_last <= scan_outputs;
  end

  // address phase taken while the bus is ready
  always @(posedge bench.dut.ahb_hclk)
    if (bench.dut.ahb_hready)
      counter_read <= bench.dut.ahb_hsel && bench.dut.ahb_htrans[1] && !bench.dut.ahb_hwrite &&
                      (bench.dut.ahb_haddr == 12'h024 || bench.dut.ahb_haddr == 12'h028);

  always @(posedge bench.dut.ahb_hclk) begin
    fabric_cycle <= fabric_cycle + 1;
    if (fabric_shown !== fabric_last)
      $display("TRACE fabric %0d %h", fabric_cycle, fabric_shown);
    if (counter_read)
      $display("TRACE counter %0d %h", fabric_cycle, bench.dut.ahb_hrdata);
    fabric_last <= fabric_shown;
  end

endmodule
