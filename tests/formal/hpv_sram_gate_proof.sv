module hpv_sram_gate_proof (
  input          clk,
  input          rst_n,
  input          ref_tvalid,
  input  [127:0] ref_tdata,
  input          ref_tlast,
  input          ref_tuser,
  input          cam_tvalid,
  input  [127:0] cam_tdata,
  input          cam_tlast,
  input          cam_tuser,
  input          rec_tready,
  input          ahb_hclk,
  input          ahb_hresetn,
  input          ahb_hsel,
  input  [11:0]  ahb_haddr,
  input  [1:0]   ahb_htrans,
  input          ahb_hwrite,
  input  [2:0]   ahb_hsize,
  input  [2:0]   ahb_hburst,
  input  [3:0]   ahb_hprot,
  input  [31:0]  ahb_hwdata,
  input          ahb_hready,
  input          dft_scan_en,
  input          dft_test_mode,
  input  [8:0]   dft_scan_in
);

  wire         ref_tready;
  wire [1:0]   dma_row_offset;
  wire         dma_row_offset_valid;
  wire         cam_tready;
  wire         rec_tvalid;
  wire [63:0]  rec_tdata;
  wire         rec_tlast;
  wire         ahb_hreadyout;
  wire [31:0]  ahb_hrdata;
  wire         ahb_hresp;
  wire         ahb_irq;
  wire [8:0]   dft_scan_out;

  hpv_top dut (.*);

  // each SRAM beside the clock gate of the stage whose registers use it:
  // the error-row stores in their colorant, the descreen and streak stores
  // in their unit
  hpv_sram_gate_check u_check (
    .clk           (clk),
    .scan_en       (dft_scan_en),
    .macro_clk     ({dut.u_colorant_0.u_err_store.u_sram.macro_clk,
                     dut.u_colorant_1.u_err_store.u_sram.macro_clk,
                     dut.u_colorant_2.u_err_store.u_sram.macro_clk,
                     dut.u_colorant_3.u_err_store.u_sram.macro_clk,
                     dut.u_descreen.u_sram_0.macro_clk,
                     dut.u_descreen.u_sram_1.macro_clk,
                     dut.u_descreen.u_sram_2.macro_clk,
                     dut.u_compare.u_sram_0.macro_clk,
                     dut.u_compare.u_sram_1.macro_clk}),
    .macro_csb     ({dut.u_colorant_0.u_err_store.u_sram.csb,
                     dut.u_colorant_1.u_err_store.u_sram.csb,
                     dut.u_colorant_2.u_err_store.u_sram.csb,
                     dut.u_colorant_3.u_err_store.u_sram.csb,
                     dut.u_descreen.u_sram_0.csb,
                     dut.u_descreen.u_sram_1.csb,
                     dut.u_descreen.u_sram_2.csb,
                     dut.u_compare.u_sram_0.csb,
                     dut.u_compare.u_sram_1.csb}),
    .stage_advance ({dut.u_colorant_0.u_clock_gate.en,
                     dut.u_colorant_1.u_clock_gate.en,
                     dut.u_colorant_2.u_clock_gate.en,
                     dut.u_colorant_3.u_clock_gate.en,
                     {3{dut.u_descreen.u_clock_gate.en}},
                     {2{dut.u_compare.u_clock_gate.en}}}),
    .stage_clk     ({dut.u_colorant_0.u_clock_gate.gclk,
                     dut.u_colorant_1.u_clock_gate.gclk,
                     dut.u_colorant_2.u_clock_gate.gclk,
                     dut.u_colorant_3.u_clock_gate.gclk,
                     {3{dut.u_descreen.u_clock_gate.gclk}},
                     {2{dut.u_compare.u_clock_gate.gclk}}})
  );

endmodule
