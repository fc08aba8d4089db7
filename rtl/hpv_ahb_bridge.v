module hpv_ahb_bridge (
  input             ahb_hclk,
  input             fabric_rst_n,
  input             core_rst_n_async,
  input             ahb_hsel,
  input      [11:0] ahb_haddr,
  input      [1:0]  ahb_htrans,
  input             ahb_hwrite,
  input      [2:0]  ahb_hsize,
  input      [2:0]  ahb_hburst,
  input      [3:0]  ahb_hprot,
  input      [31:0] ahb_hwdata,
  input             ahb_hready,
  output            ahb_hreadyout,
  output     [31:0] ahb_hrdata,
  output            ahb_hresp,
  output            ahb_irq,
  output reg        req,
  output reg [11:2] req_addr,
  output reg        req_write,
  output reg [31:0] req_wdata,
  input             ack,
  input      [31:0] ack_rdata,
  input             ack_error,
  input             irq_core
);

  localparam [2:0] IDLE      = 3'd0;
  localparam [2:0] START     = 3'd1;
  localparam [2:0] WAIT      = 3'd2;
  localparam [2:0] DONE      = 3'd3;
  localparam [2:0] ERROR     = 3'd4;
  localparam [2:0] ERROR_END = 3'd5;
  localparam [2:0] HOLD      = 3'd6;
  localparam [2:0] RESET     = 3'd7;

  // An access that finds the core in reset waits up to seven cycles before
  // ERROR. That covers the three core and three fabric edges, under 100 ns,
  // from the release of the core reset pin until core_ready rises.
  localparam [2:0] HOLD_LIMIT = 3'd6;

  reg  [2:0]  state;
  reg  [2:0]  state_next;
  reg  [11:2] phase_addr;
  reg         phase_write;
  reg  [31:0] read_data;
  reg  [2:0]  hold_count;
  wire        core_ready;
  wire        ack_sync;

  // core reset seen in the fabric domain
  // It asserts at once and releases after two fabric edges, so even a short
  // core reset ends an access in flight with ERROR. No test-mode bypass is
  // needed: in scan test the core reset already comes from its pin.
  hpv_reset_sync u_core_reset_sync (
    .clk         (ahb_hclk),
    .rst_n_async (core_rst_n_async),
    .test_mode   (1'b0),
    .rst_n_sync  (core_ready)
  );

  // ack resets to high, so that only a low sampled after the fabric reset
  // allows a new request while the core may still hold an earlier one
  hpv_sync #(
    .WIDTH       (1),
    .RESET_VALUE (1'b1)
  ) u_ack_sync (
    .clk   (ahb_hclk),
    .rst_n (fabric_rst_n),
    .d     (ack),
    .q     (ack_sync)
  );

  hpv_sync u_irq_sync (
    .clk   (ahb_hclk),
    .rst_n (fabric_rst_n),
    .d     (irq_core),
    .q     (ahb_irq)
  );

  // address phase
  wire transfer   = ahb_hsel & ahb_hready & ahb_htrans[1];
  wire bad_access = (ahb_hsize != 3'b010) | (ahb_haddr[1:0] != 2'b00);
  wire phase_end  = (state == IDLE) | (state == DONE) | (state == ERROR_END);
  wire accept     = phase_end & transfer;

  always @(posedge ahb_hclk) begin
    if (accept) begin
      phase_addr  <= ahb_haddr[11:2];
      phase_write <= ahb_hwrite;
    end
  end

  // data phase
  always @(*) begin
    state_next = state;
    case (state)
      IDLE, DONE, ERROR_END: begin
        if (!transfer)
          state_next = IDLE;
        else if (bad_access)
          state_next = ERROR;
        else if (!core_ready)
          state_next = HOLD;
        else
          state_next = START;
      end
      HOLD: begin
        if (core_ready)
          state_next = START;
        else if (hold_count == HOLD_LIMIT)
          state_next = ERROR;
      end
      START: begin
        if (!core_ready)
          state_next = ERROR;
        else if (!ack_sync)
          state_next = WAIT;
      end
      WAIT: begin
        if (!core_ready)
          state_next = ERROR;
        else if (ack_sync)
          state_next = ack_error ? ERROR : DONE;
      end
      ERROR:
        state_next = ERROR_END;
      default:
        state_next = IDLE;
    endcase
  end

  // the bridge holds ahb_hreadyout low in reset and for one cycle after it,
  // so that a transfer started as soon as ahb_hresetn rises is not lost
  always @(posedge ahb_hclk or negedge fabric_rst_n) begin
    if (!fabric_rst_n)
      state <= RESET;
    else
      state <= state_next;
  end

  // an access that finds the core in reset waits for its release
  always @(posedge ahb_hclk or negedge fabric_rst_n) begin
    if (!fabric_rst_n)
      hold_count <= 3'd0;
    else if (state == HOLD)
      hold_count <= hold_count + 3'd1;
    else
      hold_count <= 3'd0;
  end

  // request level
  wire raise = (state == START) & core_ready & !ack_sync;

  always @(posedge ahb_hclk or negedge fabric_rst_n) begin
    if (!fabric_rst_n)
      req <= 1'b0;
    else if (raise)
      req <= 1'b1;
    else if ((state == DONE) | (state == ERROR_END))
      req <= 1'b0;
  end

  // held request fields, no reset
  always @(posedge ahb_hclk) begin
    if (raise) begin
      req_addr  <= phase_addr;
      req_write <= phase_write;
    end
    if (raise & phase_write)
      req_wdata <= ahb_hwdata;
  end

  // response
  always @(posedge ahb_hclk) begin
    if ((state == WAIT) & ack_sync & !phase_write)
      read_data <= ack_rdata;
  end

  assign ahb_hreadyout = phase_end;
  assign ahb_hresp     = (state == ERROR) | (state == ERROR_END);
  assign ahb_hrdata    = ((state == DONE) & !phase_write) ? read_data : 32'd0;

endmodule
