module hpv_ref_in (
  input          clk,
  input          rst_n,
  input          dft_scan_en,
  input          ref_tvalid,
  output         ref_tready,
  input  [127:0] ref_tdata,
  input          ref_tlast,
  input          ref_tuser,
  input          pop,
  output [2:0]   count,
  output [127:0] head_data,
  output         head_last,
  output         head_user,
  output         next_last,
  output         next_user
);

  reg         ready_q;
  reg         port_valid;
  reg [129:0] port_beat;
  reg [127:0] store [0:3];
  reg [1:0]   flags [0:3];
  reg [1:0]   rd_ptr;
  reg [1:0]   wr_ptr;
  reg [2:0]   fill;

  wire [2:0] fill_next = fill + {2'b00, port_valid} - {2'b00, pop};
  wire [1:0] rd_next_ptr = rd_ptr + 2'd1;

  // port register
  always @(posedge clk or negedge rst_n)
    if (!rst_n)
      port_valid <= 1'b0;
    else
      port_valid <= ref_tvalid & ready_q;

  always @(posedge clk)
    port_beat <= {ref_tuser, ref_tlast, ref_tdata};

  // ready assumes the beat now in flight will also land
  always @(posedge clk or negedge rst_n)
    if (!rst_n)
      ready_q <= 1'b0;
    else
      ready_q <= ({1'b0, fill_next} + {3'b000, ready_q}) <= 4'd3;

  // beat store, each entry clocked only when it is written
  genvar entry;
  generate
    for (entry = 0; entry < 4; entry = entry + 1) begin : g_entry
      wire entry_clk;
      wire write = port_valid & (wr_ptr == 2'(entry));

      hpv_clock_gate u_clock_gate (
        .clk     (clk),
        .en      (write),
        .test_en (dft_scan_en),
        .gclk    (entry_clk)
      );

      always @(posedge entry_clk) begin
        store[entry] <= port_beat[127:0];
        flags[entry] <= port_beat[129:128];
      end
    end
  endgenerate

  always @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      rd_ptr <= 2'd0;
      wr_ptr <= 2'd0;
      fill   <= 3'd0;
    end else begin
      if (port_valid)
        wr_ptr <= wr_ptr + 2'd1;
      if (pop)
        rd_ptr <= rd_next_ptr;
      fill <= fill_next;
    end

  wire [1:0] head_flags = flags[rd_ptr];
  wire [1:0] next_flags = flags[rd_next_ptr];

  assign ref_tready = ready_q;
  assign count      = fill;
  assign head_data  = store[rd_ptr];
  assign head_last  = head_flags[0];
  assign head_user  = head_flags[1];
  assign next_last  = next_flags[0];
  assign next_user  = next_flags[1];

endmodule
