`default_nettype none
`timescale 1ns/1ps

module hpv_capture_tb;

  `include "hpv_capture_sizes.svh"

  logic clk = 1'b0;
  logic ahb_hclk = 1'b0;
  logic reference_clk = 1'b0;
  logic reference_ahb_hclk = 1'b0;
  logic scan_en = 1'b1;
  logic [8:0] scan_in = '0;
  wire  [8:0] scan_out;
  logic [INPUT_BITS-1:0] inputs = '0;
  wire  [OUTPUT_BITS-1:0] dut_out;
  wire  [OUTPUT_BITS-1:0] reference_out;

  logic [31:0] chain_table [CHAINS * LONGEST];
  logic [31:0] state_words [PATTERNS * STATE_WORDS];
  logic [INPUT_BITS-1:0] input_words [PATTERNS];
  logic [31:0] sram_words [PATTERNS * SRAMS];

  string flop_name [FLOPS];
  bit   state [FLOPS];
  logic routed_q [FLOPS];
  logic reference_q [FLOPS];
  logic captured [FLOPS];
  logic routed_gclk [GATES];
  logic reference_gclk [GATES];
  logic [31:0] sram_data [SRAMS];
  logic dut_sram_clock [SRAMS];
  logic reference_sram_clock [SRAMS];
  logic [46:0] dut_sram_pins [SRAMS];
  logic [46:0] reference_sram_pins [SRAMS];

  int opened [GATES];
  int load_errors = 0;
  int capture_errors = 0;
  int unknown = 0;
  int unload_errors = 0;
  int unloaded = 0;
  int gate_errors = 0;
  int sram_errors = 0;
  int output_errors = 0;
  int changed = 0;
  int reported = 0;

  `include "hpv_capture_design.svh"

  task automatic report(string text);
    if (reported < 30) $display("CAPTURE MISMATCH %s", text);
    reported++;
  endtask

  // One shift cycle of 50 ns, rising edge at 25 ns. The reference is clocked
  // only to load it, which saves half the run time.
  task automatic pulse(bit load);
    #25;
    clk = 1'b1;
    ahb_hclk = 1'b1;
    reference_clk = load;
    reference_ahb_hclk = load;
    #25;
    clk = 1'b0;
    ahb_hclk = 1'b0;
    reference_clk = 1'b0;
    reference_ahb_hclk = 1'b0;
  endtask

  function automatic int flop_at(int chain, int position);
    return chain_table[chain * LONGEST + position - 1][28:0];
  endfunction

  function automatic bit into(int chain, int position);
    return chain_table[chain * LONGEST + position - 1][30];
  endfunction

  function automatic bit out_of(int chain, int position);
    return chain_table[chain * LONGEST + position - 1][29];
  endfunction

  // Shift in one pattern while the last capture comes out. The reference has
  // no chains, so each of its flops takes the same bit by name, through its
  // D pin, at the last shift edge, with every gate open.
  task automatic shift(int pattern);
    for (int cycle = 0; cycle < LONGEST; cycle++) begin
      for (int chain = 0; chain < CHAINS; chain++) begin
        if (pattern > 0 && cycle < LENGTH[chain]) begin
          int position = LENGTH[chain] - cycle;
          logic expected = captured[flop_at(chain, position)] ^ out_of(chain, position);
          unloaded++;
          if (scan_out[chain] !== expected) begin
            unload_errors++;
            report($sformatf("pattern %0d chain %0d shift %0d out %b, expected %b", FIRST_PATTERN + pattern - 1, chain, cycle, scan_out[chain], expected));
          end
        end
        if (pattern < PATTERNS && LONGEST - cycle <= LENGTH[chain]) begin
          scan_in[chain] = state[flop_at(chain, LONGEST - cycle)] ^ into(chain, LONGEST - cycle);
        end else begin
          scan_in[chain] = 1'b0;
        end
      end
      if (pattern < PATTERNS && cycle == LONGEST - 1) force_load();
      pulse(pattern < PATTERNS && cycle == LONGEST - 1);
      if (pattern < PATTERNS && cycle == LONGEST - 1) release_load();
    end
  endtask

  task automatic capture(int pattern);
    bit core = CORE_EDGE[pattern];
    bit fabric = FABRIC_EDGE[pattern];

    // the load, on both sides
    read_flops();
    for (int flop = 0; flop < FLOPS; flop++) begin
      if (routed_q[flop] !== state[flop] || reference_q[flop] !== state[flop]) begin
        load_errors++;
        report($sformatf("pattern %0d load %s netlist %b reference %b, shifted %b", FIRST_PATTERN + pattern, flop_name[flop], routed_q[flop], reference_q[flop], state[flop]));
      end
    end

    scan_en = 1'b0;
    inputs = input_words[pattern];
    for (int sram = 0; sram < SRAMS; sram++) sram_data[sram] = sram_words[pattern * SRAMS + sram];
    #20;
    if (dut_out !== reference_out) begin
      output_errors++;
      report($sformatf("pattern %0d outputs differ, netlist %h reference %h", FIRST_PATTERN + pattern, dut_out, reference_out));
    end

    // capture edge; gates and SRAM pins just after it, flops once settled
    #5;
    clk = core;
    ahb_hclk = fabric;
    reference_clk = core;
    reference_ahb_hclk = fabric;
    #0.5;
    read_gates();
    read_srams();
    for (int gate = 0; gate < GATES; gate++) begin
      if (routed_gclk[gate] === 1'b1) opened[gate]++;
      if (routed_gclk[gate] !== reference_gclk[gate]) begin
        gate_errors++;
        report($sformatf("pattern %0d gate %s GCLK netlist %b reference %b", FIRST_PATTERN + pattern, GATE_NAME[gate], routed_gclk[gate], reference_gclk[gate]));
      end
    end
    for (int sram = 0; sram < SRAMS; sram++) begin
      if (dut_sram_clock[sram] !== reference_sram_clock[sram] ||
          dut_sram_clock[sram] === 1'b1 && dut_sram_pins[sram] !== reference_sram_pins[sram]) begin
        sram_errors++;
        report($sformatf("pattern %0d SRAM %0d clk0 %b/%b pins %h/%h", FIRST_PATTERN + pattern, sram, dut_sram_clock[sram], reference_sram_clock[sram], dut_sram_pins[sram], reference_sram_pins[sram]));
      end
    end
    #4.5;
    read_flops();
    for (int flop = 0; flop < FLOPS; flop++) begin
      captured[flop] = reference_q[flop];
      if (reference_q[flop] !== state[flop]) changed++;
      if ($isunknown(reference_q[flop])) unknown++;
      if (routed_q[flop] !== reference_q[flop]) begin
        capture_errors++;
        report($sformatf("pattern %0d capture flop %s netlist %b reference %b", FIRST_PATTERN + pattern, flop_name[flop], routed_q[flop], reference_q[flop]));
      end
    end
    #20;
    clk = 1'b0;
    ahb_hclk = 1'b0;
    reference_clk = 1'b0;
    reference_ahb_hclk = 1'b0;
    scan_en = 1'b1;
  endtask

  initial begin
    int failed;
    int kinds_opened [string];
    int kinds_total [string];
    string folder;
    int names;
    bit part;
    int gates_opened = 0;

    if (!$value$plusargs("capture_dir=%s", folder)) folder = ".";
    $readmemh({folder, "/chains.mem"}, chain_table);
    $readmemh({folder, "/state.mem"}, state_words);
    $readmemh({folder, "/inputs.mem"}, input_words);
    $readmemh({folder, "/sram.mem"}, sram_words);
    names = $fopen({folder, "/flops.txt"}, "r");
    foreach (flop_name[flop]) begin
      if (names == 0 || $fgets(flop_name[flop], names) == 0) flop_name[flop] = $sformatf("flop %0d", flop);
      else flop_name[flop] = flop_name[flop].substr(0, flop_name[flop].len() - 2);
    end
    foreach (opened[gate]) opened[gate] = 0;
    force_srams();

    for (int pattern = 0; pattern <= PATTERNS; pattern++) begin
      if (pattern < PATTERNS) begin
        for (int flop = 0; flop < FLOPS; flop++) state[flop] = state_words[pattern * STATE_WORDS + flop / 32][flop % 32];
      end
      shift(pattern);
      if (pattern < PATTERNS) capture(pattern);
    end

    // a part of the patterns leaves the gates to the sum over all parts
    part = $test$plusargs("capture_part");
    for (int gate = 0; gate < GATES; gate++) begin
      $display("CAPTURE OPENED %0d %s %s", opened[gate], GATE_NAME[gate], GATE_KIND[gate]);
      if (!kinds_total.exists(GATE_KIND[gate])) begin
        kinds_total[GATE_KIND[gate]] = 0;
        kinds_opened[GATE_KIND[gate]] = 0;
      end
      kinds_total[GATE_KIND[gate]]++;
      if (opened[gate] > 0) begin
        kinds_opened[GATE_KIND[gate]]++;
        gates_opened++;
      end else if (!part) $display("CAPTURE GATE never opened: %s %s", GATE_KIND[gate], GATE_NAME[gate]);
    end
    foreach (kinds_total[kind]) $display("CAPTURE GATES %s: %0d of %0d opened", kind, kinds_opened[kind], kinds_total[kind]);

    failed = load_errors + capture_errors + unknown + unload_errors + gate_errors + sram_errors + output_errors;
    if (!part) foreach (opened[gate]) if (opened[gate] == 0) failed++;
    if (failed == 0 && unloaded > 0) begin
      $display("CAPTURE PASS %0d patterns, %0d flops captured and shifted out, %0d of %0d gates opened, %0d flop values changed by the captures",
               PATTERNS, FLOPS, gates_opened, GATES, changed);
    end else begin
      $display("CAPTURE FAIL %0d load, %0d capture, %0d unknown, %0d shift-out, %0d gate, %0d SRAM, %0d output mismatches, %0d gates never opened",
               load_errors, capture_errors, unknown, unload_errors, gate_errors, sram_errors, output_errors,
               failed - load_errors - capture_errors - unknown - unload_errors - gate_errors - sram_errors - output_errors);
    end
    $finish;
  end

endmodule
`default_nettype wire
