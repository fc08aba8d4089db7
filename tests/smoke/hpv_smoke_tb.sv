`timescale 1ns/1ps

module hpv_smoke_tb;

  reg clk = 1'b0;
  reg ahb_hclk = 1'b0;
  reg rst_n = 1'b1;
  reg ahb_hresetn = 1'b1;

  always #6.1 clk = !clk;
  always #10.3 ahb_hclk = !ahb_hclk;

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
  wire         ahb_hreadyout;
  wire [31:0]  ahb_hrdata;
  wire         ahb_hresp;
  wire         ahb_irq;
  wire [8:0]   dft_scan_out;

  hpv_top dut (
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

  int bands = 3;
  int defect_band = 1;
  int gap = 0;
  int cam_lead = 0;
  int errors = 0;
  longint cycle = 0;

  always @(posedge clk) cycle <= cycle + 1;

  // flat tone, with a bright patch in the scan of one band
  function automatic [127:0] ref_beat(int band, int x);
    return {16{8'h55}};
  endfunction

  function automatic [127:0] cam_beat(int band, int x);
    if (band == defect_band && x >= 1000 && x < 1008)
      return {16{8'hff}};
    return {16{8'h55}};
  endfunction

  // reference stream
  longint band_start_cycle [0:63];
  int ref_band = 0;

  task automatic send_ref();
    for (int b = 0; b < bands; b++) begin
      for (int x = 0; x < 2048; x++) begin
        ref_tvalid <= 1'b1;
        ref_tdata  <= ref_beat(b, x);
        ref_tlast  <= (x == 2047);
        ref_tuser  <= (x == 0) && (b == 0);
        @(posedge clk);
        while (!ref_tready) @(posedge clk);
        if (x == 0) band_start_cycle[b] = cycle;
      end
      ref_tvalid <= 1'b0;
      repeat (gap) @(posedge clk);
    end
    ref_tvalid <= 1'b0;
  endtask

  task automatic send_cam();
    repeat (cam_lead) @(posedge clk);
    for (int b = 0; b < bands; b++) begin
      for (int x = 0; x < 2048; x++) begin
        cam_tvalid <= 1'b1;
        cam_tdata  <= cam_beat(b, x);
        cam_tlast  <= (x == 2047);
        cam_tuser  <= (x == 0) && (b == 0);
        @(posedge clk);
        while (!cam_tready) @(posedge clk);
      end
      cam_tvalid <= 1'b0;
      repeat (gap) @(posedge clk);
    end
    cam_tvalid <= 1'b0;
  endtask

  // record monitor: order within a band, counts against the band record
  int band_records = 0;
  int cell_records = 0;
  int defects_seen = 0;
  int streaks_seen = 0;
  int last_key = -1;
  int band_defect_total [0:63];

  always @(posedge clk) begin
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
          cell_records++;
          defects_seen += rec_tdata[61];
          streaks_seen += rec_tdata[60];
          if (band_records < 4)
            $display("cell j=%0d c=%0d defect=%0d streak=%0d T=%0d D=%0d Z=%0d", rec_tdata[57:49], rec_tdata[59:58],
                     rec_tdata[61], rec_tdata[60], rec_tdata[44:32], $signed(rec_tdata[31:16]), $signed(rec_tdata[15:0]));
        end
        2'd2: begin
          $display("band %0d record at cycle %0d: first=%0d w=%0d o=%0d cx=%0d cy=%0d defects=%0d streaks=%0d (seen %0d/%0d)",
                   rec_tdata[47:32], cycle, rec_tdata[61], $signed(rec_tdata[60:57]), rec_tdata[56:55],
                   $signed(rec_tdata[54:53]), $signed(rec_tdata[52:51]), rec_tdata[31:16], rec_tdata[15:0],
                   defects_seen, streaks_seen);
          if (!rec_tlast) begin
            $display("ERROR band record without tlast");
            errors++;
          end
          if (rec_tdata[47:32] != band_records) begin
            $display("ERROR band index %0d, expected %0d", rec_tdata[47:32], band_records);
            errors++;
          end
          if (rec_tdata[31:16] != defects_seen || rec_tdata[15:0] != streaks_seen) begin
            $display("ERROR band counts do not match the cell records");
            errors++;
          end
          if (band_records < 64) band_defect_total[band_records] = defects_seen;
          band_records++;
          defects_seen = 0;
          streaks_seen = 0;
          last_key = -1;
        end
        default: begin
          $display("record kind %0d at cycle %0d: %h", rec_tdata[63:62], cycle, rec_tdata);
        end
      endcase
    end
  end

  initial begin
    void'($value$plusargs("bands=%d", bands));
    void'($value$plusargs("defect_band=%d", defect_band));
    void'($value$plusargs("gap=%d", gap));
    void'($value$plusargs("cam_lead=%d", cam_lead));
    #1;
    rst_n = 1'b0;
    ahb_hresetn = 1'b0;
    repeat (5) @(posedge clk);
    rst_n <= 1'b1;
    ahb_hresetn <= 1'b1;
    repeat (5) @(posedge clk);
    fork
      send_ref();
      send_cam();
    join
    repeat (400) @(posedge clk);

    if (band_records != bands) begin
      $display("ERROR %0d band records, expected %0d", band_records, bands);
      errors++;
    end
    for (int b = 0; b < band_records && b < 64; b++) begin
      if (b == defect_band && band_defect_total[b] == 0) begin
        $display("ERROR band %0d: the scan patch gave no defect", b);
        errors++;
      end
      // the tent reaches into the band below, so the next band may see the patch too
      if (b != defect_band && b != defect_band + 1 && band_defect_total[b] != 0) begin
        $display("ERROR band %0d: identical images gave %0d defects", b, band_defect_total[b]);
        errors++;
      end
    end
    for (int b = 1; b < bands; b++)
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
