`timescale 1ns / 1ps

module hpv_tb;
  import hpv_model_pkg::*;
  import hpv_tb_pkg::*;

  // ports
  logic clk;
  logic rst_n;
  logic ref_tvalid;
  logic ref_tready;
  logic [127:0] ref_tdata;
  logic ref_tlast;
  logic ref_tuser;
  logic [1:0] dma_row_offset;
  logic dma_row_offset_valid;
  logic cam_tvalid;
  logic cam_tready;
  logic [127:0] cam_tdata;
  logic cam_tlast;
  logic cam_tuser;
  logic rec_tvalid;
  logic rec_tready;
  logic [63:0] rec_tdata;
  logic rec_tlast;
  logic ahb_hclk;
  logic ahb_hresetn;
  logic ahb_hsel;
  logic [11:0] ahb_haddr;
  logic [1:0] ahb_htrans;
  logic ahb_hwrite;
  logic [2:0] ahb_hsize;
  logic [2:0] ahb_hburst;
  logic [3:0] ahb_hprot;
  logic [31:0] ahb_hwdata;
  logic ahb_hready;
  logic ahb_hreadyout;
  logic [31:0] ahb_hrdata;
  logic ahb_hresp;
  logic ahb_irq;
  logic dft_scan_en;
  logic dft_test_mode;
  logic [8:0] dft_scan_in;
  logic [8:0] dft_scan_out;

  hpv_top dut (
    .clk(clk),
    .rst_n(rst_n),
    .ref_tvalid(ref_tvalid),
    .ref_tready(ref_tready),
    .ref_tdata(ref_tdata),
    .ref_tlast(ref_tlast),
    .ref_tuser(ref_tuser),
    .dma_row_offset(dma_row_offset),
    .dma_row_offset_valid(dma_row_offset_valid),
    .cam_tvalid(cam_tvalid),
    .cam_tready(cam_tready),
    .cam_tdata(cam_tdata),
    .cam_tlast(cam_tlast),
    .cam_tuser(cam_tuser),
    .rec_tvalid(rec_tvalid),
    .rec_tready(rec_tready),
    .rec_tdata(rec_tdata),
    .rec_tlast(rec_tlast),
    .ahb_hclk(ahb_hclk),
    .ahb_hresetn(ahb_hresetn),
    .ahb_hsel(ahb_hsel),
    .ahb_haddr(ahb_haddr),
    .ahb_htrans(ahb_htrans),
    .ahb_hwrite(ahb_hwrite),
    .ahb_hsize(ahb_hsize),
    .ahb_hburst(ahb_hburst),
    .ahb_hprot(ahb_hprot),
    .ahb_hwdata(ahb_hwdata),
    .ahb_hready(ahb_hready),
    .ahb_hreadyout(ahb_hreadyout),
    .ahb_hrdata(ahb_hrdata),
    .ahb_hresp(ahb_hresp),
    .ahb_irq(ahb_irq),
    .dft_scan_en(dft_scan_en),
    .dft_test_mode(dft_test_mode),
    .dft_scan_in(dft_scan_in),
    .dft_scan_out(dft_scan_out)
  );

  hpv_tb_stream u_ref (
    .clk(clk),
    .tready(ref_tready),
    .tvalid(ref_tvalid),
    .tdata(ref_tdata),
    .tlast(ref_tlast),
    .tuser(ref_tuser)
  );

  hpv_tb_stream u_cam (
    .clk(clk),
    .tready(cam_tready),
    .tvalid(cam_tvalid),
    .tdata(cam_tdata),
    .tlast(cam_tlast),
    .tuser(cam_tuser)
  );

  // single-slave bus
  assign ahb_hready = ahb_hreadyout;

  string test_name;
  int seed;
  real period_ns;
  real core_period_ns;
  hpv_random rng;
  hpv_board board;
  hpv_ahb_client ahb;
  longint cycle;

  // clocks
  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = 12.2;
    core_period_ns = period_ns;
    clk = 0;
    forever #(core_period_ns / 2.0) clk = ~clk;
  end

  // fabric clock at an odd phase
  realtime fabric_origin_ns = 7.3;
  real fabric_stretch_ns = 0.0;
  int fabric_moves = 0;

  // A run may stretch one low phase to move the fabric edges against the core clock, because at some core
  // periods the two clocks keep a fixed phase and some core edges are never reached from a fabric edge.
  initial begin
    ahb_hclk = 0;
    #7.3;
    forever begin
      #10.0 ahb_hclk = 1;
      #10.0 ahb_hclk = 0;
      if (fabric_stretch_ns > 0.0) begin
        #(fabric_stretch_ns);
        fabric_stretch_ns = 0.0;
      end
    end
  end

  function automatic void fail(string message);
    hpv_log::fail(message);
  endfunction

  always @(posedge clk) begin
    cycle++;
    hpv_log::cycle = cycle;
    if (hpv_log::errors >= 10)
      finish_run(0);
  end

  // record monitor
  bit [63:0] rec_held;
  bit rec_held_last;
  bit rec_stalled;
  bit rec_ready_random;
  int rec_ready_percent;

  always @(posedge clk) begin
    if (rst_n && rec_tvalid && rec_tready)
      board.check_record(rec_tdata, rec_tlast);

    // held while not taken
    if (rst_n && rec_stalled && (!rec_tvalid || rec_tdata != rec_held || rec_tlast != rec_held_last))
      fail("rec_tdata or rec_tvalid changed while rec_tready was low");
    rec_stalled = rst_n && rec_tvalid && !rec_tready;
    rec_held = rec_tdata;
    rec_held_last = rec_tlast;

    rec_tready <= !rec_ready_random || (rng.below(100) < rec_ready_percent);
  end

  // row offset pulses
  bit pulse_before;

  always @(posedge clk) begin
    if (rst_n && dma_row_offset_valid) begin
      if (pulse_before)
        fail("dma_row_offset_valid high for two cycles");
      board.check_pulse(dma_row_offset);
    end
    pulse_before = rst_n && dma_row_offset_valid;
    if (board.pulse_q.size() != 0 && board.pulse_q[0].target_id >= 0 && u_ref.start_id.size() != 0
        && u_ref.start_id[u_ref.start_id.size() - 1] >= board.pulse_q[0].target_id) begin
      fail($sformatf("no row offset pulse after band id %0d before band id %0d started", board.pulse_q[0].band_id,
                     board.pulse_q[0].target_id));
      void'(board.pulse_q.pop_front());
    end
  end

  // stream ports are closed during a core reset
  always @(posedge clk)
    if (!rst_n && cycle > 4 && (ref_tready || cam_tready || rec_tvalid))
      fail($sformatf("ready or record valid high in core reset (ref %0d cam %0d rec %0d)", ref_tready, cam_tready,
                     rec_tvalid));

  // AHB response rules
  bit ahb_read_pending;
  bit ahb_error_first;

  always @(posedge ahb_hclk) begin
    if (ahb_hresetn) begin
      if (ahb_error_first && !(ahb_hresp && ahb_hreadyout))
        fail("ERROR response not held for its second cycle");
      if (ahb_hrdata != 0 && !(ahb_read_pending && ahb_hreadyout && !ahb_hresp))
        fail($sformatf("ahb_hrdata %h outside the last cycle of an OKAY read", ahb_hrdata));
    end
    if (!ahb_hresetn && ahb_hreadyout && cycle > 4)
      fail("ahb_hreadyout high in fabric reset");
    ahb_error_first = ahb_hresetn && ahb_hresp && !ahb_hreadyout;
  end

  task automatic ahb_idle();
    ahb_hsel <= 0;
    ahb_htrans <= IDLE;
    ahb_haddr <= '0;
    ahb_hwrite <= 0;
    ahb_hsize <= WORD;
    ahb_hburst <= '0;
    ahb_hprot <= 4'b0011;
    ahb_hwdata <= '0;
  endtask

  // AHB master, one request at a time
  hpv_ahb_request_t ahb_request;
  int ahb_state;

  task automatic ahb_address_phase(hpv_ahb_request_t request);
    ahb_request = request;
    ahb_result_reset();
    ahb_hsel <= 1;
    ahb_htrans <= request.trans;
    ahb_haddr <= request.address;
    ahb_hwrite <= request.write;
    ahb_hsize <= request.size;
    ahb_hburst <= '0;
    ahb_state = 1;
  endtask

  function automatic void ahb_result_reset();
    ahb.result_data = '0;
    ahb.result_status = ABORTED;
  endfunction

  function automatic void ahb_complete();
    ahb_state = 0;
    ahb.completed++;
    ->ahb.done;
  endfunction

  always @(posedge ahb_hclk) begin
    if (ahb != null) begin
      if (!ahb_hresetn) begin
        if (ahb_state != 0)
          ahb_complete();
        ahb_read_pending <= 0;
        ahb_idle();
      end else begin
        case (ahb_state)
          1:
            if (ahb_hready) begin
              ahb_read_pending <= !ahb_request.write && ahb_request.trans[1];
              ahb_hsel <= 0;
              ahb_htrans <= IDLE;
              ahb_hwdata <= ahb_request.write ? ahb_request.wdata : 32'd0;
              ahb.data_cycles = 0;
              ahb_state = 2;
            end
          2: begin
            ahb.data_cycles++;
            if (ahb_hready) begin
              ahb.result_status = ahb_hresp ? ERROR : OKAY;
              ahb.result_data = ahb_hrdata;
              ahb_read_pending <= 0;
              ahb_idle();
              ahb_complete();
            end
          end
          default: ;
        endcase
        if (ahb_state == 0 && ahb.requests.size() != 0)
          ahb_address_phase(ahb.requests.pop_front());
      end
    end
  end

  // an access whose address phase is on the bus in the current fabric cycle, as right after a reset ends
  task automatic ahb_access_now(input bit write, input bit [11:0] address, input bit [31:0] wdata,
                                output bit [31:0] rdata, output int status);
    hpv_ahb_request_t request;
    int ticket;
    request.write = write;
    request.address = address;
    request.wdata = wdata;
    request.size = WORD;
    request.trans = NONSEQ;
    while (ahb_state != 0 || ahb.requests.size() != 0)
      @(ahb.done);

    // Step off a possible fabric edge at this instant, so that the master process takes the request at the next one.
    #1.0;
    ticket = ahb.issued;
    ahb.issued++;
    ahb_address_phase(request);
    while (ahb.completed <= ticket)
      @(ahb.done);
    rdata = ahb.result_data;
    status = ahb.result_status;
  endtask

  `include "hpv_tb_access.svh"

  task automatic load_table(hpv_table table_in);
    ahb.write_table(table_in);
    ahb.write(CTRL, 32'd1);
    board.table_now = table_in;
  endtask

  task automatic set_align_init(bit [31:0] value);
    ahb.write(ALIGN_INIT, value);
    board.align_init_now = value;
  endtask

  // asserted between core edges, released at a core edge
  task automatic core_reset(int cycles);
    #(period_ns / 4.0);
    rst_n = 0;
    board.forget_after_reset();
    repeat (cycles)
      @(posedge clk);
    rst_n <= 1;
  endtask

  // rst_n low for exactly this many core periods, from a quarter period after an edge
  task automatic core_reset_exact(int cycles);
    #(period_ns / 4.0);
    rst_n = 0;
    board.forget_after_reset();
    #(period_ns * cycles);
    rst_n = 1;
  endtask

  // position of a time within the core period, 0 at a rising edge of clk
  function automatic real core_phase(realtime at);
    real since;
    since = at - period_ns / 2.0;
    return (since - period_ns * $floor(since / period_ns)) / period_ns;
  endfunction

  function automatic void send(hpv_plan plan);
    foreach (plan.ref_burst[n])
      u_ref.queue.push_back(plan.ref_burst[n]);
    foreach (plan.cam_burst[n])
      u_cam.queue.push_back(plan.cam_burst[n]);
  endfunction

  // largest interval between the first accepted reference beats of consecutive bands
  function automatic longint band_cycles(int first_id, int last_id);
    longint largest;
    largest = 0;
    for (int k = 1; k < u_ref.start_id.size(); k++)
      if (u_ref.start_id[k] == u_ref.start_id[k - 1] + 1 && u_ref.start_id[k - 1] >= first_id
          && u_ref.start_id[k] <= last_id && u_ref.start_cycle[k] - u_ref.start_cycle[k - 1] > largest)
        largest = u_ref.start_cycle[k] - u_ref.start_cycle[k - 1];
    return largest;
  endfunction

  task automatic wait_drained(int limit = 40000);
    int waited;
    waited = 0;
    while ((u_ref.busy() || u_cam.busy() || board.expect_q.size() != 0 || board.pulse_q.size() != 0)
           && waited < limit) begin
      @(posedge clk);
      waited++;
    end
    if (waited >= limit)
      fail($sformatf("not drained after %0d cycles: %0d records and %0d row offsets outstanding, streams %0d %0d",
                     limit, board.expect_q.size(), board.pulse_q.size(), u_ref.busy(), u_cam.busy()));
    repeat (20)
      @(posedge clk);
  endtask

  task automatic wait_ref_beat(int id, int beat);
    while (!((u_ref.active_id == id && u_ref.accepted >= beat) || u_ref.active_id > id
             || (u_ref.start_id.size() != 0 && u_ref.start_id[u_ref.start_id.size() - 1] > id)))
      @(posedge clk);
  endtask

  task automatic wait_cam_beat(int id, int beat);
    while (!((u_cam.active_id == id && u_cam.accepted >= beat) || u_cam.active_id > id
             || (u_cam.start_id.size() != 0 && u_cam.start_id[u_cam.start_id.size() - 1] > id)))
      @(posedge clk);
  endtask

  // until the board takes the next band record (kind 2) or abandoned-band record (kind 3)
  task automatic wait_band_end(bit [1:0] kind, int limit = 8000);
    int taken;
    int waited;
    taken = (kind == KIND_BAND) ? board.seen_bands : board.abandoned_seen;
    waited = 0;
    while (((kind == KIND_BAND) ? board.seen_bands : board.abandoned_seen) == taken && waited < limit) begin
      @(posedge clk);
      waited++;
    end
    if (waited >= limit)
      fail($sformatf("no record of kind %0d within %0d cycles", kind, limit));
    else
      $display("record of kind %0d taken at core cycle %0d", kind, cycle);
  endtask

  // A counter that reads wrong fails the run but changes nothing that follows, so that runs on two RTL revisions
  // stay comparable cycle for cycle.
  task automatic check_counters(string label);
    bit [11:0] address [3];
    string name [3];
    bit [31:0] data;
    int expect_value;
    address = '{BAND_COUNT, DEFECT_COUNT, STREAK_COUNT};
    name = '{"BAND_COUNT", "DEFECT_COUNT", "STREAK_COUNT"};
    foreach (address[k]) begin
      ahb.read(address[k], data);
      expect_value = (k == 0) ? board.seen_bands : (k == 1) ? board.seen_defects : board.seen_streaks;
      $display("%s %s: %0d at core cycle %0d, expected %0d", name[k], label, data, cycle, expect_value);
      if (data != 32'(expect_value))
        fail($sformatf("%s %s reads %0d, expected %0d", name[k], label, data, expect_value));
    end
  endtask

  // counters and status
  task automatic check_status_registers();
    bit [31:0] status;
    bit [31:0] irq_enable;
    ahb.check(BAND_COUNT, 32'(board.seen_bands));
    ahb.check(DEFECT_COUNT, 32'(board.seen_defects));
    ahb.check(STREAK_COUNT, 32'(board.seen_streaks));
    if (board.seen_bands != 0) begin
      ahb.check(ALIGN_STATE, board.align_state_expect);
      ahb.check(BAL_X, board.bal_x_expect);
      ahb.check(BAL_Y, board.bal_y_expect);
    end
    ahb.read(STATUS, status);
    if (status[2] != board.band_done_expect)
      fail($sformatf("STATUS %h: BAND_DONE should be %0d", status, board.band_done_expect));
    if (status[0] != board.frame_error_expect)
      fail($sformatf("STATUS %h: FRAME_ERR should be %0d", status, board.frame_error_expect));
    ahb.read(IRQ_EN, irq_enable);
    repeat (4)
      @(posedge ahb_hclk);
    if (ahb_irq != |(status[2:0] & irq_enable[2:0] & 3'b101))
      fail($sformatf("ahb_irq %0d with STATUS %h and IRQ_EN %h", ahb_irq, status, irq_enable));
  endtask

  task automatic finish_run(bit clean = 1);
    if (clean) begin
      wait_drained();
      check_status_registers();
    end
    $display("%0d records, %0d band records, %0d abandoned, %0d row offsets, %0d core cycles", board.records_seen,
             board.band_records_seen, board.abandoned_seen, board.pulses_seen, cycle);
    if (hpv_log::errors == 0 && clean)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL");
    $finish;
  endtask

  `include "hpv_tb_cycles.svh"
  `include "hpv_tb_tests.svh"

  // watchdog
  initial begin
    #(4_000_000.0);
    fail("watchdog: the run did not finish");
    finish_run(0);
  end

  initial begin
    cycle = 0;
    rec_ready_random = 0;
    rec_ready_percent = 100;
    rec_tready = 1;
    pulse_before = 0;
    rec_stalled = 0;
    ahb_read_pending = 0;
    ahb_error_first = 0;
    ahb_state = 0;
    dft_scan_en = 0;
    dft_test_mode = 0;
    dft_scan_in = '0;
    rst_n = 1;
    ahb_hresetn = 1;
    ahb_idle();
    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    rng = new(seed);
    board = new(rng);
    board.trace = $test$plusargs("trace");
    ahb = new();

    if (self_test() != 0) begin
      $display("model self-test failed");
      $display("BENCH FAIL");
      $finish;
    end

    // both resets asserted with an edge, then released, fabric first
    #1.0;
    rst_n = 0;
    ahb_hresetn = 0;
    repeat (3)
      @(posedge ahb_hclk);
    ahb_hresetn <= 1;
    repeat (10)
      @(posedge clk);
    rst_n <= 1;
    repeat (4)
      @(posedge ahb_hclk);

    $display("test %s seed %0d period %.3f ns", test_name, seed, period_ns);
    case (test_name)
      "workload": test_workload();
      "defects": test_defects();
      "align": test_align();
      "steady": test_steady();
      "commit": test_commit();
      "gaps": test_gaps();
      "stalls": test_stalls();
      "ahb_reset": test_ahb_reset();
      "core_reset": test_core_reset();
      "framing": test_framing();
      "short_reset": test_short_reset();
      "bal_lim": test_bal_lim();
      default: fail($sformatf("no test named %s", test_name));
    endcase
    finish_run();
  end

endmodule
