`timescale 1ns/1ps

module hpv_scan_tb;

  `include "hpv_scan_chains.svh"

  localparam real HALF_PERIOD = 25.0;
  localparam int WALK = 32;

  logic clk = 1'b1;
  logic ahb_hclk = 1'b1;
  logic [8:0] scan_in = '0;
  wire  [8:0] scan_out;

  bit stimulus [CHAINS][CYCLES];
  int mismatches = 0;
  int unknown = 0;
  int reported = 0;
  int checked = 0;

  always #(HALF_PERIOD) clk = ~clk;
  always #(HALF_PERIOD) ahb_hclk = ~ahb_hclk;

  hpv_top dut (
    .clk                  (clk),
    .rst_n                (1'b1),
    .ref_tvalid           (1'b0),
    .ref_tready           (),
    .ref_tdata            (128'd0),
    .ref_tlast            (1'b0),
    .ref_tuser            (1'b0),
    .dma_row_offset       (),
    .dma_row_offset_valid (),
    .cam_tvalid           (1'b0),
    .cam_tready           (),
    .cam_tdata            (128'd0),
    .cam_tlast            (1'b0),
    .cam_tuser            (1'b0),
    .rec_tvalid           (),
    .rec_tready           (1'b1),
    .rec_tdata            (),
    .rec_tlast            (),
    .ahb_hclk             (ahb_hclk),
    .ahb_hresetn          (1'b1),
    .ahb_hsel             (1'b0),
    .ahb_haddr            (12'd0),
    .ahb_htrans           (2'd0),
    .ahb_hwrite           (1'b0),
    .ahb_hsize            (3'd2),
    .ahb_hburst           (3'd0),
    .ahb_hprot            (4'd0),
    .ahb_hwdata           (32'd0),
    .ahb_hready           (1'b1),
    .ahb_hreadyout        (),
    .ahb_hrdata           (),
    .ahb_hresp            (),
    .ahb_irq              (),
    .dft_scan_en          (1'b1),
    .dft_test_mode        (1'b1),
    .dft_scan_in          (scan_in),
    .dft_scan_out         (scan_out)
  );

  // walking one, walking zero, then a 16-bit LFSR seeded per chain
  initial begin
    for (int chain = 0; chain < CHAINS; chain++) begin
      logic [15:0] lfsr;
      lfsr = 16'hACE1 ^ (16'h1F35 * (chain + 1));
      for (int cycle = 0; cycle < CYCLES; cycle++) begin
        if (cycle < WALK / 2) begin
          stimulus[chain][cycle] = (cycle == 4 + chain);
        end else if (cycle < WALK) begin
          stimulus[chain][cycle] = (cycle != WALK / 2 + 4 + chain);
        end else begin
          stimulus[chain][cycle] = lfsr[0];
          lfsr = {lfsr[0] ^ lfsr[2] ^ lfsr[3] ^ lfsr[5], lfsr[15:1]};
        end
      end
    end
  end

  task automatic report(string text);
    if (reported < 20) $display("SCAN MISMATCH %s", text);
    reported++;
  endtask

  // expected content after all CYCLES shift edges
  task automatic check_flop(logic value, int chain, int position, bit parity, string name);
    logic expected;
    expected = stimulus[chain][CYCLES - position] ^ parity;
    checked++;
    if ($isunknown(value)) begin
      unknown++;
      report($sformatf("chain %0d position %0d %s is X", chain, position, name));
    end else if (value !== expected) begin
      mismatches++;
      report($sformatf("chain %0d position %0d %s holds %b, expected %b", chain, position, name, value, expected));
    end
  endtask

  // a flop off every chain must still have been loaded by the shift
  task automatic check_known(logic value, string name);
    checked++;
    if ($isunknown(value)) begin
      unknown++;
      report($sformatf("%s on no chain is X", name));
    end
  endtask

  // data changes on the falling edge; the output is sampled just before it
  initial begin
    int seen [CHAINS];
    foreach (seen[chain]) seen[chain] = 0;
    for (int cycle = 0; cycle <= CYCLES; cycle++) begin
      @(negedge clk);
      for (int chain = 0; chain < CHAINS; chain++) begin
        if (cycle >= LENGTH[chain]) begin
          logic expected;
          expected = stimulus[chain][cycle - LENGTH[chain]] ^ INVERT[chain];
          seen[chain]++;
          if (scan_out[chain] !== expected) begin
            mismatches++;
            report($sformatf("dft_scan_out[%0d] cycle %0d is %b, expected %b", chain, cycle, scan_out[chain], expected));
          end
        end
      end
      if (cycle < CYCLES) begin
        for (int chain = 0; chain < CHAINS; chain++) scan_in[chain] = stimulus[chain][cycle];
      end
    end
    check_flops();

    for (int chain = 0; chain < CHAINS; chain++) begin
      $display("SCAN CHAIN %0d length %0d, %0d output bits compared", chain, LENGTH[chain], seen[chain]);
    end
    if (mismatches == 0 && unknown == 0 && checked > 0) begin
      $display("SCAN PASS %0d chains, %0d shift cycles, %0d flops compared", CHAINS, CYCLES, checked);
    end else begin
      $display("SCAN FAIL %0d mismatches, %0d unknown flops, %0d flops compared", mismatches, unknown, checked);
    end
    $finish;
  end

endmodule
