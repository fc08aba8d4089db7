`timescale 1ns/1ps

module hpv_ctrl_tb;

  localparam real CORE_HALF   = 6.1;
  localparam real FABRIC_HALF = 10.0;

  localparam [1:0] IDLE_T   = 2'b00;
  localparam [1:0] BUSY_T   = 2'b01;
  localparam [1:0] NONSEQ_T = 2'b10;
  localparam [1:0] SEQ_T    = 2'b11;

  // clocks and reset pins
  reg clk = 1'b0;
  reg ahb_hclk = 1'b0;
  reg rst_pin_n = 1'b1;
  reg fabric_pin_n = 1'b1;

  always #(CORE_HALF) clk = ~clk;

  initial begin
    #3.3;
    forever #(FABRIC_HALF) ahb_hclk = ~ahb_hclk;
  end

  wire rst_n;
  wire fabric_rst_n;

  hpv_reset_sync u_core_reset (
    .clk         (clk),
    .rst_n_async (rst_pin_n),
    .test_mode   (1'b0),
    .rst_n_sync  (rst_n)
  );

  hpv_reset_sync u_fabric_reset (
    .clk         (ahb_hclk),
    .rst_n_async (fabric_pin_n),
    .test_mode   (1'b0),
    .rst_n_sync  (fabric_rst_n)
  );

  // bus master outputs
  reg         hsel = 1'b0;
  reg  [11:0] haddr = 12'd0;
  reg  [1:0]  htrans = IDLE_T;
  reg         hwrite = 1'b0;
  reg  [2:0]  hsize = 3'b010;
  reg  [31:0] hwdata = 32'd0;
  wire        hreadyout;
  wire [31:0] hrdata;
  wire        hresp;
  wire        ahb_irq;

  // core-side inputs of the register bank
  reg         commit_done = 1'b0;
  reg         frame_err_pulse = 1'b0;
  reg         band_done = 1'b0;
  reg  [15:0] band_defects = 16'd0;
  reg  [15:0] band_streaks = 16'd0;
  reg  [3:0]  align_w = 4'd0;
  reg  [1:0]  align_o = 2'd0;
  reg  [23:0] bal_x = 24'd0;
  reg  [23:0] bal_y = 24'd0;
  reg         page_active = 1'b0;
  reg         race_frame = 1'b0;
  reg         race_band = 1'b0;
  reg         race_commit = 1'b0;

  wire        req;
  wire [11:2] req_addr;
  wire        req_write;
  wire [31:0] req_wdata;
  wire        ack;
  wire [31:0] ack_rdata;
  wire        ack_error;
  wire        irq_core;

  wire [95:0]  thresh;
  wire [127:0] drop;
  wire [79:0]  weight;
  wire [207:0] tol;
  wire [63:0]  streak_lim;
  wire [12:0]  edge_min;
  wire [23:0]  bal_lim;
  wire         commit_pend;
  wire [3:0]   align_w_init;
  wire [1:0]   align_o_init;
  wire         align_freeze;

  // a status set can be aimed at the cycle in which the core performs a write
  wire frame_err = frame_err_pulse | (race_frame & u_regs.write_access);
  wire band_done_in = band_done | (race_band & u_regs.write_access);
  wire commit_done_in = commit_done | (race_commit & u_regs.write_access);

  hpv_ahb_bridge u_bridge (
    .ahb_hclk         (ahb_hclk),
    .fabric_rst_n     (fabric_rst_n),
    .core_rst_n_async (rst_n),
    .ahb_hsel         (hsel),
    .ahb_haddr        (haddr),
    .ahb_htrans       (htrans),
    .ahb_hwrite       (hwrite),
    .ahb_hsize        (hsize),
    .ahb_hburst       (3'b000),
    .ahb_hprot        (4'b0011),
    .ahb_hwdata       (hwdata),
    .ahb_hready       (hreadyout),
    .ahb_hreadyout    (hreadyout),
    .ahb_hrdata       (hrdata),
    .ahb_hresp        (hresp),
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
    .rst_n        (rst_n),
    .dft_scan_en  (1'b0),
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
    .commit_done  (commit_done_in),
    .align_w_init (align_w_init),
    .align_o_init (align_o_init),
    .align_freeze (align_freeze),
    .frame_err    (frame_err),
    .band_done    (band_done_in),
    .band_defects (band_defects),
    .band_streaks (band_streaks),
    .align_w      (align_w),
    .align_o      (align_o),
    .bal_x        (bal_x),
    .bal_y        (bal_y),
    .page_active  (page_active),
    .irq          (irq_core)
  );

  integer errors = 0;

  task automatic fail(input string message);
    errors = errors + 1;
    $display("BENCH FAIL at %0t ns: %s", $time, message);
  endtask

  // register map
  localparam [11:0] A_ID           = 12'h000;
  localparam [11:0] A_CTRL         = 12'h004;
  localparam [11:0] A_STATUS       = 12'h008;
  localparam [11:0] A_IRQ_EN       = 12'h00C;
  localparam [11:0] A_ALIGN_INIT   = 12'h010;
  localparam [11:0] A_ALIGN_STATE  = 12'h014;
  localparam [11:0] A_BAL_X        = 12'h018;
  localparam [11:0] A_BAL_Y        = 12'h01C;
  localparam [11:0] A_BAND_COUNT   = 12'h020;
  localparam [11:0] A_DEFECT_COUNT = 12'h024;
  localparam [11:0] A_STREAK_COUNT = 12'h028;
  localparam [11:0] A_EDGE_MIN     = 12'h02C;
  localparam [11:0] A_BAL_LIM      = 12'h030;

  function automatic [11:0] ink_address(input integer ink, input integer index);
    ink_address = 12'h100 + 12'h20 * ink[11:0] + 12'h4 * index[11:0];
  endfunction

  // ---- master
  // Transfers are queued and issued back to back. The master follows
  // ahb_hready in both phases and is reset by the fabric reset pin.
  typedef struct {
    bit        write;
    bit [11:0] addr;
    bit [2:0]  size;
    bit [1:0]  trans;
    bit        sel;
    bit [31:0] wdata;
  } op_t;

  localparam integer OPS = 32768;

  op_t        queue[$];
  integer     finished = 0;
  bit         result_error [0:OPS-1];
  bit [31:0]  result_data [0:OPS-1];
  bit         result_aborted [0:OPS-1];
  realtime    result_accept [0:OPS-1];
  realtime    result_last_start [0:OPS-1];

  bit         ap_valid = 0;
  op_t        ap_op;
  integer     ap_id = 0;
  bit         dp_valid = 0;
  op_t        dp_op;
  integer     dp_id = 0;
  integer     next_id = 0;
  realtime    last_edge = 0;

  task automatic drive_address;
    if (queue.size() > 0) begin
      ap_op = queue.pop_front();
      ap_valid = 1;
      ap_id = next_id;
      next_id = next_id + 1;
      hsel   <= ap_op.sel;
      haddr  <= ap_op.addr;
      htrans <= ap_op.trans;
      hwrite <= ap_op.write;
      hsize  <= ap_op.size;
    end else begin
      ap_valid = 0;
      hsel   <= 1'b0;
      htrans <= IDLE_T;
      haddr  <= 12'd0;
      hwrite <= 1'b0;
      hsize  <= 3'b010;
    end
  endtask

  always @(posedge ahb_hclk or negedge fabric_pin_n) begin
    if (!fabric_pin_n) begin
      if (dp_valid) begin
        result_aborted[dp_id] = 1;
        finished = finished + 1;
      end
      if (ap_valid) begin
        result_aborted[ap_id] = 1;
        finished = finished + 1;
      end
      while (queue.size() > 0) begin
        void'(queue.pop_front());
        result_aborted[next_id] = 1;
        next_id = next_id + 1;
        finished = finished + 1;
      end
      ap_valid = 0;
      dp_valid = 0;
      hsel   <= 1'b0;
      htrans <= IDLE_T;
    end else if (hreadyout) begin
      if (dp_valid) begin
        result_error[dp_id] = hresp;
        result_data[dp_id] = hrdata;
        result_aborted[dp_id] = 0;
        result_last_start[dp_id] = last_edge;
        finished = finished + 1;
      end
      dp_valid = ap_valid;
      dp_op = ap_op;
      dp_id = ap_id;
      if (ap_valid)
        result_accept[ap_id] = $realtime;
      if (ap_valid && ap_op.write)
        hwdata <= ap_op.wdata;
      else
        hwdata <= 32'd0;
      drive_address();
    end
    last_edge = $realtime;
  end

  // an idle master starts its next address phase half a cycle early, and
  // IDLE may turn into NONSEQ while the bus waits
  always @(negedge ahb_hclk) begin
    if (fabric_pin_n && !ap_valid && queue.size() > 0)
      drive_address();
  end

  // returns the id that the transfer will get
  function automatic integer push_op(input bit write, input bit [11:0] addr, input bit [31:0] wdata,
                                     input bit [2:0] size = 3'b010, input bit [1:0] trans = NONSEQ_T,
                                     input bit sel = 1);
    op_t op;
    op.write = write;
    op.addr = addr;
    op.size = size;
    op.trans = trans;
    op.sel = sel;
    op.wdata = wdata;
    push_op = next_id + queue.size();
    queue.push_back(op);
  endfunction

  task automatic drain;
    while (queue.size() > 0 || ap_valid || dp_valid)
      @(posedge ahb_hclk);
    @(posedge ahb_hclk);
  endtask

  task automatic write_word(input bit [11:0] addr, input bit [31:0] data, input bit expect_error = 0);
    integer id;
    id = push_op(1, addr, data);
    drain();
    if (result_aborted[id])
      fail($sformatf("write %h was aborted", addr));
    else if (result_error[id] != expect_error)
      fail($sformatf("write %h: response %s, expected %s", addr,
                     result_error[id] ? "ERROR" : "OKAY", expect_error ? "ERROR" : "OKAY"));
  endtask

  task automatic read_word(input bit [11:0] addr, input bit [31:0] expected, input bit expect_error = 0);
    integer id;
    id = push_op(0, addr, 32'd0);
    drain();
    if (result_aborted[id])
      fail($sformatf("read %h was aborted", addr));
    else if (result_error[id] != expect_error)
      fail($sformatf("read %h: response %s, expected %s", addr,
                     result_error[id] ? "ERROR" : "OKAY", expect_error ? "ERROR" : "OKAY"));
    else if (!expect_error && result_data[id] !== expected)
      fail($sformatf("read %h: %h, expected %h", addr, result_data[id], expected));
  endtask

  task automatic read_value(input bit [11:0] addr, output bit [31:0] value);
    integer id;
    id = push_op(0, addr, 32'd0);
    drain();
    if (result_aborted[id] || result_error[id])
      fail($sformatf("read %h did not complete with OKAY", addr));
    value = result_data[id];
  endtask

  // ---- bus monitor
  // hrdata is zero outside the last cycle of an OKAY read, an ERROR takes
  // two cycles, and IDLE or BUSY gets a zero-wait OKAY. Sampled on the
  // falling edge, where bus and master state are settled.
  bit monitor_on = 0;
  bit error_first = 0;
  bit idle_phase = 0;

  always @(negedge ahb_hclk) begin
    if (monitor_on && fabric_pin_n && fabric_rst_n) begin
      if (hrdata != 32'd0 && !(dp_valid && !dp_op.write && hreadyout && !hresp))
        fail($sformatf("hrdata %h outside the last cycle of an OKAY read", hrdata));
      if (error_first && !(hresp && hreadyout))
        fail("ERROR response without its second cycle");
      if (hresp && hreadyout && !error_first)
        fail("ERROR second cycle without its first");
      if (idle_phase && !(hreadyout && !hresp))
        fail("IDLE or BUSY transfer without a zero-wait OKAY");
      if ($isunknown({hreadyout, hresp, hrdata, ahb_irq}))
        fail("unknown value on a bus output");
    end
    error_first = hresp && !hreadyout && fabric_rst_n;
    idle_phase = hsel && hreadyout && !htrans[1] && fabric_rst_n;
  end

  // ---- core access log
  // Every access that the register bank performs must match one issued
  // transfer that it has not performed before.
  typedef struct {
    bit        write;
    bit [11:2] addr;
    bit [31:0] wdata;
    integer    done;
  } expected_t;

  expected_t expected_accesses[$];
  integer    core_accesses = 0;
  bit        check_accesses = 0;

  function automatic void expect_access(input bit write, input bit [11:0] addr, input bit [31:0] wdata);
    expected_t entry;
    entry.write = write;
    entry.addr = addr[11:2];
    entry.wdata = write ? wdata : 32'd0;
    entry.done = 0;
    expected_accesses.push_back(entry);
  endfunction

  always @(posedge clk) begin
    if (rst_n && u_regs.access) begin
      core_accesses = core_accesses + 1;
      if (check_accesses) begin
        bit found;
        found = 0;
        foreach (expected_accesses[i]) begin
          if (!found && expected_accesses[i].done == 0 && expected_accesses[i].write == req_write &&
              expected_accesses[i].addr == req_addr &&
              (!req_write || expected_accesses[i].wdata == req_wdata)) begin
            expected_accesses[i].done = 1;
            found = 1;
          end
        end
        if (!found)
          fail($sformatf("core performed %s %h (%h), which was not issued or was repeated",
                         req_write ? "write" : "read", {req_addr, 2'b00}, req_wdata));
      end
    end
  end

  // ---- helpers for the core-side inputs
  task automatic core_pulse(input integer which);
    @(negedge clk);
    case (which)
      0: frame_err_pulse = 1'b1;
      1: band_done = 1'b1;
      2: commit_done = 1'b1;
      default: ;
    endcase
    @(negedge clk);
    frame_err_pulse = 1'b0;
    band_done = 1'b0;
    commit_done = 1'b0;
  endtask

  task automatic wait_fabric(input integer cycles);
    repeat (cycles) @(posedge ahb_hclk);
  endtask

  // ---- reset values
  bit [31:0] reset_value [0:47];
  bit [11:0] map_address [0:47];
  integer    map_size;

  task automatic build_map;
    integer c;
    map_size = 0;
    map_address[map_size] = A_ID;           reset_value[map_size] = 32'h4850_5601; map_size++;
    map_address[map_size] = A_CTRL;         reset_value[map_size] = 32'h0;         map_size++;
    map_address[map_size] = A_STATUS;       reset_value[map_size] = 32'h0;         map_size++;
    map_address[map_size] = A_IRQ_EN;       reset_value[map_size] = 32'h0;         map_size++;
    map_address[map_size] = A_ALIGN_INIT;   reset_value[map_size] = 32'h0;         map_size++;
    map_address[map_size] = A_ALIGN_STATE;  reset_value[map_size] = 32'h0;         map_size++;
    map_address[map_size] = A_BAL_X;        reset_value[map_size] = 32'h0;         map_size++;
    map_address[map_size] = A_BAL_Y;        reset_value[map_size] = 32'h0;         map_size++;
    map_address[map_size] = A_BAND_COUNT;   reset_value[map_size] = 32'h0;         map_size++;
    map_address[map_size] = A_DEFECT_COUNT; reset_value[map_size] = 32'h0;         map_size++;
    map_address[map_size] = A_STREAK_COUNT; reset_value[map_size] = 32'h0;         map_size++;
    map_address[map_size] = A_EDGE_MIN;     reset_value[map_size] = 32'd64;        map_size++;
    map_address[map_size] = A_BAL_LIM;      reset_value[map_size] = 32'd256;       map_size++;
    for (c = 0; c < 4; c++) begin
      map_address[map_size] = ink_address(c, 0); reset_value[map_size] = 32'h00C0_8040; map_size++;
      map_address[map_size] = ink_address(c, 1); reset_value[map_size] = 32'hFFAA_5500; map_size++;
      map_address[map_size] = ink_address(c, 2); reset_value[map_size] = 32'h0105_0307; map_size++;
      map_address[map_size] = ink_address(c, 3); reset_value[map_size] = 32'h0100_0100; map_size++;
      map_address[map_size] = ink_address(c, 4); reset_value[map_size] = 32'h0100_0100; map_size++;
      map_address[map_size] = ink_address(c, 5); reset_value[map_size] = 32'h0000_1000; map_size++;
    end
  endtask

  task automatic check_reset_values(input string when);
    integer i;
    for (i = 0; i < map_size; i++)
      read_word(map_address[i], reset_value[i]);
    if (thresh !== {4{24'hC0_8040}} || drop !== {4{32'hFFAA_5500}} ||
        weight !== {4{5'd1, 5'd5, 5'd3, 5'd7}} || tol !== {16{13'd256}} ||
        streak_lim !== {4{16'h1000}} || edge_min !== 13'd64 || bal_lim !== 24'd256)
      fail({"staging buses differ from the reset values ", when});
    if (commit_pend !== 1'b0 || align_w_init !== 4'd0 || align_o_init !== 2'd0 || align_freeze !== 1'b0)
      fail({"control outputs differ from the reset values ", when});
  endtask

  // unlisted addresses read zero and ignore writes
  bit [11:0] unlisted [0:9];

  initial begin
    unlisted[0] = 12'h034;
    unlisted[1] = 12'h0FC;
    unlisted[2] = 12'h118;
    unlisted[3] = 12'h11C;
    unlisted[4] = 12'h178;
    unlisted[5] = 12'h180;
    unlisted[6] = 12'h1F4;
    unlisted[7] = 12'h200;
    unlisted[8] = 12'h8AC;
    unlisted[9] = 12'hFFC;
  end

  // ---- access types
  function automatic [4:0] clamp_weight(input [4:0] value);
    clamp_weight = (value > 5'd16) ? 5'd16 : value;
  endfunction

  function automatic [31:0] weight_read(input [31:0] value);
    weight_read = {3'd0, clamp_weight(value[28:24]), 3'd0, clamp_weight(value[20:16]),
                   3'd0, clamp_weight(value[12:8]), 3'd0, clamp_weight(value[4:0])};
  endfunction

  function automatic [3:0] clamp_window(input [3:0] value);
    if ($signed(value) > 4)
      clamp_window = 4'd4;
    else if ($signed(value) < -4)
      clamp_window = 4'b1100;
    else
      clamp_window = value;
  endfunction

  task automatic test_access_types;
    integer c;
    integer i;
    bit [31:0] pattern [0:3][0:5];
    bit [31:0] value;

    // read-only and reads-zero registers ignore writes
    write_word(A_ID, 32'hFFFF_FFFF);
    write_word(A_CTRL, 32'hFFFF_FFFE);
    write_word(A_STATUS, 32'hFFFF_FFFF);
    write_word(A_ALIGN_STATE, 32'hFFFF_FFFF);
    write_word(A_BAL_X, 32'hFFFF_FFFF);
    write_word(A_BAL_Y, 32'hFFFF_FFFF);
    write_word(A_BAND_COUNT, 32'hFFFF_FFFF);
    write_word(A_DEFECT_COUNT, 32'hFFFF_FFFF);
    write_word(A_STREAK_COUNT, 32'hFFFF_FFFF);
    read_word(A_ID, 32'h4850_5601);
    read_word(A_CTRL, 32'h0);
    read_word(A_STATUS, 32'h0);
    read_word(A_ALIGN_STATE, 32'h0);
    read_word(A_BAND_COUNT, 32'h0);
    if (commit_pend)
      fail("CTRL write with bit 0 clear started a commit");

    // read-write fields and reserved bits
    write_word(A_IRQ_EN, 32'hFFFF_FFFF);
    read_word(A_IRQ_EN, 32'h0000_0005);
    write_word(A_IRQ_EN, 32'h0);
    read_word(A_IRQ_EN, 32'h0);
    write_word(A_ALIGN_INIT, 32'hFFFF_FFFF);
    read_word(A_ALIGN_INIT, 32'h0001_030F);
    if (align_w_init !== 4'hF || align_o_init !== 2'd3 || align_freeze !== 1'b1)
      fail("ALIGN_INIT outputs");
    for (i = 0; i < 16; i++) begin
      write_word(A_ALIGN_INIT, {15'd0, i[0], 6'd0, i[2:1], 4'd0, i[3:0]});
      read_word(A_ALIGN_INIT, {15'd0, i[0], 6'd0, i[2:1], 4'd0, clamp_window(i[3:0])});
      if (align_w_init !== clamp_window(i[3:0]))
        fail($sformatf("window %0d not clamped on the output", i));
    end
    write_word(A_ALIGN_INIT, 32'h0);

    // staged registers
    write_word(A_EDGE_MIN, 32'hFFFF_FFFF);
    read_word(A_EDGE_MIN, 32'h0000_1FFF);
    write_word(A_BAL_LIM, 32'hFFFF_FFFF);
    read_word(A_BAL_LIM, 32'h00FF_FFFF);
    if (edge_min !== 13'h1FFF || bal_lim !== 24'hFF_FFFF)
      fail("EDGE_MIN or BAL_LIM bus");
    write_word(A_EDGE_MIN, 32'h0000_0A5A);
    write_word(A_BAL_LIM, 32'h5A5A_5A5A);
    read_word(A_EDGE_MIN, 32'h0000_0A5A);
    read_word(A_BAL_LIM, 32'h005A_5A5A);

    for (c = 0; c < 4; c++) begin
      for (i = 0; i < 6; i++)
        pattern[c][i] = $urandom();
      pattern[c][2] = {3'd0, 5'd16 + c[4:0], 3'd0, 5'd17 + c[4:0], 3'd0, 5'd15 - c[4:0], 3'd0, 5'd31 - c[4:0]};
      for (i = 0; i < 6; i++)
        write_word(ink_address(c, i), pattern[c][i]);
    end
    for (c = 0; c < 4; c++) begin
      read_word(ink_address(c, 0), {8'd0, pattern[c][0][23:0]});
      read_word(ink_address(c, 1), pattern[c][1]);
      read_word(ink_address(c, 2), weight_read(pattern[c][2]));
      read_word(ink_address(c, 3), pattern[c][3] & 32'h1FFF_1FFF);
      read_word(ink_address(c, 4), pattern[c][4] & 32'h1FFF_1FFF);
      read_word(ink_address(c, 5), pattern[c][5] & 32'h0000_FFFF);
      value = weight_read(pattern[c][2]);
      if (thresh[24*c +: 24] !== pattern[c][0][23:0])
        fail($sformatf("thresh bus of colorant %0d", c));
      if (drop[32*c +: 32] !== pattern[c][1])
        fail($sformatf("drop bus of colorant %0d", c));
      if (weight[20*c +: 20] !== {value[28:24], value[20:16], value[12:8], value[4:0]})
        fail($sformatf("weight bus of colorant %0d", c));
      if (tol[13*(4*c) +: 13] !== pattern[c][3][12:0] || tol[13*(4*c+1) +: 13] !== pattern[c][3][28:16] ||
          tol[13*(4*c+2) +: 13] !== pattern[c][4][12:0] || tol[13*(4*c+3) +: 13] !== pattern[c][4][28:16])
        fail($sformatf("tol bus of colorant %0d", c));
      if (streak_lim[16*c +: 16] !== pattern[c][5][15:0])
        fail($sformatf("streak_lim bus of colorant %0d", c));
    end

    // weights at and around the clamp
    for (i = 0; i < 32; i++) begin
      write_word(ink_address(3, 2), {3'd0, i[4:0], 3'd0, i[4:0], 3'd0, i[4:0], 3'd0, i[4:0]});
      read_word(ink_address(3, 2), {4{3'd0, clamp_weight(i[4:0])}});
    end

    // unlisted addresses
    for (i = 0; i < 10; i++) begin
      write_word(unlisted[i], 32'hFFFF_FFFF);
      read_word(unlisted[i], 32'h0);
    end
    read_word(A_EDGE_MIN, 32'h0000_0A5A);
    read_word(ink_address(0, 1), pattern[0][1]);
    read_word(A_IRQ_EN, 32'h0);
  endtask

  // ---- read-only inputs
  task automatic test_inputs;
    @(negedge clk);
    align_w = 4'hC;
    align_o = 2'd2;
    bal_x = 24'h80_0001;
    bal_y = 24'h7F_FFFE;
    page_active = 1'b1;
    read_word(A_ALIGN_STATE, 32'h0000_020C);
    read_word(A_BAL_X, 32'hFF80_0001);
    read_word(A_BAL_Y, 32'h007F_FFFE);
    read_word(A_STATUS, 32'h0000_0008);
    @(negedge clk);
    align_w = 4'h3;
    align_o = 2'd1;
    bal_x = 24'h00_1234;
    bal_y = 24'hFF_FFFF;
    page_active = 1'b0;
    read_word(A_ALIGN_STATE, 32'h0000_0103);
    read_word(A_BAL_X, 32'h0000_1234);
    read_word(A_BAL_Y, 32'hFFFF_FFFF);
    read_word(A_STATUS, 32'h0000_0000);
    @(negedge clk);
    align_w = 4'd0;
    align_o = 2'd0;
    bal_x = 24'd0;
    bal_y = 24'd0;
  endtask

  // ---- status, interrupt and counters
  task automatic test_status;
    integer i;
    bit [31:0] defects;
    bit [31:0] streaks;

    core_pulse(0);
    read_word(A_STATUS, 32'h1);
    wait_fabric(4);
    if (ahb_irq !== 1'b0)
      fail("interrupt without IRQ_EN");
    write_word(A_IRQ_EN, 32'h1);
    wait_fabric(4);
    if (ahb_irq !== 1'b1)
      fail("FRAME_ERR with IRQ_EN bit 0 gives no interrupt");
    write_word(A_STATUS, 32'h4);
    read_word(A_STATUS, 32'h1);
    write_word(A_STATUS, 32'h1);
    read_word(A_STATUS, 32'h0);
    wait_fabric(4);
    if (ahb_irq !== 1'b0)
      fail("interrupt stays after W1C");

    defects = 0;
    streaks = 0;
    for (i = 0; i < 5; i++) begin
      @(negedge clk);
      band_defects = $urandom();
      band_streaks = $urandom();
      defects = defects + band_defects;
      streaks = streaks + band_streaks;
      band_done = 1'b1;
      @(negedge clk);
      band_done = 1'b0;
      band_defects = $urandom();
      band_streaks = $urandom();
      repeat (3) @(negedge clk);
    end
    // a long band_done burst with changing counts
    for (i = 0; i < 3; i++) begin
      @(negedge clk);
      band_defects = 16'hFFFF - i[15:0];
      band_streaks = 16'h8000 + i[15:0];
      defects = defects + band_defects;
      streaks = streaks + band_streaks;
      band_done = 1'b1;
    end
    @(negedge clk);
    band_done = 1'b0;
    read_word(A_BAND_COUNT, 32'd8);
    read_word(A_DEFECT_COUNT, defects);
    read_word(A_STREAK_COUNT, streaks);
    read_word(A_STATUS, 32'h4);
    wait_fabric(4);
    if (ahb_irq !== 1'b0)
      fail("BAND_DONE gives an interrupt with IRQ_EN bit 2 clear");
    write_word(A_IRQ_EN, 32'h4);
    wait_fabric(4);
    if (ahb_irq !== 1'b1)
      fail("BAND_DONE with IRQ_EN bit 2 gives no interrupt");
    write_word(A_STATUS, 32'h4);
    read_word(A_STATUS, 32'h0);
    wait_fabric(4);
    if (ahb_irq !== 1'b0)
      fail("interrupt stays after BAND_DONE is cleared");

    // a set in the cycle of the W1C write wins
    core_pulse(0);
    race_frame = 1'b1;
    write_word(A_STATUS, 32'h1);
    race_frame = 1'b0;
    read_word(A_STATUS, 32'h1);
    write_word(A_STATUS, 32'h1);
    read_word(A_STATUS, 32'h0);
    core_pulse(1);
    race_band = 1'b1;
    write_word(A_STATUS, 32'h4);
    race_band = 1'b0;
    read_word(A_STATUS, 32'h4);
    write_word(A_STATUS, 32'h5);
    read_word(A_STATUS, 32'h0);
    write_word(A_IRQ_EN, 32'h0);
  endtask

  // ---- commit
  task automatic test_commit;
    integer c;
    integer i;
    bit [31:0] saved [0:5];

    for (i = 0; i < 6; i++)
      read_value(ink_address(2, i), saved[i]);
    write_word(A_CTRL, 32'h1);
    read_word(A_STATUS, 32'h2);
    if (commit_pend !== 1'b1)
      fail("commit_pend not set by COMMIT");
    read_word(A_CTRL, 32'h0);

    // staged writes are refused, others go on
    write_word(A_EDGE_MIN, 32'h123, 1);
    write_word(A_BAL_LIM, 32'h456, 1);
    for (c = 0; c < 4; c++)
      for (i = 0; i < 6; i++)
        write_word(ink_address(c, i), 32'hDEAD_0000 + i, 1);
    for (i = 0; i < 6; i++)
      read_word(ink_address(2, i), saved[i]);
    read_word(A_EDGE_MIN, 32'h0000_0A5A);
    read_word(A_BAL_LIM, 32'h005A_5A5A);
    write_word(A_IRQ_EN, 32'h4);
    read_word(A_IRQ_EN, 32'h4);
    write_word(A_IRQ_EN, 32'h0);
    write_word(ink_address(0, 6), 32'h1, 0);
    write_word(A_CTRL, 32'h1);
    read_word(A_STATUS, 32'h2);

    // commit_done clears, a write in the same cycle has no further effect
    core_pulse(2);
    read_word(A_STATUS, 32'h0);
    if (commit_pend !== 1'b0)
      fail("commit_pend not cleared by commit_done");
    write_word(ink_address(2, 0), 32'h0011_2233);
    read_word(ink_address(2, 0), 32'h0011_2233);
    write_word(A_CTRL, 32'h1);
    race_commit = 1'b1;
    write_word(A_CTRL, 32'h1);
    race_commit = 1'b0;
    read_word(A_STATUS, 32'h0);
    write_word(ink_address(2, 0), saved[0]);
  endtask

  // ---- size and alignment
  task automatic test_size_alignment;
    integer i;
    integer id;
    bit [2:0] size;
    for (i = 0; i < 8; i++) begin
      size = i[2:0];
      if (size != 3'b010) begin
        id = push_op(1, A_IRQ_EN, 32'h5, size);
        void'(push_op(0, A_ID, 32'h0, size));
        drain();
        if (!result_error[id] || !result_error[id + 1])
          fail($sformatf("size %0d not answered with ERROR", size));
      end
    end
    for (i = 1; i < 4; i++) begin
      id = push_op(1, A_IRQ_EN + i[11:0], 32'h5);
      void'(push_op(0, A_ID + i[11:0], 32'h0));
      void'(push_op(1, ink_address(1, 1) + i[11:0], 32'h0));
      drain();
      if (!result_error[id] || !result_error[id + 1] || !result_error[id + 2])
        fail($sformatf("address offset %0d not answered with ERROR", i));
    end
    read_word(A_IRQ_EN, 32'h0);
  endtask

  // ---- transfer types and pipelining
  task automatic test_transfers;
    integer id;
    id = push_op(0, A_ID, 32'h0, 3'b010, IDLE_T);
    void'(push_op(1, A_IRQ_EN, 32'h5, 3'b010, BUSY_T));
    void'(push_op(1, A_IRQ_EN, 32'h1));
    void'(push_op(0, A_IRQ_EN, 32'h0, 3'b010, SEQ_T));
    void'(push_op(0, A_ID, 32'h0, 3'b010, BUSY_T));
    void'(push_op(1, A_ALIGN_INIT, 32'h0000_0203, 3'b010, SEQ_T));
    void'(push_op(0, A_ALIGN_INIT, 32'h0));
    void'(push_op(1, A_IRQ_EN, 32'h0, 3'b000));
    void'(push_op(0, A_IRQ_EN, 32'h0));
    drain();
    if (result_error[id + 2] || result_error[id + 3] || result_data[id + 3] !== 32'h1)
      fail("back-to-back write and read of IRQ_EN");
    if (result_error[id + 6] || result_data[id + 6] !== 32'h0000_0203)
      fail("back-to-back write and read of ALIGN_INIT");
    if (!result_error[id + 7] || result_error[id + 8] || result_data[id + 8] !== 32'h1)
      fail("ERROR between two transfers");
    write_word(A_IRQ_EN, 32'h0);
    write_word(A_ALIGN_INIT, 32'h0);

    // a deselected transfer is ignored
    void'(push_op(1, A_IRQ_EN, 32'h5, 3'b010, NONSEQ_T, 0));
    read_word(A_IRQ_EN, 32'h0);
  endtask

  // ---- outcome counts
  integer held_then_started = 0;
  integer held_then_refused = 0;
  integer ended_in_error = 0;
  integer ended_okay = 0;

  always @(posedge ahb_hclk) begin
    if (u_bridge.state == 3'd6 && u_bridge.state_next == 3'd1)
      held_then_started = held_then_started + 1;
    if (u_bridge.state == 3'd6 && u_bridge.state_next == 3'd4)
      held_then_refused = held_then_refused + 1;
  end

  // ---- resets in mid-access
  // For each domain, operation and reset length, the reset pin falls at
  // every phase of one access in steps of 3.1 ns. At a core reset an access
  // in flight ends with ERROR unless its last cycle had begun, and a write
  // is gone after the reset. An access that starts while the bridge still
  // sees a short core reset may complete after it. At a fabric reset the
  // outcome is free. Either way the first access after the reset starts in
  // the first fabric cycle after the pin rises and must complete normally.
  integer scenario_count = 0;

  task automatic reset_scenario(input bit core, input bit write, input real offset, input real length);
    integer    id;
    integer    during_id;
    integer    first_id;
    integer    before_accesses;
    bit [31:0] old_value;
    bit [31:0] new_value;
    bit [31:0] next_value;
    bit [31:0] after_value;
    bit [11:0] target;
    bit        started_in_reset;
    bit        done_in_flight;
    realtime   reset_time;
    realtime   remaining;
    string     label;
    string     domain;
    string     operation;

    target = ink_address(scenario_count % 4, 1);
    new_value = 32'h1000_0000 + scenario_count;
    next_value = new_value ^ 32'h0F0F_0000;
    domain = core ? "core" : "fabric";
    operation = write ? "write" : "read";
    label = $sformatf("%s reset of %0.0f ns at +%0.1f ns during a %s", domain, length, offset, operation);
    read_value(target, old_value);
    expected_accesses.delete();
    check_accesses = 1;
    before_accesses = core_accesses;

    // the access and the reset
    @(posedge ahb_hclk);
    #(1.0);
    expect_access(write, target, new_value);
    id = push_op(write, target, write ? new_value : 32'd0);
    #(offset);
    reset_time = $realtime;
    if (core)
      rst_pin_n = 1'b0;
    else
      fabric_pin_n = 1'b0;

    // every access during a long core reset gets ERROR
    if (core && length > 500.0) begin
      wait (finished > id);
      during_id = push_op(1, target, 32'hBAD0_0000);
      void'(push_op(0, target, 32'd0));
        wait (finished > during_id + 1);
      if (!result_error[during_id] || !result_error[during_id + 1])
        fail($sformatf("access during a long core reset not answered with ERROR (%0d %0d %0d %0d): %s",
                       result_error[during_id], result_error[during_id + 1], result_aborted[during_id],
                       result_aborted[during_id + 1], label));
    end

    remaining = reset_time + length - $realtime;
    if (remaining > 0)
      #(remaining);
    @(posedge ahb_hclk);
    #(1.0);
    if (core)
      rst_pin_n = 1'b1;
    else
      fabric_pin_n = 1'b1;

    // first access in the first cycle after the pin rises
    first_id = push_op(0, target, 32'd0);
    void'(push_op(1, target, next_value));
    void'(push_op(0, target, 32'd0));
    expect_access(0, target, 32'd0);
    expect_access(1, target, next_value);
    expect_access(0, target, 32'd0);
    wait (finished >= first_id + 3);
    @(posedge ahb_hclk);

    // outcome of the interrupted access
    after_value = old_value;
    if (core) begin
      started_in_reset = (reset_time <= result_accept[id]);
      done_in_flight = !result_error[id] && !started_in_reset && reset_time < result_last_start[id];
      if (result_aborted[id])
        fail({"access aborted: ", label});
      else if (done_in_flight)
        fail({"access in flight ended with OKAY: ", label});
      else if (started_in_reset && length > 500.0 && !result_error[id])
        fail({"access during a long core reset ended with OKAY: ", label});
      else if (!result_error[id] && !write && result_data[id] !== (started_in_reset ? 32'hFFAA_5500 : old_value))
        fail({"read beside a core reset returned wrong data: ", label});
      after_value = (write && started_in_reset && !result_error[id]) ? new_value : 32'hFFAA_5500;
      if (result_error[id])
        ended_in_error = ended_in_error + 1;
      else
        ended_okay = ended_okay + 1;
    end

    // the register holds its reset value or, where allowed, the write
    if (result_aborted[first_id] || result_error[first_id])
      fail({"first access after the reset failed: ", label});
    else if (core && result_data[first_id] !== after_value)
      fail($sformatf("register reads %h after the reset, expected %h: %s", result_data[first_id], after_value, label));
    else if (!core && result_data[first_id] !== old_value && !(write && result_data[first_id] === new_value))
      fail($sformatf("register reads %h after the reset: %s", result_data[first_id], label));
    if (result_error[first_id + 1] || result_error[first_id + 2] || result_data[first_id + 2] !== next_value)
      fail({"write and read after the reset: ", label});

    // the later transfers ran exactly once, the interrupted one at most once
    if (core_accesses - before_accesses < 3 || core_accesses - before_accesses > 4)
      fail($sformatf("%0d core accesses for one interrupted and three later transfers: %s",
                     core_accesses - before_accesses, label));
    check_accesses = 0;
    write_word(target, 32'hFFAA_5500);
    scenario_count = scenario_count + 1;
  endtask

  task automatic test_resets;
    integer step;
    integer length_index;
    real    lengths [0:2];
    lengths[0] = 8.0;
    lengths[1] = 45.0;
    lengths[2] = 1000.0;
    for (length_index = 0; length_index < 3; length_index++)
      for (step = 0; step < 75; step++) begin
        reset_scenario(1, 1, 3.1 * step, lengths[length_index]);
        reset_scenario(1, 0, 3.1 * step, lengths[length_index]);
        reset_scenario(0, 1, 3.1 * step, lengths[length_index]);
        reset_scenario(0, 0, 3.1 * step, lengths[length_index]);
      end
  endtask

  // ---- main
  initial begin
    // The pins fall only after the synchronised resets have risen, because a
    // two-state simulator starts them low and flops on a gated clock would
    // otherwise never see a reset edge.
    build_map();
    #(100.0);
    rst_pin_n = 1'b0;
    fabric_pin_n = 1'b0;
    #(47.0);
    rst_pin_n = 1'b1;
    #(13.0);
    fabric_pin_n = 1'b1;
    wait_fabric(1);
    monitor_on = 1;

    check_reset_values("after power-on reset");
    test_access_types();
    test_inputs();
    test_status();
    test_commit();
    test_size_alignment();
    test_transfers();
    test_resets();

    // a last core reset restores every register
    @(negedge clk);
    rst_pin_n = 1'b0;
    #(100.0);
    rst_pin_n = 1'b1;
    check_reset_values("after a core reset");

    $display("%0d reset scenarios, %0d bus operations, %0d core accesses", scenario_count, next_id, core_accesses);
    $display("core resets: %0d interrupted accesses ended with ERROR, %0d with OKAY", ended_in_error, ended_okay);
    $display("accesses that found the core in reset: %0d waited and went on, %0d were refused",
             held_then_started, held_then_refused);
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL: %0d errors", errors);
    $finish;
  end

  initial begin
    #(20_000_000.0);
    $display("BENCH FAIL: watchdog");
    $finish;
  end

endmodule
