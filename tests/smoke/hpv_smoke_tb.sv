`timescale 1ns/1ps

module hpv_smoke_tb #(
  parameter ROWS_IN_FLIGHT = 4
);

  reg clk = 1'b0;
  reg ahb_hclk = 1'b0;
  reg rst_n = 1'b1;
  reg ahb_hresetn = 1'b1;

  always #6.1 clk = !clk;

  initial begin
    #3.3;
    forever #10.0 ahb_hclk = !ahb_hclk;
  end

  reg          ref_tvalid = 1'b0;
  wire         ref_tready;
  reg  [127:0] ref_tdata = 128'd0;
  reg          ref_tlast = 1'b0;
  reg          ref_tuser = 1'b0;
  reg          cam_tvalid = 1'b0;
  wire         cam_tready;
  reg  [127:0] cam_tdata = 128'd0;
  reg          cam_tlast = 1'b0;
  reg          cam_tuser = 1'b0;
  wire         rec_tvalid;
  reg          rec_tready = 1'b1;
  wire [63:0]  rec_tdata;
  wire         rec_tlast;
  wire [1:0]   dma_row_offset;
  wire         dma_row_offset_valid;
  reg          ahb_hsel = 1'b0;
  reg  [11:0]  ahb_haddr = 12'd0;
  reg  [1:0]   ahb_htrans = 2'd0;
  reg          ahb_hwrite = 1'b0;
  reg  [31:0]  ahb_hwdata = 32'd0;
  wire         ahb_hreadyout;
  wire [31:0]  ahb_hrdata;
  wire         ahb_hresp;
  wire         ahb_irq;
  wire [8:0]   dft_scan_out;

  hpv_top #(
    .ROWS_IN_FLIGHT (ROWS_IN_FLIGHT)
  ) dut (
    .clk                  (clk),
    .rst_n                (rst_n),
    .ref_tvalid           (ref_tvalid),
    .ref_tready           (ref_tready),
    .ref_tdata            (ref_tdata),
    .ref_tlast            (ref_tlast),
    .ref_tuser            (ref_tuser),
    .dma_row_offset       (dma_row_offset),
    .dma_row_offset_valid (dma_row_offset_valid),
    .cam_tvalid           (cam_tvalid),
    .cam_tready           (cam_tready),
    .cam_tdata            (cam_tdata),
    .cam_tlast            (cam_tlast),
    .cam_tuser            (cam_tuser),
    .rec_tvalid           (rec_tvalid),
    .rec_tready           (rec_tready),
    .rec_tdata            (rec_tdata),
    .rec_tlast            (rec_tlast),
    .ahb_hclk             (ahb_hclk),
    .ahb_hresetn          (ahb_hresetn),
    .ahb_hsel             (ahb_hsel),
    .ahb_haddr            (ahb_haddr),
    .ahb_htrans           (ahb_htrans),
    .ahb_hwrite           (ahb_hwrite),
    .ahb_hsize            (3'd2),
    .ahb_hburst           (3'd0),
    .ahb_hprot            (4'd0),
    .ahb_hwdata           (ahb_hwdata),
    .ahb_hready           (ahb_hreadyout),
    .ahb_hreadyout        (ahb_hreadyout),
    .ahb_hrdata           (ahb_hrdata),
    .ahb_hresp            (ahb_hresp),
    .ahb_irq              (ahb_irq),
    .dft_scan_en          (1'b0),
    .dft_test_mode        (1'b0),
    .dft_scan_in          (9'd0),
    .dft_scan_out         (dft_scan_out)
  );

  // case settings
  int bands = 3;
  int page = 1000;
  int pattern = 0;
  int shift = 0;
  int init_w = 0;
  int defect_band = -1;
  int early_band = -1;
  int user_band = -1;
  int gap = 0;
  int cam_lead = 0;
  int backpressure = 0;
  int commit = 0;
  int clean_from = 0;
  int final_w = 99;
  int row_offset = 99;
  int settle_band = 99;
  int abandons = 0;

  int errors = 0;
  longint cycle = 0;

  always @(posedge clk) cycle <= cycle + 1;

  // images: flat tone, or stripes of no ink and full ink 64 columns wide
  function automatic [7:0] tone(int x);
    if (x < 0 || x > 2047)
      return 8'h00;
    if (pattern == 0)
      return 8'h55;
    return ((x / 64) % 2 == 1) ? 8'hff : 8'h00;
  endfunction

  function automatic [127:0] ref_beat(int band, int x);
    return {16{tone(x)}};
  endfunction

  // the scan lags the reference by shift columns
  function automatic [127:0] cam_beat(int band, int x);
    if (band == defect_band && x >= 1000 && x < 1008)
      return {16{8'hff}};
    return {16{tone(x - shift)}};
  endfunction

  // AHB-Lite write, checked for OKAY
  task automatic ahb_write(input [11:0] addr, input [31:0] data);
    @(posedge ahb_hclk);
    ahb_hsel   <= 1'b1;
    ahb_haddr  <= addr;
    ahb_htrans <= 2'b10;
    ahb_hwrite <= 1'b1;
    @(posedge ahb_hclk);
    ahb_hsel   <= 1'b0;
    ahb_htrans <= 2'b00;
    ahb_hwrite <= 1'b0;
    ahb_hwdata <= data;
    @(posedge ahb_hclk);
    while (!ahb_hreadyout) @(posedge ahb_hclk);
    if (ahb_hresp) begin
      $display("ERROR AHB write to %h answered with ERROR", addr);
      errors++;
    end
  endtask

  task automatic ahb_read(input [11:0] addr, output [31:0] data);
    @(posedge ahb_hclk);
    ahb_hsel   <= 1'b1;
    ahb_haddr  <= addr;
    ahb_htrans <= 2'b10;
    ahb_hwrite <= 1'b0;
    @(posedge ahb_hclk);
    ahb_hsel   <= 1'b0;
    ahb_htrans <= 2'b00;
    @(posedge ahb_hclk);
    while (!ahb_hreadyout) @(posedge ahb_hclk);
    data = ahb_hrdata;
  endtask

  // streams
  longint band_start_cycle [0:63];

  // bench signals change on the falling edge; a beat is taken at the next rising edge when tready is high
  task automatic send_ref();
    for (int b = 0; b < bands; b++) begin
      int x;
      x = 0;
      while (x < 2048) begin
        @(negedge clk);
        ref_tvalid = 1'b1;
        ref_tdata  = ref_beat(b, x);
        ref_tlast  = (b == early_band) ? (x == 2046) : (x == 2047);
        ref_tuser  = (x == 0) && (b % page == 0 || b == user_band);
        if (ref_tready) begin
          if (x == 0 && b < 64) band_start_cycle[b] = cycle;
          x++;
        end
      end
      if (gap > 0) begin
        @(negedge clk);
        ref_tvalid = 1'b0;
        repeat (gap - 1) @(negedge clk);
      end
    end
    @(negedge clk);
    ref_tvalid = 1'b0;
  endtask

  task automatic send_cam();
    repeat (cam_lead) @(negedge clk);
    for (int b = 0; b < bands; b++) begin
      int x;
      x = 0;
      while (x < 2048) begin
        @(negedge clk);
        cam_tvalid = 1'b1;
        cam_tdata  = cam_beat(b, x);
        cam_tlast  = (x == 2047);
        cam_tuser  = (x == 0) && (b % page == 0);
        if (cam_tready)
          x++;
      end
      if (gap > 0) begin
        @(negedge clk);
        cam_tvalid = 1'b0;
        repeat (gap - 1) @(negedge clk);
      end
    end
    @(negedge clk);
    cam_tvalid = 1'b0;
  endtask

  always @(negedge clk)
    if (backpressure != 0)
      rec_tready = ($urandom % 4) != 0;

  // record monitor: order within a band, band index, counts against the band record
  int band_records = 0;
  int abandon_records = 0;
  int expect_index = 0;
  int defects_seen = 0;
  int streaks_seen = 0;
  int last_key = -1;
  int last_w = 99;
  int band_defect_total [0:63];

  // sampled on the falling edge: a transfer takes place at the next rising edge
  always @(negedge clk) begin
    #1;
    if (rec_tvalid && rec_tready) begin
      case (rec_tdata[63:62])
        2'd1: begin
          int key;
          key = rec_tdata[57:49] * 4 + rec_tdata[59:58];
          if (key <= last_key) begin
            $display("ERROR order: cell %0d colorant %0d after key %0d", rec_tdata[57:49], rec_tdata[59:58], last_key);
            errors++;
          end
          if (rec_tlast) begin
            $display("ERROR tlast on a cell record");
            errors++;
          end
          last_key = key;
          defects_seen += rec_tdata[61];
          streaks_seen += rec_tdata[60];
        end
        2'd2: begin
          $display("band %0d record at cycle %0d: first=%0d w=%0d o=%0d cx=%0d cy=%0d defects=%0d streaks=%0d",
                   rec_tdata[47:32], cycle, rec_tdata[61], $signed(rec_tdata[60:57]), rec_tdata[56:55],
                   $signed(rec_tdata[54:53]), $signed(rec_tdata[52:51]), rec_tdata[31:16], rec_tdata[15:0]);
          if (rec_tdata[61])
            expect_index = 0;
          if (!rec_tlast) begin
            $display("ERROR band record without tlast");
            errors++;
          end
          if (rec_tdata[47:32] != expect_index) begin
            $display("ERROR band index %0d, expected %0d", rec_tdata[47:32], expect_index);
            errors++;
          end
          if (rec_tdata[31:16] != defects_seen || rec_tdata[15:0] != streaks_seen) begin
            $display("ERROR band counts %0d/%0d, cell records %0d/%0d", rec_tdata[31:16], rec_tdata[15:0],
                     defects_seen, streaks_seen);
            errors++;
          end
          if (band_records < 64)
            band_defect_total[band_records] = defects_seen;
          // once the window has reached the lag it takes no further step
          if (band_records >= settle_band && rec_tdata[54:53] != 2'd0) begin
            $display("ERROR band %0d: window correction %0d after settling", band_records, $signed(rec_tdata[54:53]));
            errors++;
          end
          last_w = $signed(rec_tdata[60:57]);
          expect_index++;
          band_records++;
          defects_seen = 0;
          streaks_seen = 0;
          last_key = -1;
        end
        2'd3: begin
          $display("abandoned band %0d at cycle %0d", rec_tdata[47:32], cycle);
          if (!rec_tlast || rec_tdata[61:48] != 0 || rec_tdata[31:0] != 0) begin
            $display("ERROR malformed abandon record %h", rec_tdata);
            errors++;
          end
          abandon_records++;
          expect_index++;
          defects_seen = 0;
          streaks_seen = 0;
          last_key = -1;
        end
        default: begin
          $display("ERROR record kind 0: %h", rec_tdata);
          errors++;
        end
      endcase
    end
    if (dma_row_offset_valid) begin
      $display("row offset %0d requested at cycle %0d", dma_row_offset, cycle);
      if (row_offset != 99 && dma_row_offset != row_offset) begin
        $display("ERROR row offset %0d requested, expected %0d", dma_row_offset, row_offset);
        errors++;
      end
    end
  end

  initial begin
    void'($value$plusargs("bands=%d", bands));
    void'($value$plusargs("page=%d", page));
    void'($value$plusargs("pattern=%d", pattern));
    void'($value$plusargs("shift=%d", shift));
    void'($value$plusargs("init_w=%d", init_w));
    void'($value$plusargs("defect_band=%d", defect_band));
    void'($value$plusargs("early_band=%d", early_band));
    void'($value$plusargs("user_band=%d", user_band));
    void'($value$plusargs("gap=%d", gap));
    void'($value$plusargs("cam_lead=%d", cam_lead));
    void'($value$plusargs("backpressure=%d", backpressure));
    void'($value$plusargs("commit=%d", commit));
    void'($value$plusargs("clean_from=%d", clean_from));
    void'($value$plusargs("final_w=%d", final_w));
    void'($value$plusargs("row_offset=%d", row_offset));
    void'($value$plusargs("settle_band=%d", settle_band));
    void'($value$plusargs("abandons=%d", abandons));

    // a reset edge after the synchronisers have come up
    repeat (4) @(posedge clk);
    rst_n = 1'b0;
    ahb_hresetn = 1'b0;
    repeat (5) @(posedge clk);
    rst_n <= 1'b1;
    ahb_hresetn <= 1'b1;
    repeat (5) @(posedge clk);

    if (init_w != 0)
      ahb_write(12'h010, init_w & 32'hf);
    if (commit != 0) begin
      ahb_write(12'h10c, 32'h0200_0200);
      ahb_write(12'h004, 32'h1);
    end

    fork
      send_ref();
      send_cam();
    join
    repeat (400) @(posedge clk);

    // a commit must have reached the compare, and the band count must match
    begin
      reg [31:0] value;
      ahb_read(12'h008, value);
      if (value[1]) begin
        $display("ERROR COMMIT_PEND still set after the streams");
        errors++;
      end
      ahb_read(12'h020, value);
      if (value != band_records) begin
        $display("ERROR BAND_COUNT %0d, %0d band records", value, band_records);
        errors++;
      end
    end

    if (band_records + abandon_records != bands) begin
      $display("ERROR %0d band and %0d abandon records for %0d bands", band_records, abandon_records, bands);
      errors++;
    end
    if (abandon_records != abandons) begin
      $display("ERROR %0d abandon records, expected %0d", abandon_records, abandons);
      errors++;
    end
    for (int b = 0; b < band_records && b < 64; b++) begin
      if (b == defect_band && band_defect_total[b] == 0) begin
        $display("ERROR band %0d: the scan patch gave no defect", b);
        errors++;
      end
      // the tent reaches into the band below, so the next band may see the patch too
      if (b >= clean_from && b != defect_band && b != defect_band + 1 && band_defect_total[b] != 0) begin
        $display("ERROR band %0d: matching images gave %0d defects", b, band_defect_total[b]);
        errors++;
      end
    end
    if (final_w != 99 && last_w != final_w) begin
      $display("ERROR last band window %0d, expected %0d", last_w, final_w);
      errors++;
    end
    for (int b = 1; b < bands && b < 64; b++)
      $display("band %0d started %0d cycles after band %0d", b, band_start_cycle[b] - band_start_cycle[b-1], b - 1);
    if (errors == 0)
      $display("SMOKE PASS");
    else
      $display("SMOKE FAIL (%0d errors)", errors);
    $finish;
  end

  initial begin
    #50ms;
    $display("SMOKE FAIL (watchdog)");
    $finish;
  end

endmodule
