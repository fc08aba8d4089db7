`timescale 1ns/1ps

`ifndef CORE_HALF_NS
`define CORE_HALF_NS 6.1
`endif

module hpv_xreset_tb;

  // half the core period, 5.55 for the 90 MHz grade
  localparam real CORE_HALF = `CORE_HALF_NS;
  localparam real FABRIC_HALF = 10.0;
  localparam int SETTLE_CYCLES = 8;
  localparam int RESET_CYCLES = 24;
  localparam int RUN_CYCLES = 300;

  logic clk = 1'b0;
  logic ahb_hclk = 1'b0;
  logic rst_n = 1'b0;
  logic ahb_hresetn = 1'b0;

  wire        ref_tready;
  wire [1:0]  dma_row_offset;
  wire        dma_row_offset_valid;
  wire        cam_tready;
  wire        rec_tvalid;
  wire [63:0] rec_tdata;
  wire        rec_tlast;
  wire        ahb_hreadyout;
  wire [31:0] ahb_hrdata;
  wire        ahb_hresp;
  wire        ahb_irq;
  wire [8:0]  dft_scan_out;

  localparam int OUTPUTS = 9;
  localparam string NAMES [OUTPUTS] = '{"ref_tready", "cam_tready", "rec_tvalid", "rec_tlast", "dma_row_offset_valid",
                                        "dma_row_offset", "ahb_hreadyout", "ahb_hresp", "ahb_irq"};

  int unknown_in_reset [OUTPUTS];
  int unknown_after [OUTPUTS];
  real last_unknown [OUTPUTS];
  int samples = 0;
  bit checking = 1'b0;
  bit released = 1'b0;

  // the fabric clock starts off the core's edges
  always #(CORE_HALF) clk = ~clk;
  initial begin
    #3.7;
    forever #(FABRIC_HALF) ahb_hclk = ~ahb_hclk;
  end

  hpv_top dut (
    .clk                  (clk),
    .rst_n                (rst_n),
    .ref_tvalid           (1'b0),
    .ref_tready           (ref_tready),
    .ref_tdata            (128'd0),
    .ref_tlast            (1'b0),
    .ref_tuser            (1'b0),
    .dma_row_offset       (dma_row_offset),
    .dma_row_offset_valid (dma_row_offset_valid),
    .cam_tvalid           (1'b0),
    .cam_tready           (cam_tready),
    .cam_tdata            (128'd0),
    .cam_tlast            (1'b0),
    .cam_tuser            (1'b0),
    .rec_tvalid           (rec_tvalid),
    .rec_tready           (1'b1),
    .rec_tdata            (rec_tdata),
    .rec_tlast            (rec_tlast),
    .ahb_hclk             (ahb_hclk),
    .ahb_hresetn          (ahb_hresetn),
    .ahb_hsel             (1'b0),
    .ahb_haddr            (12'd0),
    .ahb_htrans           (2'd0),
    .ahb_hwrite           (1'b0),
    .ahb_hsize            (3'd2),
    .ahb_hburst           (3'd0),
    .ahb_hprot            (4'd0),
    .ahb_hwdata           (32'd0),
    .ahb_hready           (1'b1),
    .ahb_hreadyout        (ahb_hreadyout),
    .ahb_hrdata           (ahb_hrdata),
    .ahb_hresp            (ahb_hresp),
    .ahb_irq              (ahb_irq),
    .dft_scan_en          (1'b0),
    .dft_test_mode        (1'b0),
    .dft_scan_in          (9'd0),
    .dft_scan_out         (dft_scan_out)
  );

  task automatic sample(int index, logic [1:0] value);
    if ($isunknown(value)) begin
      if (released) unknown_after[index]++;
      else unknown_in_reset[index]++;
      last_unknown[index] = $realtime;
    end
  endtask

  // core outputs
  always @(negedge clk) begin
    if (checking) begin
      samples++;
      sample(0, ref_tready);
      sample(1, cam_tready);
      sample(2, rec_tvalid);
      sample(3, rec_tlast);
      sample(4, dma_row_offset_valid);
      sample(5, dma_row_offset);
    end
  end

  // fabric outputs
  always @(negedge ahb_hclk) begin
    if (checking) begin
      sample(6, ahb_hreadyout);
      sample(7, ahb_hresp);
      sample(8, ahb_irq);
    end
  end

  // both resets asserted from the start, released apart and off the edges
  initial begin
    repeat (SETTLE_CYCLES) @(posedge clk);
    checking = 1'b1;
    repeat (RESET_CYCLES - SETTLE_CYCLES) @(posedge clk);
    #2.3 rst_n = 1'b1;
    #17.9 ahb_hresetn = 1'b1;
    released = 1'b1;
    repeat (RUN_CYCLES) @(posedge clk);
    @(negedge clk);
    @(negedge ahb_hclk);

    $display("XRESET VALUES ref_tready %b cam_tready %b rec_tvalid %b rec_tlast %b dma_row_offset_valid %b dma_row_offset %b",
             ref_tready, cam_tready, rec_tvalid, rec_tlast, dma_row_offset_valid, dma_row_offset);
    $display("XRESET VALUES ahb_hreadyout %b ahb_hresp %b ahb_irq %b", ahb_hreadyout, ahb_hresp, ahb_irq);
    begin
      string failed;
      failed = "";
      for (int index = 0; index < OUTPUTS; index++) begin
        if (unknown_in_reset[index] + unknown_after[index] > 0) begin
          $display("XRESET UNKNOWN %s in %0d samples in reset and %0d after release, last at %0.1f ns",
                   NAMES[index], unknown_in_reset[index], unknown_after[index], last_unknown[index]);
          failed = {failed, failed == "" ? "" : " ", NAMES[index]};
        end
      end
      if (samples > 0 && failed == "") begin
        $display("XRESET PASS %0d core cycles, none of %0d outputs unknown", samples, OUTPUTS);
      end else begin
        $display("XRESET FAIL unknown %s", failed == "" ? "nothing sampled" : failed);
      end
    end
    $finish;
  end

endmodule
