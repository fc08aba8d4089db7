module hpv_top #(
  parameter ROWS_IN_FLIGHT = 4
) (
  input          clk,
  input          rst_n,
  input          ref_tvalid,
  output         ref_tready,
  input  [127:0] ref_tdata,
  input          ref_tlast,
  input          ref_tuser,
  output [1:0]   dma_row_offset,
  output         dma_row_offset_valid,
  input          cam_tvalid,
  output         cam_tready,
  input  [127:0] cam_tdata,
  input          cam_tlast,
  input          cam_tuser,
  output         rec_tvalid,
  input          rec_tready,
  output [63:0]  rec_tdata,
  output         rec_tlast,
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
  output         ahb_hreadyout,
  output [31:0]  ahb_hrdata,
  output         ahb_hresp,
  output         ahb_irq,
  input          dft_scan_en,
  input          dft_test_mode,
  input  [8:0]   dft_scan_in,
  output [8:0]   dft_scan_out
);

  // resets
  wire core_rst_n;
  wire fabric_rst_n;

  hpv_reset_sync u_core_reset (
    .clk         (clk),
    .rst_n_async (rst_n),
    .test_mode   (dft_test_mode),
    .rst_n_sync  (core_rst_n)
  );

  hpv_reset_sync u_fabric_reset (
    .clk         (ahb_hclk),
    .rst_n_async (ahb_hresetn),
    .test_mode   (dft_test_mode),
    .rst_n_sync  (fabric_rst_n)
  );

  // register access
  wire         req;
  wire [11:2]  req_addr;
  wire         req_write;
  wire [31:0]  req_wdata;
  wire         ack;
  wire [31:0]  ack_rdata;
  wire         ack_error;
  wire         irq_core;
  wire [95:0]  thresh;
  wire [127:0] drop;
  wire [79:0]  weight;
  wire [207:0] tol;
  wire [63:0]  streak_lim;
  wire [12:0]  edge_min;
  wire [23:0]  bal_lim;
  wire         commit_pend;
  wire         commit_done;
  wire [3:0]   align_w_init;
  wire [1:0]   align_o_init;
  wire         align_freeze;
  wire         frame_err;
  wire         band_done;
  wire [15:0]  band_defects;
  wire [15:0]  band_streaks;
  wire [3:0]   state_w;
  wire [1:0]   state_o;
  wire [23:0]  bal_x;
  wire [23:0]  bal_y;
  wire         page_active;

  hpv_ahb_bridge u_ahb_bridge (
    .ahb_hclk         (ahb_hclk),
    .fabric_rst_n     (fabric_rst_n),
    .core_rst_n_async (core_rst_n),
    .ahb_hsel         (ahb_hsel),
    .ahb_haddr        (ahb_haddr),
    .ahb_htrans       (ahb_htrans),
    .ahb_hwrite       (ahb_hwrite),
    .ahb_hsize        (ahb_hsize),
    .ahb_hburst       (ahb_hburst),
    .ahb_hprot        (ahb_hprot),
    .ahb_hwdata       (ahb_hwdata),
    .ahb_hready       (ahb_hready),
    .ahb_hreadyout    (ahb_hreadyout),
    .ahb_hrdata       (ahb_hrdata),
    .ahb_hresp        (ahb_hresp),
    .ahb_irq          (ahb_irq),
    .req              (req),
    .req_addr         (req_addr),
    .req_write        (req_write),
    .req_wdata        (req_wdata),
    .ack              (ack),
    .ack_rdata        (ack_rdata),
    .ack_error        (ack_error),
    .irq_core         (irq_core)
  );

  hpv_regs u_regs (
    .clk          (clk),
    .rst_n        (core_rst_n),
    .dft_scan_en  (dft_scan_en),
    .req          (req),
    .req_addr     (req_addr),
    .req_write    (req_write),
    .req_wdata    (req_wdata),
    .ack          (ack),
    .ack_rdata    (ack_rdata),
    .ack_error    (ack_error),
    .thresh       (thresh),
    .drop         (drop),
    .weight       (weight),
    .tol          (tol),
    .streak_lim   (streak_lim),
    .edge_min     (edge_min),
    .bal_lim      (bal_lim),
    .commit_pend  (commit_pend),
    .commit_done  (commit_done),
    .align_w_init (align_w_init),
    .align_o_init (align_o_init),
    .align_freeze (align_freeze),
    .frame_err    (frame_err),
    .band_done    (band_done),
    .band_defects (band_defects),
    .band_streaks (band_streaks),
    .align_w      (state_w),
    .align_o      (state_o),
    .bal_x        (bal_x),
    .bal_y        (bal_y),
    .page_active  (page_active),
    .irq          (irq_core)
  );

  // stream ingress
  wire [2:0]   ref_count;
  wire [127:0] ref_head_data;
  wire         ref_head_last;
  wire         ref_head_user;
  wire         ref_next_last;
  wire         ref_next_user;
  wire         ref_pop;
  wire [4:0]   cam_count;
  wire [127:0] cam_head_data;
  wire         cam_head_last;
  wire         cam_head_user;
  wire         cam_next_last;
  wire         cam_next_user;
  wire         cam_pop;

  hpv_ref_in u_ref_in (
    .clk         (clk),
    .rst_n       (core_rst_n),
    .dft_scan_en (dft_scan_en),
    .ref_tvalid  (ref_tvalid),
    .ref_tready  (ref_tready),
    .ref_tdata   (ref_tdata),
    .ref_tlast   (ref_tlast),
    .ref_tuser   (ref_tuser),
    .pop         (ref_pop),
    .count       (ref_count),
    .head_data   (ref_head_data),
    .head_last   (ref_head_last),
    .head_user   (ref_head_user),
    .next_last   (ref_next_last),
    .next_user   (ref_next_user)
  );

  hpv_cam_in u_cam_in (
    .clk         (clk),
    .rst_n       (core_rst_n),
    .dft_scan_en (dft_scan_en),
    .cam_tvalid  (cam_tvalid),
    .cam_tready  (cam_tready),
    .cam_tdata   (cam_tdata),
    .cam_tlast   (cam_tlast),
    .cam_tuser   (cam_tuser),
    .pop         (cam_pop),
    .count       (cam_count),
    .head_data   (cam_head_data),
    .head_last   (cam_head_last),
    .head_user   (cam_head_user),
    .next_last   (cam_next_last),
    .next_user   (cam_next_user)
  );

  // band control and advance copies
  wire [9:0] advance;
  wire [4:0] ref_tag;
  wire [5:0] cam_tag;
  wire [3:0] rec_count;

  hpv_band_ctrl #(
    .ROWS_IN_FLIGHT (ROWS_IN_FLIGHT),
    .COPIES         (10)
  ) u_band_ctrl (
    .clk           (clk),
    .rst_n         (core_rst_n),
    .ref_count     (ref_count),
    .ref_head_last (ref_head_last),
    .ref_head_user (ref_head_user),
    .ref_next_last (ref_next_last),
    .ref_next_user (ref_next_user),
    .cam_count     (cam_count),
    .cam_head_last (cam_head_last),
    .cam_head_user (cam_head_user),
    .cam_next_last (cam_next_last),
    .cam_next_user (cam_next_user),
    .rec_count     (rec_count),
    .commit_pend   (commit_pend),
    .ref_pop       (ref_pop),
    .cam_pop       (cam_pop),
    .advance       (advance),
    .ref_tag       (ref_tag),
    .cam_tag       (cam_tag),
    .frame_err     (frame_err),
    .page_active   (page_active)
  );

  // reference path: row skew and the four colorant clusters
  wire [127:0] pixel;
  wire [79:0]  pixel_tag;
  wire [31:0]  level;
  wire [19:0]  level_tag [0:3];

  hpv_row_skew u_row_skew (
    .clk         (clk),
    .rst_n       (core_rst_n),
    .advance     (advance[0]),
    .dft_scan_en (dft_scan_en),
    .beat        (ref_head_data),
    .tag_in      (ref_tag),
    .pixel       (pixel),
    .tag         (pixel_tag)
  );

  hpv_ed_colorant #(
    .ROWS_IN_FLIGHT (ROWS_IN_FLIGHT)
  ) u_colorant_0 (
    .clk         (clk),
    .rst_n       (core_rst_n),
    .advance     (advance[1]),
    .dft_scan_en (dft_scan_en),
    .pixel       (pixel[31:0]),
    .tag         (pixel_tag[19:0]),
    .thresh      (thresh[23:0]),
    .drop        (drop[31:0]),
    .weight      (weight[19:0]),
    .level       (level[7:0]),
    .level_tag   (level_tag[0])
  );

  hpv_ed_colorant #(
    .ROWS_IN_FLIGHT (ROWS_IN_FLIGHT)
  ) u_colorant_1 (
    .clk         (clk),
    .rst_n       (core_rst_n),
    .advance     (advance[2]),
    .dft_scan_en (dft_scan_en),
    .pixel       (pixel[63:32]),
    .tag         (pixel_tag[39:20]),
    .thresh      (thresh[47:24]),
    .drop        (drop[63:32]),
    .weight      (weight[39:20]),
    .level       (level[15:8]),
    .level_tag   (level_tag[1])
  );

  hpv_ed_colorant #(
    .ROWS_IN_FLIGHT (ROWS_IN_FLIGHT)
  ) u_colorant_2 (
    .clk         (clk),
    .rst_n       (core_rst_n),
    .advance     (advance[3]),
    .dft_scan_en (dft_scan_en),
    .pixel       (pixel[95:64]),
    .tag         (pixel_tag[59:40]),
    .thresh      (thresh[71:48]),
    .drop        (drop[95:64]),
    .weight      (weight[59:40]),
    .level       (level[23:16]),
    .level_tag   (level_tag[2])
  );

  hpv_ed_colorant #(
    .ROWS_IN_FLIGHT (ROWS_IN_FLIGHT),
    .IN_ROW_CARRY   (1)
  ) u_colorant_3 (
    .clk         (clk),
    .rst_n       (core_rst_n),
    .advance     (advance[4]),
    .dft_scan_en (dft_scan_en),
    .pixel       (pixel[127:96]),
    .tag         (pixel_tag[79:60]),
    .thresh      (thresh[95:72]),
    .drop        (drop[127:96]),
    .weight      (weight[79:60]),
    .level       (level[31:24]),
    .level_tag   (level_tag[3])
  );

  // scan path: delay line and window
  wire [127:0] scan;
  wire         scan_ok;
  wire [5:0]   scan_tag;
  wire [11:0]  scan_col;
  wire [7:0]   scan_band;
  wire         band_flush;
  wire         band_pop;
  wire         epoch;
  wire [3:0]   queue_w;
  wire [1:0]   queue_o;

  hpv_cam_window u_cam_window (
    .clk         (clk),
    .rst_n       (core_rst_n),
    .advance     (advance[5]),
    .dft_scan_en (dft_scan_en),
    .beat        (cam_head_data),
    .tag_in      (cam_tag),
    .init_w      (align_w_init),
    .init_o      (align_o_init),
    .queue_w     (queue_w),
    .queue_o     (queue_o),
    .scan        (scan),
    .scan_ok     (scan_ok),
    .scan_tag    (scan_tag),
    .scan_col    (scan_col),
    .scan_band   (scan_band),
    .band_flush  (band_flush),
    .band_pop    (band_pop),
    .epoch       (epoch)
  );

  // descreen
  wire [47:0] q_ch;
  wire [47:0] q_nh;
  wire [47:0] q_cs;
  wire [47:0] q_ns;
  wire [47:0] q_nh_band;
  wire [47:0] q_ns_band;
  wire        slot_exists;
  wire        slot_ok;
  wire [8:0]  slot_index;
  wire        slot_begin;
  wire        slot_pstart;
  wire        slot_load;
  wire        slot_last;
  wire        slot_abandon;
  wire [7:0]  slot_band;
  wire [1:0]  slot_phase;

  hpv_descreen u_descreen (
    .clk          (clk),
    .rst_n        (core_rst_n),
    .advance      (advance[6]),
    .dft_scan_en  (dft_scan_en),
    .level        (level),
    .level_tag    (level_tag[0][19:15]),
    .drop         (drop),
    .scan         (scan),
    .scan_ok      (scan_ok),
    .scan_tag     (scan_tag),
    .scan_col     (scan_col),
    .scan_band    (scan_band),
    .q_ch         (q_ch),
    .q_nh         (q_nh),
    .q_cs         (q_cs),
    .q_ns         (q_ns),
    .q_nh_band    (q_nh_band),
    .q_ns_band    (q_ns_band),
    .slot_exists  (slot_exists),
    .slot_ok      (slot_ok),
    .slot_index   (slot_index),
    .slot_begin   (slot_begin),
    .slot_pstart  (slot_pstart),
    .slot_load    (slot_load),
    .slot_last    (slot_last),
    .slot_abandon (slot_abandon),
    .slot_band    (slot_band),
    .phase        (slot_phase)
  );

  // compare and alignment
  wire        rec_a_valid;
  wire [63:0] rec_a;
  wire        rec_b_valid;
  wire [63:0] rec_b;
  wire        bal_valid;
  wire [13:0] bal_diff;
  wire        bal_x_pos;
  wire        bal_x_neg;
  wire        bal_y_pos;
  wire        bal_y_neg;
  wire        bal_begin;
  wire        bal_load;
  wire        end_band;
  wire [3:0]  end_w;
  wire [1:0]  end_o;
  wire        end_epoch;
  wire [1:0]  cx;
  wire [1:0]  cy;

  hpv_compare u_compare (
    .clk          (clk),
    .rst_n        (core_rst_n),
    .advance      (advance[7]),
    .dft_scan_en  (dft_scan_en),
    .q_ch         (q_ch),
    .q_nh         (q_nh),
    .q_cs         (q_cs),
    .q_ns         (q_ns),
    .q_nh_band    (q_nh_band),
    .q_ns_band    (q_ns_band),
    .slot_exists  (slot_exists),
    .slot_ok      (slot_ok),
    .slot_index   (slot_index),
    .slot_begin   (slot_begin),
    .slot_pstart  (slot_pstart),
    .slot_load    (slot_load),
    .slot_last    (slot_last),
    .slot_abandon (slot_abandon),
    .slot_band    (slot_band),
    .phase        (slot_phase),
    .tol          (tol),
    .streak_lim   (streak_lim),
    .edge_min     (edge_min),
    .cx           (cx),
    .cy           (cy),
    .rec_a_valid  (rec_a_valid),
    .rec_a        (rec_a),
    .rec_b_valid  (rec_b_valid),
    .rec_b        (rec_b),
    .band_done    (band_done),
    .band_defects (band_defects),
    .band_streaks (band_streaks),
    .commit_done  (commit_done),
    .bal_valid    (bal_valid),
    .bal_diff     (bal_diff),
    .bal_x_pos    (bal_x_pos),
    .bal_x_neg    (bal_x_neg),
    .bal_y_pos    (bal_y_pos),
    .bal_y_neg    (bal_y_neg),
    .bal_begin    (bal_begin),
    .bal_load     (bal_load),
    .end_band     (end_band),
    .end_w        (end_w),
    .end_o        (end_o),
    .end_epoch    (end_epoch)
  );

  hpv_align u_align (
    .clk                  (clk),
    .rst_n                (core_rst_n),
    .advance              (advance[8]),
    .dft_scan_en          (dft_scan_en),
    .bal_valid            (bal_valid),
    .bal_diff             (bal_diff),
    .bal_x_pos            (bal_x_pos),
    .bal_x_neg            (bal_x_neg),
    .bal_y_pos            (bal_y_pos),
    .bal_y_neg            (bal_y_neg),
    .bal_begin            (bal_begin),
    .bal_load             (bal_load),
    .end_band             (end_band),
    .end_w                (end_w),
    .end_o                (end_o),
    .end_epoch            (end_epoch),
    .bal_lim              (bal_lim),
    .freeze               (align_freeze),
    .band_flush           (band_flush),
    .band_pop             (band_pop),
    .epoch                (epoch),
    .cx                   (cx),
    .cy                   (cy),
    .queue_w              (queue_w),
    .queue_o              (queue_o),
    .dma_row_offset       (dma_row_offset),
    .dma_row_offset_valid (dma_row_offset_valid),
    .state_w              (state_w),
    .state_o              (state_o),
    .bal_x                (bal_x),
    .bal_y                (bal_y)
  );

  // record egress
  hpv_rec_out u_rec_out (
    .clk         (clk),
    .rst_n       (core_rst_n),
    .dft_scan_en (dft_scan_en),
    .advance     (advance[9]),
    .rec_a_valid (rec_a_valid),
    .rec_a       (rec_a),
    .rec_b_valid (rec_b_valid),
    .rec_b       (rec_b),
    .rec_tvalid  (rec_tvalid),
    .rec_tready  (rec_tready),
    .rec_tdata   (rec_tdata),
    .rec_tlast   (rec_tlast),
    .count       (rec_count)
  );

  // chains are stitched in layout
  assign dft_scan_out = 9'd0;

endmodule
