module hpv_rec_out (
  input         clk,
  input         rst_n,
  input         dft_scan_en,
  input         advance,
  input         rec_a_valid,
  input  [63:0] rec_a,
  input         rec_b_valid,
  input  [63:0] rec_b,
  output        rec_tvalid,
  input         rec_tready,
  output [63:0] rec_tdata,
  output        rec_tlast,
  output [3:0]  count
);

  reg [64:0] store [0:7];
  reg [2:0]  rd_ptr;
  reg [2:0]  wr_ptr;
  reg [3:0]  fill;
  reg        out_valid;
  reg [64:0] out_data;
  reg        skid_valid;
  reg [64:0] skid_data;

  // a band record goes ahead of the next band's cell record
  wire       push_b = advance & rec_b_valid;
  wire       push_a = advance & rec_a_valid;
  wire [2:0] wr_a   = wr_ptr + {2'b00, push_b};
  wire       take   = (fill != 4'd0) & !skid_valid;
  wire       xfer   = out_valid & rec_tready;

  // record store, each entry clocked only when it is written
  genvar entry;
  generate
    for (entry = 0; entry < 8; entry = entry + 1) begin : g_entry
      wire entry_clk;
      wire take_b = push_b & (wr_ptr == 3'(entry));
      wire take_a = push_a & (wr_a == 3'(entry));

      hpv_clock_gate u_clock_gate (
        .clk     (clk),
        .en      (take_b | take_a),
        .test_en (dft_scan_en),
        .gclk    (entry_clk)
      );

      always @(posedge entry_clk)
        store[entry] <= take_b ? {1'b1, rec_b} : {1'b0, rec_a};
    end
  endgenerate

  always @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      rd_ptr <= 3'd0;
      wr_ptr <= 3'd0;
      fill   <= 4'd0;
    end else begin
      wr_ptr <= wr_ptr + {2'b00, push_b} + {2'b00, push_a};
      if (take)
        rd_ptr <= rd_ptr + 3'd1;
      fill <= fill + {3'd0, push_b} + {3'd0, push_a} - {3'd0, take};
    end

  // port register with a skid entry, so the store sees rec_tready only registered
  always @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      out_valid  <= 1'b0;
      skid_valid <= 1'b0;
    end else if (!out_valid | xfer) begin
      out_valid  <= skid_valid | take;
      skid_valid <= 1'b0;
    end else if (take) begin
      skid_valid <= 1'b1;
    end

  always @(posedge clk)
    if (!out_valid | xfer) begin
      if (skid_valid)
        out_data <= skid_data;
      else
        out_data <= store[rd_ptr];
    end else if (take) begin
      skid_data <= store[rd_ptr];
    end

  assign rec_tvalid = out_valid;
  assign rec_tdata  = out_data[63:0];
  assign rec_tlast  = out_valid & out_data[64];
  assign count      = fill;

endmodule
