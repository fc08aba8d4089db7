module hpv_regs (
  input              clk,
  input              rst_n,
  input              dft_scan_en,
  input              req,
  input      [11:2]  req_addr,
  input              req_write,
  input      [31:0]  req_wdata,
  output reg         ack,
  output reg [31:0]  ack_rdata,
  output reg         ack_error,
  output     [95:0]  thresh,
  output     [127:0] drop,
  output     [79:0]  weight,
  output     [207:0] tol,
  output     [63:0]  streak_lim,
  output     [12:0]  edge_min,
  output     [23:0]  bal_lim,
  output reg         commit_pend,
  input              commit_done,
  output reg [3:0]   align_w_init,
  output reg [1:0]   align_o_init,
  output reg         align_freeze,
  input              frame_err,
  input              band_done,
  input      [15:0]  band_defects,
  input      [15:0]  band_streaks,
  input      [3:0]   align_w,
  input      [1:0]   align_o,
  input      [23:0]  bal_x,
  input      [23:0]  bal_y,
  input              page_active,
  output reg         irq
);

  localparam [31:0] ID_VALUE = 32'h4850_5601;

  // request level from the fabric
  // The synchroniser resets high, so a request still raised from before a
  // core reset is not taken for a new one until it has been seen low.
  wire req_sync;
  reg  req_low_seen;

  hpv_sync #(
    .WIDTH       (1),
    .RESET_VALUE (1'b1)
  ) u_req_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (req),
    .q     (req_sync)
  );

  wire access = req_sync & req_low_seen;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      req_low_seen <= 1'b0;
      ack          <= 1'b0;
    end else if (access) begin
      req_low_seen <= 1'b0;
      ack          <= 1'b1;
    end else if (!req_sync) begin
      req_low_seen <= 1'b1;
      ack          <= 1'b0;
    end
  end

  // address decode
  wire       top_page   = (req_addr[11:8] == 4'h0);
  wire [5:0] top_index  = req_addr[7:2];
  wire       ink_page   = (req_addr[11:7] == 5'b0_0010);
  wire [1:0] ink        = req_addr[6:5];
  wire [2:0] ink_index  = req_addr[4:2];

  wire hit_ctrl         = top_page & (top_index == 6'd1);
  wire hit_status       = top_page & (top_index == 6'd2);
  wire hit_irq_en       = top_page & (top_index == 6'd3);
  wire hit_align_init   = top_page & (top_index == 6'd4);
  wire hit_edge_min     = top_page & (top_index == 6'd11);
  wire hit_bal_lim      = top_page & (top_index == 6'd12);
  wire hit_ink_staged   = ink_page & (ink_index <= 3'd5);
  wire hit_staged       = hit_edge_min | hit_bal_lim | hit_ink_staged;

  wire write_access = access & req_write;
  wire staged_error = hit_staged & commit_pend;
  wire write_ok     = write_access & !staged_error;

  // staging write strobes
  wire       write_edge_min = write_ok & hit_edge_min;
  wire       write_bal_lim  = write_ok & hit_bal_lim;
  wire [3:0] write_thresh;
  wire [3:0] write_drop;
  wire [3:0] write_weight;
  wire [3:0] write_tol01;
  wire [3:0] write_tol23;
  wire [3:0] write_streak;

  genvar c;
  generate
    for (c = 0; c < 4; c = c + 1) begin : g_strobe
      wire ink_write = write_ok & ink_page & (ink == c);
      assign write_thresh[c] = ink_write & (ink_index == 3'd0);
      assign write_drop[c]   = ink_write & (ink_index == 3'd1);
      assign write_weight[c] = ink_write & (ink_index == 3'd2);
      assign write_tol01[c]  = ink_write & (ink_index == 3'd3);
      assign write_tol23[c]  = ink_write & (ink_index == 3'd4);
      assign write_streak[c] = ink_write & (ink_index == 3'd5);
    end
  endgenerate

  // weights above 16 are stored as 16
  function [4:0] weight_clamp;
    input [4:0] value;
    begin
      weight_clamp = (value > 5'd16) ? 5'd16 : value;
    end
  endfunction

  wire [19:0] weight_data = {weight_clamp(req_wdata[28:24]),
                             weight_clamp(req_wdata[20:16]),
                             weight_clamp(req_wdata[12:8]),
                             weight_clamp(req_wdata[4:0])};

  // Gated registers keep their clocks during the reset, so that simulators that
  // see only reset edges still load the reset values.
  wire in_reset = ~rst_n;

  // staging registers, each on its own gated clock
  wire gclk_edge_min;
  wire gclk_bal_lim;

  hpv_clock_gate u_gate_edge_min (
    .clk     (clk),
    .en      (write_edge_min | in_reset),
    .test_en (dft_scan_en),
    .gclk    (gclk_edge_min)
  );

  hpv_clock_gate u_gate_bal_lim (
    .clk     (clk),
    .en      (write_bal_lim | in_reset),
    .test_en (dft_scan_en),
    .gclk    (gclk_bal_lim)
  );

  reg [12:0] edge_min_q;
  reg [23:0] bal_lim_q;

  always @(posedge gclk_edge_min or negedge rst_n) begin
    if (!rst_n)
      edge_min_q <= 13'd64;
    else
      edge_min_q <= req_wdata[12:0];
  end

  always @(posedge gclk_bal_lim or negedge rst_n) begin
    if (!rst_n)
      bal_lim_q <= 24'd256;
    else
      bal_lim_q <= req_wdata[23:0];
  end

  assign edge_min = edge_min_q;
  assign bal_lim  = bal_lim_q;

  wire [31:0] ink_thresh [0:3];
  wire [31:0] ink_drop   [0:3];
  wire [31:0] ink_weight [0:3];
  wire [31:0] ink_tol01  [0:3];
  wire [31:0] ink_tol23  [0:3];
  wire [31:0] ink_streak [0:3];

  generate
    for (c = 0; c < 4; c = c + 1) begin : g_ink
      wire gclk_thresh;
      wire gclk_drop;
      wire gclk_weight;
      wire gclk_tol01;
      wire gclk_tol23;
      wire gclk_streak;

      reg [23:0] thresh_q;
      reg [31:0] drop_q;
      reg [19:0] weight_q;
      reg [25:0] tol01_q;
      reg [25:0] tol23_q;
      reg [15:0] streak_q;

      hpv_clock_gate u_gate_thresh (
        .clk     (clk),
        .en      (write_thresh[c] | in_reset),
        .test_en (dft_scan_en),
        .gclk    (gclk_thresh)
      );

      hpv_clock_gate u_gate_drop (
        .clk     (clk),
        .en      (write_drop[c] | in_reset),
        .test_en (dft_scan_en),
        .gclk    (gclk_drop)
      );

      hpv_clock_gate u_gate_weight (
        .clk     (clk),
        .en      (write_weight[c] | in_reset),
        .test_en (dft_scan_en),
        .gclk    (gclk_weight)
      );

      hpv_clock_gate u_gate_tol01 (
        .clk     (clk),
        .en      (write_tol01[c] | in_reset),
        .test_en (dft_scan_en),
        .gclk    (gclk_tol01)
      );

      hpv_clock_gate u_gate_tol23 (
        .clk     (clk),
        .en      (write_tol23[c] | in_reset),
        .test_en (dft_scan_en),
        .gclk    (gclk_tol23)
      );

      hpv_clock_gate u_gate_streak (
        .clk     (clk),
        .en      (write_streak[c] | in_reset),
        .test_en (dft_scan_en),
        .gclk    (gclk_streak)
      );

      always @(posedge gclk_thresh or negedge rst_n) begin
        if (!rst_n)
          thresh_q <= 24'hC0_8040;
        else
          thresh_q <= req_wdata[23:0];
      end

      always @(posedge gclk_drop or negedge rst_n) begin
        if (!rst_n)
          drop_q <= 32'hFFAA_5500;
        else
          drop_q <= req_wdata;
      end

      // wr 7, wur 3, wu 5, wul 1
      always @(posedge gclk_weight or negedge rst_n) begin
        if (!rst_n)
          weight_q <= {5'd1, 5'd5, 5'd3, 5'd7};
        else
          weight_q <= weight_data;
      end

      always @(posedge gclk_tol01 or negedge rst_n) begin
        if (!rst_n)
          tol01_q <= {13'd256, 13'd256};
        else
          tol01_q <= {req_wdata[28:16], req_wdata[12:0]};
      end

      always @(posedge gclk_tol23 or negedge rst_n) begin
        if (!rst_n)
          tol23_q <= {13'd256, 13'd256};
        else
          tol23_q <= {req_wdata[28:16], req_wdata[12:0]};
      end

      always @(posedge gclk_streak or negedge rst_n) begin
        if (!rst_n)
          streak_q <= 16'h1000;
        else
          streak_q <= req_wdata[15:0];
      end

      // staging buses
      assign thresh[24*c+23:24*c]         = thresh_q;
      assign drop[32*c+31:32*c]           = drop_q;
      assign weight[20*c+19:20*c]         = weight_q;
      assign tol[13*(4*c)+25:13*(4*c)]    = tol01_q;
      assign tol[13*(4*c+2)+25:13*(4*c+2)] = tol23_q;
      assign streak_lim[16*c+15:16*c]     = streak_q;

      // read-back views
      assign ink_thresh[c] = {8'd0, thresh_q};
      assign ink_drop[c]   = drop_q;
      assign ink_weight[c] = {3'd0, weight_q[19:15], 3'd0, weight_q[14:10], 3'd0, weight_q[9:5], 3'd0, weight_q[4:0]};
      assign ink_tol01[c]  = {3'd0, tol01_q[25:13], 3'd0, tol01_q[12:0]};
      assign ink_tol23[c]  = {3'd0, tol23_q[25:13], 3'd0, tol23_q[12:0]};
      assign ink_streak[c] = {16'd0, streak_q};
    end
  endgenerate

  // control and interrupt enables
  reg [1:0] irq_en;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      irq_en <= 2'b00;
    else if (write_access & hit_irq_en)
      irq_en <= {req_wdata[2], req_wdata[0]};
  end

  // window offset is clamped to -4..+4 on write
  wire [3:0] window_clamped = ( req_wdata[3] & !req_wdata[2]) ? 4'b1100 :
                              (!req_wdata[3] &  req_wdata[2] & (req_wdata[1:0] != 2'b00)) ? 4'b0100 :
                              req_wdata[3:0];

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      align_w_init <= 4'd0;
      align_o_init <= 2'd0;
      align_freeze <= 1'b0;
    end else if (write_access & hit_align_init) begin
      align_w_init <= window_clamped;
      align_o_init <= req_wdata[9:8];
      align_freeze <= req_wdata[16];
    end
  end

  // commit
  // A commit while one is pending has no further effect, and commit_done
  // only arrives while one is pending, so the clear takes priority.
  always @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      commit_pend <= 1'b0;
    else if (commit_done)
      commit_pend <= 1'b0;
    else if (write_access & hit_ctrl & req_wdata[0])
      commit_pend <= 1'b1;
  end

  // status, set wins over a W1C write in the same cycle
  reg frame_err_flag;
  reg band_done_flag;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      frame_err_flag <= 1'b0;
      band_done_flag <= 1'b0;
    end else begin
      if (frame_err)
        frame_err_flag <= 1'b1;
      else if (write_access & hit_status & req_wdata[0])
        frame_err_flag <= 1'b0;
      if (band_done)
        band_done_flag <= 1'b1;
      else if (write_access & hit_status & req_wdata[2])
        band_done_flag <= 1'b0;
    end
  end

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      irq <= 1'b0;
    else
      irq <= (frame_err_flag & irq_en[0]) | (band_done_flag & irq_en[1]);
  end

  // counters
  wire gclk_count;

  hpv_clock_gate u_gate_count (
    .clk     (clk),
    .en      (band_done | in_reset),
    .test_en (dft_scan_en),
    .gclk    (gclk_count)
  );

  reg [31:0] band_count;
  reg [31:0] defect_count;
  reg [31:0] streak_count;

  always @(posedge gclk_count or negedge rst_n) begin
    if (!rst_n) begin
      band_count   <= 32'd0;
      defect_count <= 32'd0;
      streak_count <= 32'd0;
    end else begin
      band_count   <= band_count + 32'd1;
      defect_count <= defect_count + {16'd0, band_defects};
      streak_count <= streak_count + {16'd0, band_streaks};
    end
  end

  // read data
  reg [31:0] top_data;
  reg [31:0] ink_data;

  always @(*) begin
    case (top_index)
      6'd0:    top_data = ID_VALUE;
      6'd2:    top_data = {28'd0, page_active, band_done_flag, commit_pend, frame_err_flag};
      6'd3:    top_data = {29'd0, irq_en[1], 1'b0, irq_en[0]};
      6'd4:    top_data = {15'd0, align_freeze, 6'd0, align_o_init, 4'd0, align_w_init};
      6'd5:    top_data = {22'd0, align_o, 4'd0, align_w};
      6'd6:    top_data = {{8{bal_x[23]}}, bal_x};
      6'd7:    top_data = {{8{bal_y[23]}}, bal_y};
      6'd8:    top_data = band_count;
      6'd9:    top_data = defect_count;
      6'd10:   top_data = streak_count;
      6'd11:   top_data = {19'd0, edge_min_q};
      6'd12:   top_data = {8'd0, bal_lim_q};
      default: top_data = 32'd0;
    endcase
  end

  always @(*) begin
    case (ink_index)
      3'd0:    ink_data = ink_thresh[ink];
      3'd1:    ink_data = ink_drop[ink];
      3'd2:    ink_data = ink_weight[ink];
      3'd3:    ink_data = ink_tol01[ink];
      3'd4:    ink_data = ink_tol23[ink];
      3'd5:    ink_data = ink_streak[ink];
      default: ink_data = 32'd0;
    endcase
  end

  wire [31:0] read_data = top_page ? top_data :
                          ink_page ? ink_data :
                          32'd0;

  // response, held until the next access
  wire gclk_response;

  hpv_clock_gate u_gate_response (
    .clk     (clk),
    .en      (access),
    .test_en (dft_scan_en),
    .gclk    (gclk_response)
  );

  always @(posedge gclk_response) begin
    ack_rdata <= read_data;
    ack_error <= req_write & staged_error;
  end

endmodule
