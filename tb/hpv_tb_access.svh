// pipelined AHB-Lite transfers
typedef struct {
  bit sel;
  bit [1:0] trans;
  bit [2:0] burst;
  bit write;
  bit [11:0] address;
  bit [2:0] size;
  bit [31:0] wdata;
  int expect_status;
  bit [31:0] expect_rdata;
} hpv_ahb_beat_t;

hpv_ahb_beat_t pipe_queue [$];
hpv_ahb_beat_t pipe_address;
hpv_ahb_beat_t pipe_data;
bit pipe_address_valid;
bit pipe_data_valid;
bit pipe_active;
int pipe_index;
int pipe_data_cycles;
event pipe_done;
string pipe_label;

function automatic hpv_ahb_beat_t beat_write(bit [11:0] address, bit [31:0] data, int expect_status = OKAY);
  hpv_ahb_beat_t beat;
  beat.sel = 1;
  beat.trans = NONSEQ;
  beat.burst = 3'b000;
  beat.write = 1;
  beat.address = address;
  beat.size = WORD;
  beat.wdata = data;
  beat.expect_status = expect_status;
  beat.expect_rdata = '0;
  return beat;
endfunction

function automatic hpv_ahb_beat_t beat_read(bit [11:0] address, bit [31:0] data, int expect_status = OKAY);
  hpv_ahb_beat_t beat;
  beat = beat_write(address, 32'd0, expect_status);
  beat.write = 0;
  beat.expect_rdata = (expect_status == OKAY) ? data : 32'd0;
  return beat;
endfunction

function automatic hpv_ahb_beat_t beat_with(hpv_ahb_beat_t beat, bit [1:0] trans, bit [2:0] burst = 3'b001);
  beat.trans = trans;
  beat.burst = burst;
  if (!trans[1]) begin
    beat.expect_status = OKAY;
    beat.expect_rdata = '0;
  end
  return beat;
endfunction

function automatic hpv_ahb_beat_t beat_idle();
  return beat_with(beat_read(ID, 32'd0), IDLE, 3'b000);
endfunction

// a transfer for another slave: no effect, and this slave stays ready
function automatic hpv_ahb_beat_t beat_deselected(hpv_ahb_beat_t beat);
  beat.sel = 0;
  beat.expect_status = OKAY;
  beat.expect_rdata = '0;
  return beat;
endfunction

task automatic pipe_address_phase(hpv_ahb_beat_t beat);
  ahb_hsel <= beat.sel;
  ahb_htrans <= beat.trans;
  ahb_haddr <= beat.address;
  ahb_hwrite <= beat.write;
  ahb_hsize <= beat.size;
  ahb_hburst <= beat.burst;
endtask

task automatic pipe_response(hpv_ahb_beat_t beat);
  int status;
  status = ahb_hresp ? ERROR : OKAY;
  if (status != beat.expect_status)
    fail($sformatf("%s transfer %0d (%s %h, htrans %0d): %s, expected %s", pipe_label, pipe_index,
                   beat.write ? "write" : "read", beat.address, beat.trans, outcome_name(status),
                   outcome_name(beat.expect_status)));
  else if (!beat.write && ahb_hrdata != beat.expect_rdata)
    fail($sformatf("%s transfer %0d (read %h, htrans %0d): data %h, expected %h", pipe_label, pipe_index,
                   beat.address, beat.trans, ahb_hrdata, beat.expect_rdata));
  if ((!beat.sel || !beat.trans[1]) && pipe_data_cycles != 1)
    fail($sformatf("%s transfer %0d (htrans %0d, hsel %0d): %0d data cycles, expected none waited", pipe_label,
                   pipe_index, beat.trans, beat.sel, pipe_data_cycles));
  pipe_index++;
endtask

// Each address phase is driven in the cycle that ends the data phase before it, as AHB-Lite pipelines them.
always @(posedge ahb_hclk) begin
  if (pipe_active && ahb_hresetn) begin
    pipe_data_cycles++;
    if (ahb_hready) begin
      if (pipe_data_valid)
        pipe_response(pipe_data);
      pipe_data = pipe_address;
      pipe_data_valid = pipe_address_valid;
      pipe_data_cycles = 0;
      ahb_hwdata <= (pipe_data_valid && pipe_data.write) ? pipe_data.wdata : 32'd0;
      ahb_read_pending <= pipe_data_valid && pipe_data.sel && !pipe_data.write && pipe_data.trans[1];
      pipe_address_valid = pipe_queue.size() != 0;
      if (pipe_address_valid) begin
        pipe_address = pipe_queue.pop_front();
        pipe_address_phase(pipe_address);
      end else begin
        ahb_hsel <= 0;
        ahb_htrans <= IDLE;
        ahb_haddr <= '0;
        ahb_hwrite <= 0;
        ahb_hburst <= '0;
      end
      if (!pipe_address_valid && !pipe_data_valid) begin
        pipe_active = 0;
        ->pipe_done;
      end
    end
  end
end

// the beats in turn, each address phase in the last cycle of the data phase before it
task automatic ahb_sequence(string label, hpv_ahb_beat_t beats [$]);
  while (ahb_state != 0 || ahb.requests.size() != 0)
    @(ahb.done);
  @(posedge ahb_hclk);
  #1.0;
  pipe_label = label;
  pipe_index = 0;
  pipe_queue = beats;
  pipe_address = pipe_queue.pop_front();
  pipe_address_valid = 1;
  pipe_data_valid = 0;
  pipe_data_cycles = 0;
  pipe_address_phase(pipe_address);
  pipe_active = 1;
  while (pipe_active)
    @(pipe_done);
  if (pipe_index != beats.size())
    fail($sformatf("%s: %0d of %0d transfers answered", label, pipe_index, beats.size()));
endtask

// The bench ends a run whose bus stays stalled, since no later check could complete.
int stalled_cycles;

always @(posedge ahb_hclk) begin
  if (ahb_hresetn && !ahb_hreadyout)
    stalled_cycles++;
  else
    stalled_cycles = 0;
  if (stalled_cycles == 100) begin
    fail("ahb_hreadyout low for 100 fabric cycles");
    finish_run(0);
  end
end

// Stream readies after a core reset, by core edges after rst_n rises: low at edges 1 to 3 and high at edge 4, or
// with dft_test_mode high, which bypasses the reset synchroniser, low at edge 1 and high at edge 2. A release that
// the bench makes at a core edge may be taken by the synchroniser at that edge or at the next, so the edge before
// the rise is not judged then.
int edges_since_release;
int ready_edge;
bit release_on_edge;
realtime release_time;
realtime monitor_edge_time;

initial begin
  edges_since_release = -1;
  monitor_edge_time = -1.0;
end

always @(rst_n)
  if (rst_n === 1'b1) begin
    edges_since_release = 0;
    ready_edge = dft_test_mode ? 2 : 4;
    release_time = $realtime;
    release_on_edge = monitor_edge_time == $realtime;
  end else
    edges_since_release = -1;

always @(posedge clk) begin
  monitor_edge_time = $realtime;
  if (edges_since_release >= 0) begin
    if ($realtime == release_time)
      release_on_edge = 1;
    else begin
      edges_since_release++;
      if (edges_since_release < ready_edge - release_on_edge && (ref_tready || cam_tready))
        fail($sformatf("ready at core edge %0d after rst_n rose (ref %0d cam %0d, test mode %0d)",
                       edges_since_release, ref_tready, cam_tready, dft_test_mode));
      if (edges_since_release == ready_edge) begin
        if (!ref_tready || !cam_tready)
          fail($sformatf("readies not both high at core edge %0d after rst_n rose (ref %0d cam %0d, test mode %0d)",
                         edges_since_release, ref_tready, cam_tready, dft_test_mode));
        edges_since_release = -1;
      end
    end
  end
end

// core reset asserted and released a quarter period after a core edge, with the core clock period and
// dft_test_mode changed while it is asserted
task automatic core_reset_between(int cycles, real period, bit test_mode);
  @(posedge clk);
  #(core_period_ns / 4.0);
  rst_n = 0;
  board.forget_after_reset();
  repeat (2)
    @(posedge clk);
  core_period_ns = period;
  #(core_period_ns / 4.0);
  dft_test_mode = test_mode;
  repeat (cycles)
    @(posedge clk);
  #(core_period_ns / 4.0);
  rst_n = 1;
  repeat (10)
    @(posedge clk);
endtask

// core edges counted here, with the edge and time of each band's last reference beat
longint core_edges;
realtime core_edge_time;
longint last_beat_edge;
longint band_record_edge;

initial begin
  core_edges = 0;
  last_beat_edge = -1;
  band_record_edge = -1;
end

always @(posedge clk) begin
  core_edges++;
  core_edge_time = $realtime;
  if (ref_tvalid && ref_tready && ref_tlast)
    last_beat_edge = core_edges;
  if (rec_tvalid && rec_tready && rec_tdata[63:62] == KIND_BAND)
    band_record_edge = core_edges;
end

// An access from a fabric edge E takes effect in the core at the third core edge after E + 40 ns: the bridge raises
// its request at the second fabric edge, and the core's synchroniser takes two more edges before the access.
function automatic longint access_edge(realtime fabric_edge);
  realtime request;
  longint edge_index;
  request = fabric_edge + 40.0;
  edge_index = core_edges + longint'($floor((request - core_edge_time) / core_period_ns + 1e-6));
  return edge_index + 3;
endfunction

// time of the first fabric edge from which an access takes effect at the given core edge, or 0 if none does
function automatic realtime fabric_edge_for(longint target, realtime after);
  realtime fabric_edge;
  fabric_edge = after;
  while (access_edge(fabric_edge) < target)
    fabric_edge += 20.0;
  return (access_edge(fabric_edge) == target) ? fabric_edge : 0.0;
endfunction

// next fabric edge time after now
function automatic realtime next_fabric_edge();
  realtime since;
  since = $realtime - fabric_origin_ns - 10.0;
  return $realtime + 20.0 - (since - 20.0 * $floor(since / 20.0));
endfunction

// Stretch the fabric clock's next low phase by delay_ns, so that every later fabric edge moves that much against
// the core clock, and return at the first moved edge. Fabric edge times are only computed again after it.
task automatic shift_fabric_phase(real delay_ns);
  if (!ahb_hclk)
    @(posedge ahb_hclk);
  fabric_stretch_ns = delay_ns;
  fabric_origin_ns += delay_ns;
  fabric_moves++;
  @(posedge ahb_hclk);
  $display("fabric edges moved %.3f ns against the core clock at %0t", delay_ns, $realtime);
endtask

// move the fabric edges so that one of them writes at the given core edge, from the middle of its window
task automatic steer_to_target(longint target);
  realtime aim;
  realtime edge_after;
  real delay_ns;
  aim = core_edge_time + (real'(target - 3 - core_edges) + 0.5) * core_period_ns - 40.0;
  edge_after = next_fabric_edge();
  if (!ahb_hclk)
    edge_after += 20.0;
  delay_ns = aim - edge_after - 20.0 * $floor((aim - edge_after) / 20.0);
  shift_fabric_phase(delay_ns);
endtask

// a write issued at the fabric edge at the given time, returning its outcome
task automatic ahb_write_from(realtime fabric_edge, bit [11:0] address, bit [31:0] data, int expect_status = OKAY);
  bit [31:0] unused;
  int status;
  #(fabric_edge - $realtime);
  ahb_access_now(1, address, data, unused, status);
  if (status != expect_status)
    fail($sformatf("write of %h to %h: %s, expected %s", data, address, outcome_name(status),
                   outcome_name(expect_status)));
endtask

// register reset values, fields and errors, then pipelined transfers
task automatic check_registers();
  hpv_table defaults;
  bit [31:0] data;
  int status;
  bit [11:0] offset;
  bit [11:0] alias_base [4];
  bit [11:0] alias_offset [5];

  defaults = new();
  alias_base = '{12'h100, 12'h200, 12'h800, 12'hF00};
  alias_offset = '{CTRL, IRQ_EN, ALIGN_INIT, EDGE_MIN, BAL_LIM};
  ahb.check_reset_values();

  // fields, masks and the weight limit
  ahb.write(IRQ_EN, 32'hFFFF_FFFF);
  ahb.check(IRQ_EN, 32'h0000_0005);
  ahb.write(IRQ_EN, 32'd0);
  ahb.write(ALIGN_INIT, 32'hFFFF_FFFF);
  ahb.check(ALIGN_INIT, 32'h0001_030F);
  ahb.write(ALIGN_INIT, 32'd0);
  ahb.write(CTRL, 32'd0);
  ahb.check(CTRL, 32'd0);
  ahb.write(WEIGHT + 12'h20, 32'h1F1F_1F11);
  ahb.check(WEIGHT + 12'h20, 32'h1010_1010);
  ahb.write(WEIGHT + 12'h40, 32'h100F_0110);
  ahb.check(WEIGHT + 12'h40, 32'h100F_0110);

  // All ones in every staged register of every colorant. Bit 7 of WEIGHT[3] is left clear, since it is RND in the
  // ECO revision, whose runs must read as the base's.
  for (int c = 0; c < COLORANTS; c++) begin
    offset = 12'(32 * c);
    ahb.write(THRESH + offset, 32'hFFFF_FFFF);
    ahb.check(THRESH + offset, 32'h00FF_FFFF);
    ahb.write(DROP + offset, 32'hFFFF_FFFF);
    ahb.check(DROP + offset, 32'hFFFF_FFFF);
    ahb.write(WEIGHT + offset, 32'hFFFF_FF7F);
    ahb.check(WEIGHT + offset, 32'h1010_1010);
    ahb.write(TOL01 + offset, 32'hFFFF_FFFF);
    ahb.check(TOL01 + offset, 32'h1FFF_1FFF);
    ahb.write(TOL23 + offset, 32'hFFFF_FFFF);
    ahb.check(TOL23 + offset, 32'h1FFF_1FFF);
    ahb.write(STREAK_LIM + offset, 32'hFFFF_FFFF);
    ahb.check(STREAK_LIM + offset, 32'h0000_FFFF);
  end
  ahb.write(EDGE_MIN, 32'hFFFF_FFFF);
  ahb.check(EDGE_MIN, 32'h0000_1FFF);
  ahb.write(BAL_LIM, 32'hFFFF_FFFF);
  ahb.check(BAL_LIM, 32'h00FF_FFFF);
  ahb.write(STATUS, 32'hFFFF_FFFF);
  ahb.check(STATUS, 32'd0, 32'h0000_0007);

  // addresses outside the map
  ahb.write(12'h034, 32'h1234_5678);
  ahb.check(12'h034, 32'd0);
  ahb.write(12'h118, 32'h1234_5678);
  ahb.check(12'h118, 32'd0);
  ahb.check(12'h180, 32'd0);
  ahb.write(12'hFFC, 32'hFFFF_FFFF);
  ahb.check(12'hFFC, 32'd0);

  // writes to the same word offsets in the colorant page and in unmapped pages leave page 0 alone
  ahb.write(EDGE_MIN, 32'd77);
  ahb.write(BAL_LIM, 32'd4321);
  foreach (alias_base[b])
    foreach (alias_offset[k]) begin
      ahb.write(alias_base[b] + alias_offset[k], 32'h0001_0155);
      if (alias_base[b] != 12'h100)
        ahb.check(alias_base[b] + alias_offset[k], 32'd0);
    end
  ahb.check(CTRL, 32'd0);
  ahb.check(STATUS, 32'd0, 32'h0000_0002);
  ahb.check(IRQ_EN, 32'd0);
  ahb.check(ALIGN_INIT, 32'd0);
  ahb.check(EDGE_MIN, 32'd77);
  ahb.check(BAL_LIM, 32'd4321);
  ahb.write_table(defaults);

  // size and alignment errors have no effect
  ahb.access(1, THRESH, 32'h0011_2233, data, status, 3'b000);
  if (status != ERROR)
    fail("byte write not answered with ERROR");
  ahb.access(1, DROP + 12'h2, 32'h0011_2233, data, status);
  if (status != ERROR)
    fail("misaligned write not answered with ERROR");
  ahb.access(0, ID, 32'd0, data, status, 3'b001);
  if (status != ERROR)
    fail("halfword read not answered with ERROR");
  ahb.access(0, ID + 12'h1, 32'd0, data, status);
  if (status != ERROR)
    fail("misaligned read not answered with ERROR");
  ahb.check(THRESH, defaults.thresh_word(0));
  ahb.check(DROP, defaults.drop_word(0));

  // IDLE and BUSY get a zero-wait OKAY, SEQ is an access
  ahb.access(0, ID, 32'd0, data, status, WORD, IDLE);
  if (status != OKAY || ahb.data_cycles != 1)
    fail("IDLE transfer not answered with a zero-wait OKAY");
  ahb.access(1, THRESH, 32'h0055_6677, data, status, WORD, BUSY);
  if (status != OKAY || ahb.data_cycles != 1)
    fail("BUSY transfer not answered with a zero-wait OKAY");
  ahb.check(THRESH, defaults.thresh_word(0));
  ahb.access(0, ID, 32'd0, data, status, WORD, SEQ);
  if (status != OKAY || data != 32'h4850_5601)
    fail($sformatf("SEQ read of ID gave %h", data));
  ahb.write_table(defaults);

  check_pipelined();
endtask

// NONSEQ in the last data cycle of the transfer before, with and without an idle cycle, IDLE and BUSY cycles
task automatic check_pipelined();
  hpv_table defaults;
  hpv_ahb_beat_t beats [$];
  hpv_ahb_beat_t beat;

  defaults = new();

  // write then read of one register, read then write
  beats.delete();
  beats.push_back(beat_write(IRQ_EN, 32'h0000_0001));
  beats.push_back(beat_read(IRQ_EN, 32'h0000_0001));
  beats.push_back(beat_write(IRQ_EN, 32'h0000_0004));
  beats.push_back(beat_read(IRQ_EN, 32'h0000_0004));
  beats.push_back(beat_read(ALIGN_INIT, 32'd0));
  beats.push_back(beat_write(ALIGN_INIT, 32'h0001_0203));
  beats.push_back(beat_read(ALIGN_INIT, 32'h0001_0203));
  beats.push_back(beat_write(EDGE_MIN, 32'h0000_0055));
  beats.push_back(beat_read(EDGE_MIN, 32'h0000_0055));
  beats.push_back(beat_read(ID, 32'h4850_5601));
  beats.push_back(beat_read(ID, 32'h4850_5601));
  beats.push_back(beat_write(ALIGN_INIT, 32'd0));
  beats.push_back(beat_write(IRQ_EN, 32'd0));
  beats.push_back(beat_read(IRQ_EN, 32'd0));
  beats.push_back(beat_read(ALIGN_INIT, 32'd0));
  beats.push_back(beat_write(EDGE_MIN, 32'(defaults.edge_min)));
  beats.push_back(beat_read(EDGE_MIN, 32'(defaults.edge_min)));
  ahb_sequence("back-to-back", beats);

  // an idle cycle between transfers, and a transfer for another slave
  beats.delete();
  beats.push_back(beat_write(IRQ_EN, 32'h0000_0005));
  beats.push_back(beat_idle());
  beats.push_back(beat_read(IRQ_EN, 32'h0000_0005));
  beats.push_back(beat_idle());
  beats.push_back(beat_write(IRQ_EN, 32'd0));
  beats.push_back(beat_idle());
  beats.push_back(beat_read(IRQ_EN, 32'd0));
  beats.push_back(beat_deselected(beat_write(IRQ_EN, 32'h0000_0001)));
  beats.push_back(beat_read(IRQ_EN, 32'd0));
  beats.push_back(beat_deselected(beat_read(ID, 32'd0)));
  beats.push_back(beat_idle());
  beats.push_back(beat_read(ID, 32'h4850_5601));
  ahb_sequence("idle between", beats);

  // errors followed at once by an access
  beats.delete();
  beats.push_back(beat_write(IRQ_EN + 12'h2, 32'h0000_0001, ERROR));
  beats.push_back(beat_read(IRQ_EN, 32'd0));
  beat = beat_write(IRQ_EN, 32'h0000_0001, ERROR);
  beat.size = 3'b000;
  beats.push_back(beat);
  beats.push_back(beat_read(IRQ_EN, 32'd0));
  beats.push_back(beat_write(IRQ_EN, 32'h0000_0001));
  beat = beat_read(IRQ_EN, 32'd0, ERROR);
  beat.size = 3'b001;
  beats.push_back(beat);
  beats.push_back(beat_read(IRQ_EN, 32'h0000_0001));
  beats.push_back(beat_write(IRQ_EN, 32'd0));
  beats.push_back(beat_read(IRQ_EN, 32'd0));
  ahb_sequence("after an error", beats);

  // incrementing bursts with BUSY cycles
  beats.delete();
  beats.push_back(beat_with(beat_read(THRESH, defaults.thresh_word(0)), NONSEQ));
  beats.push_back(beat_with(beat_read(DROP, 32'd0), BUSY));
  beats.push_back(beat_with(beat_read(DROP, defaults.drop_word(0)), SEQ));
  beats.push_back(beat_with(beat_read(WEIGHT, 32'd0), BUSY));
  beats.push_back(beat_with(beat_read(WEIGHT, 32'd0), BUSY));
  beats.push_back(beat_with(beat_read(WEIGHT, defaults.weight_word(0)), SEQ));
  beats.push_back(beat_with(beat_read(TOL01, defaults.tol01_word(0)), SEQ));
  beats.push_back(beat_with(beat_read(TOL23, 32'd0), BUSY));
  beats.push_back(beat_with(beat_read(TOL23, defaults.tol23_word(0)), SEQ));
  beats.push_back(beat_with(beat_read(STREAK_LIM, defaults.streak_word(0)), SEQ));
  beats.push_back(beat_idle());
  beats.push_back(beat_with(beat_write(THRESH + 12'h60, 32'h0012_3456), NONSEQ));
  beats.push_back(beat_with(beat_write(DROP + 12'h60, 32'h89AB_CDEF), SEQ));
  beats.push_back(beat_with(beat_write(WEIGHT + 12'h60, 32'd0), BUSY));
  beats.push_back(beat_with(beat_write(WEIGHT + 12'h60, 32'h0A0B_0C0D), SEQ));
  beats.push_back(beat_with(beat_read(THRESH + 12'h60, 32'h0012_3456), NONSEQ));
  beats.push_back(beat_with(beat_read(DROP + 12'h60, 32'h89AB_CDEF), SEQ));
  beats.push_back(beat_with(beat_read(WEIGHT + 12'h60, 32'h0A0B_0C0D), SEQ));
  beats.push_back(beat_with(beat_write(THRESH + 12'h60, defaults.thresh_word(3)), NONSEQ));
  beats.push_back(beat_with(beat_write(DROP + 12'h60, defaults.drop_word(3)), SEQ));
  beats.push_back(beat_with(beat_write(WEIGHT + 12'h60, defaults.weight_word(3)), SEQ));
  ahb_sequence("bursts", beats);
  ahb.check_table(defaults);
endtask

// A fabric reset released between fabric edges while the core's interrupt is up: ahb_irq is low in the reset and
// rises with the fourth fabric edge after ahb_hresetn, two for the reset synchroniser and two for the interrupt's.
task automatic check_irq_after_fabric_reset();
  @(posedge ahb_hclk);
  #3.1;
  ahb_hresetn = 0;
  repeat (3)
    @(posedge ahb_hclk);
  #1.0;
  if (ahb_irq)
    fail("ahb_irq high in a fabric reset");
  #2.1;
  ahb_hresetn = 1;
  for (int edge_index = 1; edge_index <= 6; edge_index++) begin
    @(posedge ahb_hclk);
    #1.0;
    if (ahb_irq != (edge_index >= 4))
      fail($sformatf("ahb_irq %0d after fabric edge %0d from the end of a fabric reset, expected %0d", ahb_irq,
                     edge_index, edge_index >= 4));
  end
endtask

// While both streams flow and records are taken, BAND_DONE is set 33 core edges after a band's last reference beat
// and the band record is taken at the edge after that.
localparam int DONE_AFTER_LAST_BEAT = 33;

task automatic wait_last_beat(int id);
  wait_ref_beat(id, WIDTH - 1);
  while (u_ref.active_id == id)
    @(posedge clk);
  #1.0;
  if (last_beat_edge < core_edges - 1)
    fail($sformatf("last beat of band id %0d not seen", id));
endtask

// the first core edge of the targets not yet covered that a write from a fabric edge can reach
task automatic pick_target(longint targets [], inout bit [15:0] covered, output int chosen,
                           output realtime fabric_edge);
  chosen = -1;
  fabric_edge = 0.0;
  foreach (targets[k])
    if (!covered[k] && chosen < 0) begin
      fabric_edge = fabric_edge_for(targets[k], next_fabric_edge());
      if (fabric_edge != 0.0)
        chosen = k;
    end
  if (chosen >= 0)
    covered[chosen] = 1;
endtask

// the same, moving the fabric edges to the first target not yet covered when none can be reached as they are
task automatic place_target(longint targets [], inout bit [15:0] covered, output int chosen,
                            output realtime fabric_edge);
  pick_target(targets, covered, chosen, fabric_edge);
  if (chosen >= 0)
    return;
  foreach (targets[k])
    if (!covered[k] && chosen < 0) begin
      steer_to_target(targets[k]);
      chosen = k;
    end
  if (chosen >= 0)
    pick_target(targets, covered, chosen, fabric_edge);
endtask

// After band id's last beat, a write of BAND_DONE to STATUS that lands k core edges before the band's BAND_DONE
// is set, for the first k of 0 to 10 not yet covered; set wins, and the interrupt follows. Once every k is covered,
// a staged BAL_LIM of 0, never committed, lands 3, 2 or 1 edges before instead, around the band's balance check.
task automatic band_end_writes(int id, inout bit [15:0] done_covered, inout bit [15:0] limit_covered);
  longint done_edge;
  longint targets [];
  int chosen;
  realtime fabric_edge;
  bit [31:0] data;

  wait_last_beat(id);
  done_edge = last_beat_edge + DONE_AFTER_LAST_BEAT;
  if (done_covered != 16'h07FF) begin
    targets = new[11];
    foreach (targets[k])
      targets[k] = done_edge - k;
    place_target(targets, done_covered, chosen, fabric_edge);
    if (chosen >= 0)
      ahb_write_from(fabric_edge, STATUS, 32'h0000_0004);
  end else begin
    targets = new[3];
    foreach (targets[k])
      targets[k] = done_edge - 3 + k;
    place_target(targets, limit_covered, chosen, fabric_edge);
    if (chosen >= 0)
      ahb_write_from(fabric_edge, BAL_LIM, 32'd0);
  end

  while (band_record_edge < last_beat_edge)
    @(posedge clk);
  if (band_record_edge != done_edge + 1)
    fail($sformatf("band record of band id %0d taken %0d core edges after its last beat, where the bench places the writes for %0d",
                   id, band_record_edge - last_beat_edge, DONE_AFTER_LAST_BEAT + 1));
  ahb.read(STATUS, data);
  if (!data[2])
    fail($sformatf("STATUS %h after band id %0d: BAND_DONE clear", data, id));
  repeat (4)
    @(posedge ahb_hclk);
  if (!ahb_irq)
    fail($sformatf("ahb_irq low with BAND_DONE set and IRQ_EN %h", 32'h0000_0004));
endtask

// BAND_DONE cleared in mid-band, and the interrupt with it
task automatic clear_band_done();
  ahb.write(STATUS, 32'h0000_0004);
  board.band_done_expect = 0;
  ahb.check(STATUS, 32'd0, 32'h0000_0004);
  repeat (6)
    @(posedge ahb_hclk);
  if (ahb_irq)
    fail("ahb_irq high after BAND_DONE was cleared");
endtask
