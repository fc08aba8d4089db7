Biebrzan-HPV verification checks
================================

Five checks are not made by sign-off: a scan shift simulation through
every chain, a short four-state simulation of reset, a netlist check of the
clock gates' test enables and of the chains, a scan capture simulation
against the pre-scan netlist, and the clock arrivals and utilization of the
routed layout. The simulations run in
the simulator on the kit's cell and SRAM models, with every flop given one
time unit of clock-to-output delay and every gate none. A clock that passes
more buffers than its neighbour therefore never samples the neighbour's new
value. The tools and their versions are listed in ``tools/README.rst``.

.. list-table::
   :header-rows: 1

   * - target
     - netlist
     - testbench
     - logs
   * - ``make scan-sim``
     - ``CHECK_NETLIST``, by default ``build/hpv/place/placed.v``
     - ``tests/scan/hpv_scan_tb.sv``
     - ``build/checks/scan/``
   * - ``make reset-sim``
     - ``CHECK_NETLIST``, and the RTL of ``design.json``
     - ``tests/xreset/hpv_xreset_tb.sv``
     - ``build/checks/xreset/``
   * - ``make check-faults``
     - broken copies of ``CHECK_NETLIST``
     - both
     - ``build/checks/faults/``
   * - ``make check-gates``
     - ``CHECK_NETLIST``
     - none
     - ``build/checks/gates/``
   * - ``make scan-capture``
     - ``CHECK_NETLIST``, and the pre-scan netlist of the same build
       (``CAPTURE_REFERENCE``)
     - ``tests/scan/hpv_capture_tb.sv``
     - ``build/checks/capture/``
   * - ``make check-gates-faults``, ``make scan-capture-faults``
     - broken copies of ``CHECK_NETLIST``
     - none, and the capture testbench
     - ``build/checks/gates-faults/``, ``build/checks/capture-faults/``
   * - ``make check-routed``
     - the final database with the flow's extraction at ss and ff
     - none
     - ``build/hpv/finish/check_routed.*.log``
   * - ``make check-routed-faults``
     - the final database, one SRAM clocked from the port
     - none
     - ``build/hpv/finish/check_routed.fault.log``

Each target prints one line that starts with PASS or FAIL and exits non-zero
on failure. A missing netlist, a missing simulator or a log without a result
line is a failure. The targets do not build the netlist, so the layout stage
must have run first. The routed netlist is checked with
``make scan-sim reset-sim check-gates scan-capture
CHECK_NETLIST=build/hpv/finish/final.v``, which ``make signoff`` runs after
the sign-off command, followed by ``make check-routed``. CI runs all four
and their fault targets on the placed netlist of ``make ci-flow``.

Scan shift
----------

The chains are traced in the netlist itself (``scripts/scan_shift.py``). Each
``dft_scan_out[i]`` is followed back through buffers, hold delay cells,
inverters (``bufinv`` among them) and the scan data pin (``SCD``) of each scan flop until a ``dft_scan_in`` port is reached.
The trace gives each chain's length, its order and its polarity. It fails when
a chain stops at anything else, when output ``i`` is fed from another input
than ``i``, when a flop is on two chains, or when a scan flop is on no chain.

The testbench then holds ``dft_test_mode`` and ``dft_scan_en`` at 1 and both
resets released, runs ``clk`` and ``ahb_hclk`` at 50 ns in phase, and shifts
the following sequence into every chain from an unknown start:

.. list-table::
   :header-rows: 1

   * - shift cycles
     - input of chain ``i``
   * - 0 to 15
     - a single 1 at cycle 4 + ``i``
   * - 16 to 31
     - a single 0 at cycle 20 + ``i``
   * - 32 onwards
     - LFSR x^16 + x^14 + x^13 + x^11 + 1, seed 0xACE1 xor (0x1F35 (``i`` + 1))

The run lasts the longest chain's length plus 256 cycles. Inputs change on the
falling edge. Just before it, ``dft_scan_out[i]`` must equal the input of
cycle ``c - L(i)`` for every cycle ``c`` from the chain's length ``L(i)`` on,
so a chain that is one flop longer or shorter fails at the walking one. At
the end every flop on a chain must hold the bit that its position gives, and
every scan flop found on no chain must at least be known.

Four-state reset
----------------

The testbench starts every net and register unknown, with ``dft_scan_en`` and
``dft_test_mode`` at 0 and the inputs quiet (``ref_tvalid``, ``cam_tvalid``
and ``ahb_hsel`` low, ``rec_tready`` and ``ahb_hready`` high). ``clk`` runs at
12.2 ns and ``ahb_hclk`` at 20 ns, 3.7 ns behind. Both resets are asserted
from the start. ``rst_n`` is released 2.3 ns after the 24th core edge and
``ahb_hresetn`` 17.9 ns later, and the run ends 300 core cycles after that.

From the 8th core edge to the end, each control output is sampled on the
falling edge of its own clock and must never be unknown:

.. list-table::
   :header-rows: 1

   * - clock
     - outputs
   * - ``clk``
     - ``ref_tready``, ``cam_tready``, ``rec_tvalid``, ``rec_tlast``,
       ``dma_row_offset_valid``, ``dma_row_offset``
   * - ``ahb_hclk``
     - ``ahb_hreadyout``, ``ahb_hresp``, ``ahb_irq``

``rec_tdata`` and ``ahb_hrdata`` may be unknown. The same testbench runs on
the netlist and on the RTL, and both must pass. A failing output is listed in
the log with its count of unknown samples in reset and after release.

Broken copies
-------------

``make check-faults`` shows that both checks fail on a bad netlist. It writes
copies of ``CHECK_NETLIST`` under ``build/checks/faults/`` and runs the checks
on each. Every scan copy must fail, and the reset copy must add
``rec_tvalid`` to the unknown outputs.

.. list-table::
   :header-rows: 1

   * - copy
     - change
     - how the check fails
   * - ``cut.v``
     - the scan data pin of chain 3's middle flop is tied to 0
     - the trace stops at the tie, and the output shows zeros in place of the
       walking one and the LFSR
   * - ``swap.v``
     - two scan data pins on chain 5 are exchanged
     - the chain is shortened and the flops between the two pins form a loop
       that is on no chain and stays unknown
   * - ``cross.v``
     - a scan data pin on chain 5 is exchanged with one on chain 6
     - ``dft_scan_out[5]`` is fed from ``dft_scan_in[6]``, and both outputs
       show the other chain's sequence
   * - ``reset.v``
     - the reset pin of the record FIFO's fill count bit 0 is tied high
     - ``rec_tvalid`` stays unknown after release

A reset pin tied off is only seen where the flop holds its unknown value with
quiet inputs. A pipeline flop takes a known value at the next edge, so a
copy with the bridge state or an interrupt synchroniser untied still passes.

Clock gates in test
-------------------

Every clock gate is a kit ``sdlclkp`` cell, whose test enable (``SCE``) must
open it during shift. ``scripts/check_gates.py`` reads the netlist and the
kit's Liberty at ss. A cell type with a flip-flop or latch group is
sequential, and one marked as an integrated clock gate counts as a gate, not
as a flop. The SRAMs are listed apart, since they are on no chain. A
connected cell that neither the Liberty nor the SRAM view knows fails the
check, so no flop can hide behind an unknown type.

Each gate's test enable is followed back through buffers, clock buffers,
delay cells and inverters, and must reach ``dft_scan_en`` through an even
number of inverters. A tie cell, a constant, another port or any other cell
fails. The repair of the placed netlist puts inverter pairs on this tree, so
every gate's path passes some. Each flop's own scan enable is followed the
same way. The chains are traced as in the scan shift check, and every flop
must lie on exactly one of them.

Gates are counted by kind. An SRAM gate is the one that each macro's
``clk0`` reaches back through buffers, and there must be nine, one per SRAM.
A FIFO entry gate lies in a ``g_entry`` block, a unit gate at the top of a
unit (``u_align.u_clock_gate``), and the rest (the register bank's) are
other.

.. list-table::
   :header-rows: 1

   * - netlist
     - gates (unit, SRAM, FIFO entry, other)
     - flops
     - run time
   * - base, routed
     - 74 (9, 9, 28, 28)
     - 13,011 on 9 chains: ``sdfxtp`` 9,380, ``sdfrtp`` 2,840, ``sdfstp`` 791
     - 2 s
   * - ECO, routed
     - 74 (9, 9, 28, 28)
     - 13,012 on 9 chains
     - 2 s
   * - base, placed
     - 74 (9, 9, 28, 28)
     - 13,011 on 9 chains
     - 2 s

The check does not look at the gates' clock pins, at which clock reaches a
flop, or at the scan data beyond the trace. ``make check-gates-faults``
writes three copies, and each must fail for its own reason:

.. list-table::
   :header-rows: 1

   * - copy
     - change
     - how the check fails
   * - ``sce_low.v``
     - the test enable of ``u_compare``'s unit gate is tied to 0
     - ``unit gate u_compare.u_clock_gate.u_cell SCE tied low``
   * - ``sram_test_mode.v``
     - the test enable of the first SRAM gate (colorant 0's error-row
       store) comes from ``dft_test_mode``
     - ``SRAM gate ... SCE comes from port dft_test_mode``
   * - ``off_chain.v``
     - the middle flop of chain 2 is bypassed: the next flop's scan data pin
       takes the bypassed flop's scan input
     - ``... is on no chain``

Scan capture
------------

The capture simulation checks one functional clock edge of the scan netlist
against the pre-scan netlist of the same build, ``synth/hpv_top.v`` beside
the netlist's stage folder (``CAPTURE_REFERENCE``). The scan netlists keep
the synthesized flops' and gates' instance names, so the state is carried
across by name. A flop or gate of one netlist missing from the other fails
the check before simulation. The ECO revision's routed netlist is held
against the ECO's own synthesis of the patched RTL.

``scripts/scan_capture.py`` chooses the patterns. A pattern is a state of
every flop, a value of every data input and a read word of each SRAM. For
each clock gate in turn, the fan-in of its ``GATE`` pin in the reference is
evaluated from the Liberty functions on 4,096 random values of its inputs
at a time, with the inputs that an earlier pattern has set held. The first
value that opens the gate is kept in that pattern, and a gate that fits no
earlier pattern starts one. The 26 staging gates of the register bank each
need a write to their own address, so 26 patterns carry all gates. The
remaining bits of these states are random with even odds. Two more patterns
follow, captured on one clock each, with one bit in four set in the first
and three in four in the second. The choice only steers the stimulus. Which
gates opened is read from the simulation.

The testbench ``tests/scan/hpv_capture_tb.sv`` drives both netlists from the
same inputs, with ``dft_test_mode`` high and both resets released throughout.

.. list-table::
   :header-rows: 1

   * - step
     - both netlists
   * - shift
     - ``dft_scan_en`` high, ``clk`` and ``ahb_hclk`` together at 50 ns for
       the longest chain's length. The pattern enters every chain of the
       scan netlist while the previous capture leaves. The reference's
       clocks stay low.
   * - load of the reference
     - at the last shift edge, every reference flop takes its bit of the
       pattern through its D pin, by name, while ``dft_scan_en`` holds every
       gate open. Both netlists must then hold the pattern.
   * - capture
     - at the falling edge ``dft_scan_en`` falls and the pattern's inputs and
       SRAM read words are applied. 20 ns later the outputs are compared,
       and 25 ns later one rising edge is given on ``clk`` and ``ahb_hclk``
       together (on ``clk`` alone in the last pattern but one, on
       ``ahb_hclk`` alone in the last).
   * - compare
     - 0.5 ns after the edge, each gate's ``GCLK`` and each SRAM's ``clk0``
       with ``csb0``, ``web0``, ``wmask0``, ``addr0`` and ``din0`` where it
       rose. 5 ns after the edge, every flop by name. During the next shift,
       every scan output bit against the reference's captured state.

The SRAMs' read data (``dout0``) is forced on both sides to the pattern's
word for the whole run, because shift writes the SRAMs at random. The check
fails on any mismatch or unknown value, and on any gate whose ``GCLK`` never
rose at a capture edge. It reports per kind how many gates opened, and how
many flop values the captures changed.

The patterns run in four parts side by side, each a simulation of its own
with one thread, because the simulator keeps to about one core on this
design whatever its thread count. Each part shifts its own patterns in and
out, and the gates opened are summed over the parts.

.. list-table::
   :header-rows: 1

   * - netlist
     - result
     - run time
   * - base, routed
     - pass, 28 patterns, 13,011 flops, 74 of 74 gates opened (9 unit,
       9 SRAM, 28 FIFO entry, 28 other), 49,214 of 364,308 flop values
       changed by the captures
     - 98 s
   * - ECO, routed
     - pass, 28 patterns, 13,012 flops, 74 of 74 gates opened, 38,367 flop
       values changed by the captures
     - 100 s
   * - base, placed
     - pass, 28 patterns, 13,011 flops, 74 of 74 gates opened, 49,214 flop
       values changed by the captures
     - 75 s

A single simulation of all 28 patterns took 277 s on the base routed
netlist.

The check covers the capture path of every flop, the gates' enables and the
SRAMs' input pins at one edge. It does not cover a reset asserted at the
capture edge, the SRAMs' contents or their read timing, two capture edges
in a row, or timing of any kind, since every gate has zero delay.

``make scan-capture-faults`` writes two copies and runs each with the first
four patterns, which open every SRAM gate, in about 20 s. Each must fail for
its own reason:

.. list-table::
   :header-rows: 1

   * - copy
     - change
     - how the check fails
   * - ``gate_low.v``
     - the ``GATE`` pin of the last SRAM gate by macro name
       (``u_descreen.u_sram_2``) is tied to 0
     - ``gate u_descreen.u_sram_2.u_clock_gate.u_cell GCLK netlist 0
       reference 1`` in pattern 0, and that SRAM's ``clk0`` differs
   * - ``d_swap.v``
     - a flop in the middle of chain 4 takes its D from another flop's D net
     - a capture mismatch at that flop

Routed layout
-------------

``scripts/check_routed.tcl`` reads the final database with the flow's own
extraction, one corner a run. For each clock it reports the rising arrival
at every register clock pin (SRAMs left out) and fails when they spread
over the clock tree's skew aim of 0.25 ns. For ``core_clk`` it also reports
each SRAM's ``clk0`` and fails when one lies more than 0.25 ns from the
register mean, or when there are not nine. It reports utilization over the
L with fill cells left out. ``make check-routed-faults`` connects the first
SRAM's ``clk0`` to the clock port in the session and expects the SRAM
failure.

Base revision
-------------

The base revision's layout lies in ``build/hpv_fix``. Its sources are the
frozen base's with ``eco/counts.patch`` and ``eco/fixes.patch``, synthesized
with the base's script and laid out anew by the base's stages in the frozen
base's floorplan, outline and pins (run record 15).

.. list-table::
   :header-rows: 1

   * - target
     - what it shows
   * - ``make fix-equiv``
     - the base revision's routed netlist equals the patched RTL
   * - ``make fix-checks``
     - scan shift, four-state reset, clock gates in test and scan capture
       on its routed netlist, and the routed-layout check
   * - ``make counts-compare``
     - every bench run on the frozen RTL and on the frozen RTL with
       ``eco/counts.patch`` alone gives the same
       outputs in every cycle but the read data of ``DEFECT_COUNT`` and
       ``STREAK_COUNT``, which ``tests/eco/counter_trace.sv`` prints on
       lines of their own; runs that differ there must pass on the patched
       RTL. ``make counts-compare-faults`` gives the patched copy a
       ``BAND_COUNT`` that also counts kind 3 records, which must be told
       apart
   * - ``make counts-equiv``
     - the frozen and the patched RTL equal from the reset at every output,
       with both counters' read data set to 0 in copies of both; ``make
       counts-equiv-faults`` reads 1 for ``DEFECT_COUNT`` in the patched
       copy, which must be shown to differ
   * - ``make sram-gate-netlist GATE_NETLIST=build/hpv_fix/finish/final.v``
     - the SRAM clock gate proof on its routed netlist

ECO revision
------------

The ECO revision's layout lies in ``build/hpv_eco``, made on the base
revision's routed database, with the same folder layout, so the same
checks run on it. A few more compare it with the base revision or prove
the change.

.. list-table::
   :header-rows: 1

   * - target
     - what it shows
   * - ``make eco-checks``
     - scan shift and four-state reset on the ECO's routed netlist, with the
       chain that gained the new flop, and the routed-layout check
   * - ``make check-macros``
     - the nine SRAMs keep their names, places and orientations
       (``scripts/check_macros.py``, the frozen base's DEF against each
       revision's); its fault target moves one SRAM by a site in a copy
   * - ``make eco-equiv``
     - the ECO's routed netlist equals the patched RTL
   * - ``make eco-compare``
     - every base bench run gives the same trace of records, row offsets
       and register accesses, cycle for cycle, on the fixed RTL and on the
       ECO's patched RTL with ``RND`` at its reset value
       (``tests/eco/compare_base.sh``); its fault target runs one bench
       0.1% slower, which must be told apart
   * - ``make eco-base-rule``
     - the ECO's routed netlist with ``RND`` tied to 0 equals the base
       revision's routed netlist from the reset (below); ``make
       eco-base-rule-faults`` ties ``RND`` to 1, which must fail

Base rule
~~~~~~~~~

With ``RND`` at 0 the ECO revision must behave as the base. The claim is
made on the two routed netlists, in a copy of the ECO's with the ``RND``
register removed and its output tied to 0, with ``dft_scan_en`` held at 0,
from a reset of both reset ports. Registers start in any state. Proved in
one piece (``make eco-base-rule-direct``) it has not been decided: after
1,190 s the proof still had 36 registers unknown, because the ECO's K lanes
differ from the base's in states that hold an in-row code of 17 to 31, and
the induction does not find that no such state is reached. The codes are
the five low bits of ``weight_active`` in each of the four lanes of
colorant 3, and the staged K code ``u_regs.g_ink[3].weight_q[4:0]`` that
they load. A write clamps the staged code to 16 and the reset sets it to 7.

``make eco-base-rule`` (``eco/base_rule.sh``) splits the claim in three
steps:

.. list-table::
   :header-rows: 1

   * - step
     - proved
     - by
   * - 1
     - in the base netlist, from any state with ``rst_n`` low in the first
       step, the four lane codes and the staged K code are at most 16 at
       every step
     - the model checker, by induction over 3 steps
       (``eco/code_bound_check.v``)
   * - 2
     - the same in the ECO's netlist with ``RND`` tied to 0
     - the model checker
   * - 3
     - copies of both netlists, in which the 20 code flops drive their loads
       through a clamp to 16 (bit 4 passes, bits 0 to 3 are cleared while
       bit 4 is set; ``scripts/clamp_codes.py``), are equal from the reset
     - the equivalence checker, with the job of the one-piece proof

A netlist and its clamped copy have the same registers, and the clamp
changes a code only where it exceeds 16. Take one state and one input
sequence that starts in the reset, as every run of step 3 does. As long as
the netlist and its copy hold the same state, step 1 (or 2) bounds the
codes, so the clamp passes them unchanged and both give the same outputs
and the same next state. By induction over the steps both run alike, so
step 3 holds for the netlists themselves. Steps 1 and 2 let every input
and both clocks change at any step and leave ``ahb_hresetn`` free, so they
cover every run that step 3 counts.

The model checker reads each netlist with the functions of the cells from
the slow Liberty, and the clock gates, which that lacks, from the kit's
functional Verilog with its latch primitive written from the primitive's
table. SRAM read data may take any value at any time. Tap cells have no
pins and are left out, as in the equivalence jobs. With ``RND`` tied to 1
the ECO's K lanes load codes of 17 to 31: step 2 then finds no proof, and
step 3 finds the copies different.

Finer clock gating
------------------

The SRAM and FIFO clock gates (the specification's section on memories)
changed the RTL after release 1.0, which is held against it by two checks.

.. list-table::
   :header-rows: 1

   * - target
     - what it shows
   * - ``make power-equiv``
     - each of ``hpv_cam_in``, ``hpv_ref_in`` and ``hpv_rec_out`` equals
       release 1.0's, registers paired by name and library clock gates read
       as enables, with ``dft_scan_en`` held at 0
       (``tests/power/equiv_units.sh``); its fault target writes the camera
       FIFO's entry at the read pointer, which must fail
   * - ``make power-compare``
     - every bench run gives the same outputs in every cycle of their clock
       on release 1.0's RTL and on this RTL, and each SRAM's ``clk0`` has an
       edge exactly in the cycles in which its stage's gate is open and its
       ``csb`` is low (``tests/power/compare_release.sh``, with
       ``tests/power/port_trace.sv`` around the unchanged bench); its fault
       target runs one bench 0.1% slower, which must be told apart, and
       release 1.0's RTL, which clocks its SRAMs in every stage cycle, must
       fail the SRAM clock check
   * - ``make power-report``
     - not a check: the power of a sign-off run split by clock network,
       gated group, unit and SRAM (``scripts/power_report.py``); it stops on
       a line it cannot read, and ``make power-report-faults`` cuts one line
       of a copy to show it

The test enable of every clock gate, the nine SRAM gates included, is
checked in the netlist by ``make check-gates``, and the capture simulation
compares every gate's ``GCLK`` and each SRAM's ``clk0`` with the pre-scan
netlist at every capture edge. The FIFO gates' test enable is also covered
by the scan shift simulation, whose chains run through their flops.

SRAM clock gates
~~~~~~~~~~~~~~~~

``make sram-gate-proof`` proves on the RTL that, with ``dft_scan_en`` low,
each SRAM's ``clk0`` rises at a core clock edge exactly when ``csb0`` was
low and the stage that owns the SRAM advanced in the cycle that the edge
ends, and rises at no other time. The comparison of two designs cannot
state this, so the proof runs in the open model checker
(``tests/formal/sram_gate.sh``). The owning stage is the clock gate whose
output clocks the registers that write the SRAM's address and take its read
data:

.. list-table::
   :header-rows: 1

   * - SRAMs
     - owning stage's clock gate
     - advance copy
   * - ``u_colorant_c.u_err_store.u_sram`` (c = 0 to 3)
     - ``u_colorant_c.u_clock_gate``, the error-row store's clock
     - ``advance[c + 1]``
   * - ``u_descreen.u_sram_0`` to ``u_sram_2``
     - ``u_descreen.u_clock_gate``
     - ``advance[6]``
   * - ``u_compare.u_sram_0`` and ``u_sram_1``
     - ``u_compare.u_clock_gate``
     - ``advance[7]``

The proof reads the whole top (``tests/formal/hpv_sram_gate_proof.sv``).
Each SRAM is reduced to its pins, with read data that may take any value at
any time. Every clock gate is the kit's own functional model of
``sdlclkp_1``, copied out of the kit's Verilog at run time, with its latch
primitive written from the primitive's table (transparent while ``CLK`` is
low). The band control's ten advance copies are cut to free inputs, so each
stage may advance in any cycle independently of the others, and a wrapper
wired to another stage's copy is told apart although the copies are equal
in the design. Every input, both clocks among them, may change at every
step, and registers start in any state with no reset.

The checker (``tests/formal/hpv_sram_gate_check.v``) keeps each watched
signal's value from the step before, which is its last value ahead of an
edge. At every step it asserts the following:

* ``clk0`` rises only where ``clk`` rises.
* Where ``clk`` rises, ``clk0`` rises exactly when ``csb0`` was low and the
  owning gate's enable was high.
* Where ``clk`` rises, ``clk0`` rises exactly when ``csb0`` was low and the
  owning stage's gated clock rises.

``make sram-gate-proof-faults`` proves broken copies and expects each to
fail an assertion:

.. list-table::
   :header-rows: 1

   * - copy
     - change
     - assertion that fails
   * - ``enable_csb``
     - the wrapper's gate enabled by ``!csb`` alone
     - the second: an edge without an advance
   * - ``other_stage``
     - ``u_compare.u_sram_1`` gated by the descreen's copy ``advance[6]``
       through a port added to copies of ``hpv_compare`` and ``hpv_top``
     - the second
   * - ``no_latch``
     - the kit's gate model with its latch replaced by a buffer
     - the first: an edge while ``clk`` is high

``make sram-gate-netlist`` runs the same checker inside a flat netlist
(``GATE_NETLIST``, by default the routed one), on the nets of the SRAMs'
``clk0`` and ``csb0`` pins and of the stage gates' ``GATE`` and ``GCLK``
pins, with the ten advance flops' outputs cut to free inputs and the cells
read from the slow Liberty. Its fault target enables the second streak
store's gate by the descreen's copy ``advance[6]`` in place of its own
enable.

On release 1.1, ``make sram-gate-proof`` passed in 6 s and each of its
broken copies failed in 6 to 8 s. ``make sram-gate-netlist`` passed on the
routed base netlist in 171 s and on the ECO's in 145 s, and its broken
copy failed in 168 s. ``make eco-base-rule`` passed on release 1.1's
routed netlists in 274 s (code bound 127 s and 134 s, clamped copies 3 s).
With ``RND`` tied to 1 it failed in 354 s (no proof of the ECO's code
bound, the clamped copies differ at ``ahb_hrdata[7]``), and on a base
netlist whose staged K code resets to 23 the base's code bound failed at
once (299 s in all).

90 MHz grade
------------

The 90 MHz grade's layout lies in ``build/hpv_90``. It is built by the
base's own stages from the ECO revision's patched sources with the grade's
constraints, so its function is the ECO revision's.

.. list-table::
   :header-rows: 1

   * - target
     - what it shows
   * - ``make g90-equiv``
     - the grade's routed netlist equals its RTL
   * - ``make g90-eco-equiv``
     - the grade's routed netlist equals the ECO revision's patched RTL,
       the whole design with the registers matched; ``make
       g90-equiv-faults`` makes the first ``and2`` gate of a copy an
       ``or2``, where the proof must find a difference
   * - ``make g90-compare``
     - every bench run of the ECO revision, the rounding runs included, on
       the ECO revision's RTL and on the grade's with the same bench at
       11.1 ns: every output of the top in every cycle of its own clock
       (``tests/grade90/output_trace.sv``) and each run's verdict must be
       the same. ``make g90-compare-faults`` takes the K rounding carry
       from product bit 2 in the grade's copy, which must be told apart
   * - ``make g90-lane-equiv``
     - the grade's K lane against the golden lane with rounding, in the
       three steps of ``make eco-lane-equiv``
   * - ``make g90-checks``
     - scan shift, clock gates in test and scan capture on its routed
       netlist, the four-state reset at its own core period, and the
       routed-layout check
   * - ``make g90-macros``
     - the nine SRAMs keep the base revision's names, places and
       orientations
   * - ``make sram-gate-netlist GATE_NETLIST=build/hpv_90/finish/final.v``
     - the SRAM clock gate proof on its routed netlist
   * - ``make g90-correlate``
     - the flow's 100 worst setup and hold endpoints against the grade's
       sign-off run

The grade runs the ECO revision's bench at 11.1 ns. The ``bal_lim`` run
places its band-end writes and commit writes at any core period, by
stretching one low phase of the fabric clock when no fabric edge reaches a
placement, so every run passes at the grade's period and the grade's
coverage and mutant draw are judged on its own RTL.

.. list-table::
   :header-rows: 1

   * - target
     - checks
   * - ``make bal-lim-periods``
     - ``bal_lim`` at 11.1, 12.2 and 16 ns on every level's RTL, each run
       passing with all 14 placements and the five fifths
   * - ``make bal-lim-periods-netlists``
     - the same on every level's routed netlist
   * - ``make bal-lim-periods-faults``
     - ``bal_lim`` must fail at each period with ``irq_en[1]`` stuck at 0
       and with ``req_low_seen``'s constant
   * - ``make g90-bench-faults``
     - the bench's fault build at 11.1 ns: every switched fault caught by
       its run, and every such run passing with no fault on

With this bench, ``signoff run signoff/hpv_90.toml --only
lock,design,bench,coverage,mutants,gatesim`` on commit e423260 passed every
group: the 12 runs, the 24 gate-level runs, 99.8% of lines and 98.65% of
branches, and the default draw at 28 of 30 and 18 of 20 in control. Its
four survivors are the default draw's 2, 13, 91 and 102 of release 1.2,
the same mutations of the same statements (91 stands on line 204 of the
grade's ``hpv_compare.v``, one below, after the counter fix), and they keep
the answers given under Survivors on release 1.2 below.

Spare cells of the grade's base revision
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The grade's base revision ``hpv_90_fix`` (build folder
``build/hpv_90_fix``) holds the spare cells of the specification's plan.
Its own checks so far:

.. list-table::
   :header-rows: 1

   * - target
     - what it shows
   * - ``make g90f-spare-check``, ``make g90f-spare-check-routed``
     - on the placed and the routed layout (``scripts/spare_check.py``):
       each named cluster and each register-bank leaf holds the plan's
       counts of unused spares within 60 um, the K staging leaf's spare
       flops lie within 60 um of the staging flops, every logic cell has
       every type within the grid's 260 um (Manhattan), the spares' area
       share is at most 3%, no tie drives more than 12 pins or a design
       cell, and no spare flop's clock is on a design net. Both fail today
       on the grid bound alone (run record 14).
   * - ``make g90f-spare-check-listed``
     - the same check on the placed layout, which passes while the check's
       only failure is the grid bound, a listed miss, and fails on any
       other miss, a crash or a missing area line (in ``make ci``, so every
       landing holds the clusters, the K staging leaf's spare flops, the
       area share, the ties and the spare flops' clocks)
   * - ``make g90f-spare-check-faults``
     - a copy with the kstage spares moved 300 um away must fail on the
       kstage cluster, and a copy without the spare NAND2 cells on the
       NAND2 counts, and ``g90f-spare-check-listed``'s rule must refuse
       both (in ``make ci``)
   * - ``make g90-base-layers``
     - ``hpv_90_fix``'s GDS against ``hpv_90``'s, made by the metal-only
       change, on li1 and every layer below it (``scripts/base_layers.py``,
       flat XOR in tiles), which sign-off's frozen check does not read:
       PASS, every layer equal (run record 14). ``make
       g90-base-layers-faults`` moves one li1 shape in a copy, which must
       fail; it also failed ``hpv_fix`` against ``hpv_eco`` on 14 layers.
   * - ``make g90-spare-change``
     - the metal-only change (``flow/spare_change.tcl``) stops on a base
       whose DEF digest is not the recorded one, on a missing spare, on any
       cell added, removed, moved or resized (fill included), on a log line
       of the tools that reports one, on a changed pin, on global-route
       overflow or a router marker on a changed net, and on a slew, load,
       antenna, setup or hold miss on its nets. ``make
       g90-spare-change-faults`` shows it refuse a wrong recorded digest
       and stop, naming the type, on a pool with no spare flop.
   * - ``make g90f-checks``, ``make g90f-equiv``, ``make g90f-macros``,
       ``make g90f-compare``
     - ``hpv_90_fix``'s own checks: scan shift, check-gates, scan capture
       and the four-state reset at 5.55 ns on its routed netlist, the spare
       check on its routed layout and the routed-layout check; its routed
       netlist against its patched RTL; its SRAM places against
       ``hpv_fix``'s; every bench run on its RTL and ``hpv_fix``'s, every
       output in every cycle. The SRAM gate check of its netlist and
       ``bal_lim`` at three periods run in ``make signoff``.
   * - ``make g90f-lane-equiv``
     - ``hpv_90_fix``'s K lane (carry on its spare tie) and its C, M and Y
       lane (no carry) against the golden lane, which truncates. Its lane
       and golden lane are the frozen base's, unpatched, so the proof
       needs no intermediate lane: both EQUIVALENT, in 3 and 4 s (run
       record 14). ``make g90f-lane-equiv-faults`` opens the K
       lane's carry (the spare tie inverted), which must be told apart
       (NOT-EQUIVALENT in 2 s); both run in ``make ci``, the proof also in
       ``make signoff``.
   * - ``make g90-spare-distances``
     - the distance from each spare that the metal-only change uses to
       each cell its output drives, from the change's listing and the
       final database (``scripts/spare_distances.tcl``, in ``make
       g90-checks``); it fails on a listed cell that the layout does not
       hold or that drives nothing. ``make g90-spare-distances-faults``
       adds a cell that is not there to a copy of the listing, which it
       must refuse.
   * - ``make digests``
     - prints every level's final DEF and GDS digests (GDS write times
       left out) and fails when ``hpv_90_fix``'s, which stand for the
       grade's base masks, differ from those recorded in
       ``grade90/hpv_90_fix.sha256`` and ``grade90/hpv_90_fix.gds.sha256``.
       ``make digests-faults`` gives it a recorded GDS digest with every
       hex digit moved on by one, which it must refuse (seen to refuse on
       the release run's build).
   * - ``make g90-checks``, ``make g90-equiv``, ``make g90-change-picture``
     - the same on ``hpv_90``'s metal-only layout (``build/hpv_90_spare``),
       scan capture against ``hpv_90``'s synthesized netlist with the used
       spare flop paired with its register by the change's listing; the
       picture of the change with used and unused spares and the changed
       nets highlighted.

Continuous integration
----------------------

``.ci/run`` runs ``make ci`` on a clean checkout: the sign-off groups that
need only the sources (lock, design, bench, coverage, mutants) on the
frozen base, on both delivered revisions' patched sources and on the 90 MHz
grade's, the bench on its broken copies, the comparison and the masked
proof's fault target of the frozen against the fixed RTL, the grade's lane
proofs and its base revision's with their fault copy, its comparison with
the ECO revision's RTL with its fault copy, its bench fault build at 11.1
ns and ``bal_lim`` at three periods on every level's RTL with its faults,
the unit benches, the ``bridge_reset`` run with its fault copy, the two
checks of the finer clock gating with their fault targets, synthesis through global placement with its own checks and the
equivalence proof, the early sign-off on the placed DEF, and the netlist
checks (scan shift, four-state reset, clock gates in test and scan capture)
with their broken copies. The patched sources and the floorplan are made
first; every check then runs in one make with three job slots, as the
README describes. The aim is 20 minutes. On clean clones with an empty
HOME, with other work on the machine, the steps one after another took
1,929 s (commit b6b8856) and side by side 780 s (commit c6f8aef), 7 of 7
passing each time, and 817 s on the record commit of release 1.5 (e0f89ca),
with the grade's new checks; 1,027 s on da867fa (release 1.6's work, with
the placement with spares and its fault copies), beside a whole sign-off of
``hpv_90`` and a build of ``hpv_90_fix``; 685 s on the release 1.6 commit
8f07661 and 1,343 s on add8a89, which adds ``g90f-spare-check-listed``;
1,131 s on 4f882ce, which draws mutants on the ECO revision's and the
grade's sources and adds the ``bridge_reset`` run, beside the first try of
release 1.7's ``make signoff``.

Results
-------

For release 1.9 the own checks and proofs of ``make signoff`` ran in the
working tree on the layouts built from commit a3fb675 (the grade's from
7a9f141's files), beside the four sign-off runs (not a clean clone). On the
routed netlists of ``hpv_fix``, ``hpv_eco``, ``hpv_90`` and ``hpv_90_fix``
the scan shift simulation (chains of 1,635 to 1,636 flops and the fabric
chain of 103, 1,892 shift cycles), the four-state reset simulation,
``check-gates`` (74 gates, 13,184 or 13,185 flops) and ``scan-capture`` (28
patterns, 74 of 74 gates opened) passed, and so did ``check-macros``,
``fix-equiv``, ``counts-compare`` (11 runs identical, ``ahb_reset`` equal
but for its four counter reads), ``eco-equiv``, ``eco-compare`` (12 of 12),
``eco-lane-equiv``, ``eco-base-rule-units``, ``eco-base-rule`` (269 s),
``power-equiv``, ``power-compare`` (12 of 12), ``sram-gate-proof``,
``sram-gate-netlist`` on all four routed netlists, ``g90-equiv``,
``g90-eco-equiv``, ``g90-lane-equiv``, ``g90-compare`` and ``g90f-compare``
(the twelve runs of the new list identical, ``init_held`` among them),
``g90-spare-distances``, ``g90f-equiv``, ``g90f-lane-equiv``,
``g90-base-layers`` and ``bal_lim`` at 11.1, 12.2 and 16 ns on every
level's RTL and routed netlist. ``counts-compare`` and ``eco-compare`` run
the frozen base's twelve runs, so they do not run ``stale_user``,
``init_late`` or ``init_held``. ``g90f-spare-check-routed`` failed on the
grid bound alone (304 to 369 of 73,773 logic cells, worst 620.4 um; 241 to
274 of 66,513 on the placed layout, ``make g90f-spare-check``; listed).
The routed-layout check failed on the register spread on every layout: at
ss 0.872 ns in ``hpv_fix``, 0.743 ns in ``hpv_eco``, 0.643 ns in
``hpv_90``, 0.642 ns in ``hpv_90_fix`` and 0.464 ns in the frozen base, and
at ff 0.288 ns in ``hpv_fix`` (listed), with every SRAM's ``clk0`` within
0.25 ns of the register mean. ``counts-equiv`` was undecided after 929 s.

For release 1.8 the own checks and proofs of ``make signoff`` ran in the
working tree on the layouts built from commit 8cfffcd, beside the four
sign-off runs (not a clean clone); the grade's checks ran again on its
second layout. On the routed netlists of ``hpv_fix``,
``hpv_eco``, ``hpv_90`` and ``hpv_90_fix`` the scan shift simulation
(chains of 1,612 to 1,613 flops and the fabric chain of 103, 1,869 shift
cycles), the four-state reset simulation, ``check-gates`` (74 gates,
13,000 or 13,001 flops) and ``scan-capture`` (28 patterns, 74 of 74 gates
opened) passed, and so did ``check-macros``, ``fix-equiv``,
``counts-compare`` (11 runs identical, ``ahb_reset`` equal but for its four
counter reads), ``eco-equiv``, ``eco-compare`` (12 of 12), ``eco-lane-equiv``,
``eco-base-rule-units``, ``eco-base-rule`` (279 s), ``power-equiv``,
``power-compare`` (12 of 12), ``sram-gate-proof``, ``sram-gate-netlist`` on
all four routed netlists, ``g90-equiv``, ``g90-eco-equiv``,
``g90-lane-equiv``, ``g90-compare`` and ``g90f-compare`` (the twelve runs of
the new list identical), ``g90-spare-distances``, ``g90f-equiv``,
``g90f-lane-equiv``, ``g90-base-layers`` and ``bal_lim`` at 11.1, 12.2 and
16 ns on every level's RTL and routed netlist. ``counts-compare`` and
``eco-compare`` run the frozen base's twelve runs, so they do not run
``stale_user`` or ``init_late``. ``g90f-spare-check-routed`` failed on the
grid bound alone (521 to 601 of 70,566 logic cells, worst 601.1 um; 349 to
394 of 65,196 on the placed layout, ``make g90f-spare-check``; listed). The
routed-layout check failed on the register spread at ss on every layout
(0.450 ns in ``hpv_fix``, 0.319 ns in ``hpv_eco``, 0.671 ns in ``hpv_90``,
0.666 ns in ``hpv_90_fix``, 0.464 ns in the frozen base; listed), with
every SRAM's ``clk0`` within 0.25 ns of the register mean, and
``counts-equiv`` was undecided after 904 s.

In the release run of release 1.7 (``make signoff`` on a clean clone of
commit d5e9b26), on the routed netlists of ``hpv_fix``, ``hpv_eco`` and
``hpv_90`` the scan shift simulation (chains of 1,611 to 1,612 flops and
the fabric chain of 103, 1,868 shift cycles), the four-state reset
simulation, ``check-gates`` (74 gates, 12,993 to 12,994 flops) and
``scan-capture`` (28 patterns, 74 of 74 gates opened) passed, and so did
``check-macros``, ``fix-equiv``, ``counts-compare`` (11 runs identical,
``ahb_reset`` equal but for its four counter reads), ``eco-equiv``,
``eco-compare`` (the frozen base's twelve runs identical on the base and
the ECO RTL), ``eco-lane-equiv``, ``eco-base-rule-units``,
``eco-base-rule`` (295 s, against the new base revision),
``power-equiv``, ``power-compare`` (12 of 12), ``sram-gate-proof``,
``sram-gate-netlist`` on every routed netlist, ``g90-equiv``,
``g90-eco-equiv``, ``g90-lane-equiv``, ``g90-compare`` (the twelve runs
of the new list identical), ``g90-spare-distances`` and ``bal_lim`` at
11.1, 12.2 and 16 ns on all five levels' RTL and routed netlists.
On ``hpv_90_fix``'s routed netlist the same four simulations and checks
passed (137 unused spare flops off the chains, every input on a spare tie),
as did ``g90f-macros``, ``g90f-equiv``, ``g90f-compare``, ``g90f-lane-equiv``,
``g90-base-layers`` and ``sram-gate-netlist``, and
``g90f-spare-check-routed`` failed on the grid bound alone (522 to 649 of
71,360 logic cells, worst 601.1 um; listed).
The routed-layout check failed on the register spread on every layout
(listed), and ``counts-equiv`` was undecided after 863 s.

In the release run of release 1.6 (``make signoff`` on a clean clone of
commit 8f07661) the checks of release 1.5 gave the same results on the 82
MHz layouts. On both grade revisions' routed netlists the scan shift
simulation (chains of 1,610 to 1,611 flops), the four-state reset
simulation at 11.1 ns, ``check-gates`` (74 gates, 12,982 flops in
``hpv_90`` and 12,981 in ``hpv_90_fix``, the unused spare flops off the
chains with every input on a spare tie), ``scan-capture`` (28 patterns, 74
of 74 gates opened) and ``sram-gate-netlist`` (150 and 193 s) passed, and
so did ``g90-equiv``, ``g90-eco-equiv``, ``g90f-equiv``, both lane proofs,
both bench comparisons (12 runs identical each), ``g90-base-layers``,
``g90-spare-distances``, the SRAM places and ``bal_lim`` at 11.1, 12.2 and
16 ns on all five levels' RTL and routed netlist. The routed-layout check
failed on the register spread on every layout and on two descreen SRAMs in
the grade, ``g90f-spare-check-routed`` on the grid bound (466 to 580 logic
cells), and ``counts-equiv`` was undecided after 908 s. Run record 14 has
the table.

In the release run of release 1.4 (``make signoff`` on a clean clone of
commit 791e63e) every own check and proof of release 1.3 gave the same
result on the same layouts, and on the 90 MHz grade's routed netlist the
scan shift simulation (chains of 1,610 to 1,611 flops, 1,867 shift cycles),
the four-state reset simulation at 11.1 ns, ``check-gates`` (74 gates,
12,982 flops on 9 chains), ``scan-capture`` (28 patterns, 74 of 74 gates
opened), ``sram-gate-netlist`` (111 s), ``g90-macros``, ``g90-equiv``
(20 s), ``g90-eco-equiv`` (18 s), ``g90-lane-equiv`` (13, 3 and 14 s) and
``g90-compare`` (12 runs identical, ``bal_lim`` failing on both RTLs
with the bench of that release) passed. The routed-layout check failed on the grade's register spread at ss
(0.610 ns), as on the other layouts (0.463 and 0.464 ns), and
``counts-equiv`` was undecided after 867 s. The grade's new checks were
seen to fail on broken inputs before the run: ``g90-equiv-faults`` (a
difference at ``ahb_hrdata[0]`` in 58 s), ``g90-compare-faults`` (the
two rounding runs told apart) and ``slack_compare.py`` on a cut-short
report.

In the release run of release 1.3 (``make signoff`` on a clean clone of
commit a532422), on both delivered revisions' routed netlists, the scan
shift simulation (chains of 1,613 to 1,614 flops and chain 2 of 1,584 in
``hpv_fix``, 1,585 in ``hpv_eco``, 1,870 shift cycles), the four-state reset
simulation, ``check-gates`` (74 gates, 12,981 and 12,982 flops on 9
chains), ``scan-capture`` (28 patterns, 74 of 74 gates opened) and
``sram-gate-netlist`` (117 s and 115 s) passed, and so did
``check-macros``, ``fix-equiv`` (28 s), ``counts-compare`` (11 runs
identical, ``ahb_reset`` equal but for its four counter reads),
``eco-equiv``, ``eco-compare`` (12 of 12), ``eco-lane-equiv``,
``eco-base-rule-units``, ``eco-base-rule`` (236 s, against the base
revision), ``power-equiv``, ``power-compare`` (12 of 12, both RTLs with the
counter fix) and ``sram-gate-proof``. ``counts-equiv`` was undecided after
867 s. The routed-layout check failed at ss on the register clock spread
on all three layouts (0.463 ns in ``hpv_fix``, 0.464 ns in the others).
Each new check was seen to fail on a broken input before the run:
``fix-equiv-faults`` (count_done tied to 0, 74 s), ``counts-compare-faults``
(two runs told apart), ``counts-equiv-faults`` (shown to differ in 105 s),
``scan-capture-faults`` on the base revision's netlist, and
``eco-proofs-faults`` and ``eco-base-rule-faults`` against the base
revision.

In the release run of release 1.2 (``make signoff`` on a clean clone of
commit 3ab16ed), the scan shift simulation, the four-state reset
simulation, ``check-gates`` and ``scan-capture`` passed on both routed
netlists (13,011 and 13,012 flops, 74 of 74 gates opened in 28 patterns),
and ``check-macros``, ``eco-equiv``, ``eco-lane-equiv``,
``eco-base-rule-units``, ``eco-base-rule`` (200 s), ``power-equiv`` and
``sram-gate-proof`` passed. ``sram-gate-netlist`` failed on both netlists
when the disk filled, and ``eco-compare`` and ``power-compare`` failed in
every run because their scripts read the verdict from the last line, which
the bench now prints after it. Run again in the same clone and build with
the scripts of commit 3ec7c78, ``sram-gate-netlist`` passed on both
netlists and the two comparisons gave 12 of 12 runs identical. The
routed-layout check failed at ss on the register clock spread, as in
release 1.1 (0.464 and 0.466 ns).

In the release run of release 1.1 (``make signoff`` on a clean clone of
commit bfead6c), the scan shift simulation passed on both routed netlists
(13,011 flops in the base, 13,012 in the ECO revision), and so did the
four-state reset simulation (319 core cycles, no output unknown).
``check-macros``, ``eco-equiv``, ``eco-compare`` (12 of 12),
``eco-lane-equiv``, ``eco-base-rule-units``, ``power-equiv`` (three FIFOs
equivalent) and ``power-compare`` (12 of 12 runs identical, every SRAM
clocked as selected) passed. The routed-layout check failed at ss on both
revisions on the register clock spread (0.464 and 0.466 ns) and passed at
ff, and ``eco-base-rule`` was again undecided (1,190 s); both stand in
``signoff/pending``. ``make ci`` on a clean clone of the release 1.3 record commit 938e208, with
an empty HOME, passed 7 of 7 steps in 1,643 seconds. ``make ci`` on a clean clone of the release 1.2 record commit d98e78e,
with an empty HOME, passed 7 of 7 steps in 870 seconds. ``make ci`` on a clean clone of commit 0440e45, with
an empty HOME, passed 6 of 6 steps in 333 seconds, and on a clean clone of
the record commit 08a6ca4 in 327 seconds.

In the release run of release 1.0 (``make signoff`` on a clean clone of commit 3c842f9),
the scan shift simulation passed on both routed netlists (13,011 flops on
nine chains in the base, 13,012 in the ECO revision, whose chain 1 gained
the new flop), and so did the four-state reset simulation (319 core cycles,
no output unknown). ``check-macros``, ``eco-equiv``, ``eco-compare`` (12 of
12 runs identical), ``eco-lane-equiv`` and ``eco-base-rule-units`` passed.
The routed-layout check failed at ss on both revisions on the register
clock spread (0.354 ns) and passed at ff, and ``eco-base-rule`` failed as
undecided after 1,650 s; both stand in ``signoff/pending``. The results
below are those of the earlier layout of commit 9e49a8b.


On the placed netlist that CI builds (12,879 scan flops), both simulations
pass and every broken copy fails. On the routed layout of commit 9e49a8b:

.. list-table::
   :header-rows: 1

   * - check
     - result
     - run time
   * - scan shift, routed netlist
     - pass, chains of 1,597, 1,597, 1,597, 1,598, 1,597, 1,597, 1,597, 1,598
       and 101 flops, 1,854 shift cycles, 12,879 flops compared
     - 4 s
   * - four-state reset, routed netlist and RTL
     - pass, 319 core cycles, none of 9 outputs unknown
     - 1 s
   * - broken copies
     - every copy fails as listed above
     - 
   * - routed layout, ss 1.60 V 100 C
     - fail: ``core_clk`` registers 3.820 to 4.377 ns (0.557 ns spread);
       SRAMs -0.032 to +0.200 ns from the register mean; ``fabric_clk``
       0.021 ns spread; utilization 49.16%
     - 1 min
   * - routed layout, ff 1.95 V -40 C
     - pass: ``core_clk`` registers 1.387 to 1.559 ns (0.173 ns spread);
       SRAMs -0.042 to +0.051 ns from the register mean
     - 1 min
   * - routed layout, broken copy
     - fails, the SRAM at -1.411 ns from the register mean
     - 1 min

The four-state reset check failed on earlier netlists with ``rec_tlast``
unknown, since bit 64 of the record port register has no reset. The port
now drives ``rec_tlast`` only together with ``rec_tvalid``. The spread
of ``core_clk`` at ss is listed in ``signoff/pending``, with the trees tried
against it in the run record of commit 9e49a8b.

Mutants
-------

The sign-off's mutant check draws 30 mutants over all modules and 20 more in
control logic, and the bench must catch 26 and 14 of them. Its own prover,
which replaces a mutant that changes no output, does not model the FIFO
stores written from per-entry clocks, so on this RTL it tries no survivor.
Each survivor is answered here in one of three ways:

- a test that catches it, seen to fail on a copy of the RTL with the mutant
  (``make bench-faults``, in CI);
- a proof with the equivalence checker that the mutated RTL equals the
  unmutated RTL from the reset (``make mutant-proofs``, ``tests/mutants``);
- a trace of every output of the design in every cycle of all twelve bench
  runs, compared with the unmutated RTL's (``make mutant-traces``). An
  identical trace shows that the bench cannot see the mutant. It proves
  nothing about other inputs, and registers without reset start at zero in
  it.

Both own targets are seen to fail on mutants that change an output
(``make mutant-proofs-faults``, ``mutant-proofs-differ`` and
``mutant-traces-faults``).

Draws on release 1.9
~~~~~~~~~~~~~~~~~~~~

The sign-off draws of release 1.9 on ``hpv_fix`` caught 26 of 30 and 17 of
20 in control. The ingress change renumbers the draw. Six survivors are
those of release 1.7 (below) under new numbers: 2, 13 (release 1.7's 12),
20 (19), 91, 94 (95) and 101 (102). One is new:

.. list-table::
   :header-rows: 1

   * - mutant
     - change
     - reading
   * - 8
     - ``ref_head_later`` stuck at 1 where the page's ``ALIGN_INIT`` is
       chosen (``ref_head_later & !cam_head_later``)
     - it differs only when neither first beat's entry has its bit set.
       Each bit is set when the other stream already held a taken ``tuser``
       beat, and a page's first beats stay held until the page starts, so
       both bits are clear only when both first beats were taken at one
       edge, where both entries hold the same sample of ``ALIGN_INIT``. The
       mutant is then equivalent to the RTL. This is argued, not proved,
       and no test can catch it

The draws on ``hpv_eco``, ``hpv_90_fix`` and ``hpv_90`` gave the same
result under the same numbers.

Draws on release 1.7
~~~~~~~~~~~~~~~~~~~~

``make ci`` draws the default mutants on the patched sources of both
delivered revisions and of the 90 MHz grade (``ci-function-fix``,
``ci-function-eco``, ``ci-function-90``), as well as on the frozen base,
whose draw is open on its erratum. On commit a607914 each caught 27 of 30
and 17 of 20 in control, in 130 s (``hpv_fix``), 176 s (``hpv_eco``) and
196 s (the grade). The survivors are the same in all three:

.. list-table::
   :header-rows: 1

   * - mutant
     - change
     - reading
   * - 2
     - ``u_err_store.write_column_next`` of colorant 0 never reset
     - the same mutation as release 1.2's default 2 (below)
   * - 12
     - the clock of ``u_regs.u_gate_bal_lim`` inverted
     - the same mutation as release 1.2's default 13
   * - 19
     - bit 11 of the index of a band abandoned before it began stuck at 0
     - a page of 2,048 bands or more is needed to reach it; no run has one
   * - 91
     - ``u_compare.s1_load`` never reset
     - the same mutation as release 1.2's default 91
   * - 95
     - the bridge's ``req`` never reset
     - the bridge clears ``req`` in IDLE, one fabric cycle after its reset
       ends, so only a request raised by the power-up value during the
       fabric reset could show it; the runs start from zero
   * - 102
     - ``u_descreen.abandon_load`` never reset
     - the same mutation as release 1.2's default 102

None of these was proved or traced on release 1.7's RTL; the readings of
release 1.2's survivors below were made on its own RTL.
The sign-off draws of release 1.8 on all four delivered levels caught the
same 27 of 30 and 17 of 20, with the same six survivors.

Draws on release 1.2
~~~~~~~~~~~~~~~~~~~~

The RTL of release 1.2 is that of release 1.1. The draws below were run on
commit 3ab16ed with ``signoff run signoff/hpv.toml --only mutants --seed N
-j 4`` (about a minute each), and with release 1.1's bench for comparison.
The default draw is the sign-off's own.

.. list-table::
   :header-rows: 1

   * - seed
     - release 1.1 bench, all
     - release 1.1 bench, control
     - release 1.2 bench, all
     - release 1.2 bench, control
     - survivors
   * - default
     - 28 of 30
     - 18 of 20
     - 28 of 30
     - 18 of 20
     - 4
   * - 1
     - 24 of 30
     - 12 of 20
     - 25 of 30
     - 13 of 20
     - 12
   * - 2
     - 24 of 30
     - 16 of 20
     - 28 of 30
     - 17 of 20
     - 5
   * - 3
     - 26 of 30
     - 16 of 20
     - 28 of 30
     - 18 of 20
     - 4
   * - 4
     - 27 of 30
     - 18 of 20
     - 29 of 30
     - 18 of 20
     - 3
   * - 5
     - 28 of 30
     - 17 of 20
     - 29 of 30
     - 19 of 20
     - 2
   * - 6
     - 27 of 30
     - 16 of 20
     - 28 of 30
     - 17 of 20
     - 5
   * - 7
     - 28 of 30
     - 16 of 20
     - 29 of 30
     - 18 of 20
     - 3

Every draw but seed 1 is at or above both bars. Seed 1 stays under both
(25 of 30 against 26, and 13 of 20 against 14): of its twelve survivors two
are proved, two are bits of FIFO fill sums that no reachable fill sets, and
the other eight give identical traces but are neither proved nor caught.

Survivors on release 1.2
~~~~~~~~~~~~~~~~~~~~~~~~

Every survivor of the eight draws gives traces identical to the unmutated
RTL's in all twelve runs, so the bench cannot see any of them. Proofs are
given with their result. UNDECIDED means the checker found no answer in its
budget (90 s a proof at the top): its relation search pairs registers of the
two designs and finds no relation that holds only under a condition, such as
a register that may differ until the first page start, on which most of
these arguments rest. NOT EQUIVALENT at an SRAM pin means the checker, which
compares the SRAMs' pins in every cycle whether selected or not, found a
pin that differs. Whether an output then changes is not shown. These
survivors stay open with the reasoning given.

.. list-table::
   :header-rows: 1

   * - draw and number
     - place and mutation
     - proof
     - why no output changes (reasoned where not proved)
   * - default 2
     - ``hpv_err_store.v:39``, ``write_column_next`` never reset
     - UNDECIDED (top)
     - After a core reset the first beat out is a page start, whose column
       is 0 whatever the register holds, and the register is loaded from it
   * - default 13
     - ``hpv_clock_gate.v:8``, the clock of ``u_regs.u_gate_bal_lim``
       inverted
     - not tried
     - ``BAL_LIM`` loads at the falling edge inside the write cycle. The
       staging copy is read only at rising edges, by a register read after
       the acknowledge and by the load at a band start, which needs a
       pending commit that refuses staging writes. ``bal_lim`` lands staged
       writes 3, 2 and 1 core edges before ``BAND_DONE``
   * - default 91
     - ``hpv_compare.v:203``, ``s1_load`` never reset
     - UNDECIDED (top)
     - It is read only through ``s2_begin & s2_load``, and ``s1_begin`` and
       ``s2_begin`` are reset and rise only at an edge that loads it
   * - default 102
     - ``hpv_descreen.v:274``, ``abandon_load`` never reset
     - UNDECIDED (top)
     - It is read only while ``abandon_pend`` is set, which is reset and is
       set at the edge that loads it
   * - 1: 7
     - ``hpv_ref_in.v:46``, bit 3 of the fill sum stuck at 0
     - UNDECIDED (top)
     - The FIFO holds four beats, so fill plus ready stays below 8 and bit
       3 is always 0
   * - 1: 15
     - ``hpv_cam_in.v:46``, bit 5 of the fill sum stuck at 0
     - UNDECIDED (top)
     - The FIFO holds 16 beats, so fill plus ready stays below 32 and bit
       5 is always 0
   * - 1: 12
     - the test enable of ``u_descreen.u_sram_1``'s gate stuck at 0
     - PASS (descreen, 5 s)
     - proved; the test enable is held at 0 in functional operation
   * - 1: 20
     - ``hpv_ed_lane.v:125``, ``up_right_weight`` never reset (colorant 2,
       lane 0)
     - PASS (lane, 68 s)
     - proved
   * - 1: 28, 96; 3: 94
     - ``hpv_descreen.v:313``, ``group_open`` inverted or stuck at 1 for
       ``slot_abandon`` and ``slot_load``, ``slot_pstart`` inverted in its hold
     - UNDECIDED (top)
     - not analysed in full
   * - 1: 93
     - ``hpv_compare.v:133``, ``slot_step`` inverted for ``next_band``
     - UNDECIDED (top)
     - not analysed in full
   * - 1: 95; 4: 24
     - ``hpv_descreen.v:182``, ``edge_2`` and ``band_2`` never reset
     - UNDECIDED (top)
     - The descreen is clocked in reset, and both take their reset values
       at the first edge from inputs that are reset
   * - 1: 98; 5: 1
     - ``hpv_descreen.v:274``, ``begin_load`` and ``begin_pstart`` never
       reset
     - UNDECIDED (top)
     - Both are used only under ``s2_begin``, and a begin needs a band
       start, which loads them first
   * - 1: 101; 6: 101
     - ``hpv_compare.v:113``, ``next_exists`` inverted, or never reset
     - NOT EQUIVALENT (streak store ``csb0``, frame 39)
     - Never reset: it reaches ``cur_exists`` at the first slot step, where
       ``cur_ok`` takes the reset ``next_ok``, so no record or balance
       follows and the streak word is written back as read. The inverted
       form was not analysed in full
   * - 1: 102; 7: 6
     - ``hpv_err_store.v:48`` and ``:25``, the shift of ``collect`` and the
       step of ``read_column_next`` with their condition stuck at 1
     - NOT EQUIVALENT (error-row store data and address pins)
     - not analysed in full
   * - 1: 107; 2: 102, 109; 6: 90; 7: 100
     - ``hpv_err_store.v:56`` to ``:67``, the read and write conditions of
       the error-row store (``read_due``, ``read_late``, ``write_now``)
     - NOT EQUIVALENT (error-row store ``csb0`` or address)
     - The store is read or written at extra cycles, and every word that
       ``row_above`` takes is the same word: it loads only at column
       ``4w + 3`` and at a band start, and lane 3 rewrites word ``w + 1``
       only at its column ``4w + 7``
   * - 2: 3; 3: 15
     - ``hpv_row_skew.v:50``, one stage of ``tag_line`` never reset (stages
       3 and 4 of the line of colorant 0, read from the mutated netlist)
     - NOT EQUIVALENT (SRAM write data, all six stages unreset)
     - A core reset leaves old beats in the line, which no column of the new
       band uses. With all six stages unreset, ``short_reset`` fails; with
       one stage, the traces are identical
   * - 2: 18
     - ``hpv_ed_lane.v:170``, ``in_row_product[3]`` stuck at 1 in
       ``spare_low & in_row_product[3]`` (colorant 3, lane 2)
     - PASS (lane, 2 s)
     - proved, with the tie cell's ``LO`` as 0
   * - 2: 107
     - ``hpv_align.v:145``, ``end_band`` stuck at 1 for ``corr_x_band``
     - PASS (align, 3 s)
     - proved
   * - 3: 8
     - ``hpv_err_store.v:98``, bit 31 of ``{8'd0, word_next[31:8]}``
       inverted (colorant 2)
     - UNDECIDED (colorant)
     - Bits 24 to 31 of ``row_above`` are shifted out before they are used
   * - 3: 90
     - ``hpv_descreen.v:272``, ``!abandon_pend`` stuck at 1 in
       ``begin_used``
     - UNDECIDED (top)
     - The mark column after an abandon marker is a filler, so
       ``first_cell`` is 0 whenever ``abandon_pend`` is set at a group open
   * - 4: 91
     - ``hpv_align.v:145``, ``end_band`` inverted as the enable of
       ``band_o``
     - UNDECIDED (top)
     - ``band_o`` is used only at the advance after ``end_band``, and holds
       the same value then
   * - 4: 102
     - ``hpv_compare.v:390``, ``s2_last | s2_abandon`` stuck at 1 for
       ``end_first``
     - UNDECIDED (top)
     - not analysed in full
   * - 5: 102; 6: 103
     - ``hpv_compare.v:113``, ``cur_begin`` and ``next_pstart`` never reset
     - UNDECIDED (top)
     - Every slot step reloads them from registers that are reset, and they
       are used only after a slot step or under ``s2_begin``
   * - 6: 5
     - ``hpv_band_ctrl.v:103``, ``frame_err`` never reset
     - UNDECIDED (top)
     - ``running`` is 0 in reset, so ``frame_err`` takes 0 at the first
       edge in reset. The unit proof differs only in a reset asserted
       between edges
   * - 6: 6
     - ``hpv_cam_window.v:62``, ``row_offset`` never reset
     - UNDECIDED (top)
     - The first band start after a reset is a page start, which loads it
   * - 7: 92
     - ``hpv_ahb_bridge.v:176``, ``ack_sync`` inverted in the read data
       capture
     - UNDECIDED (top)
     - The last capture equals the released one, and ``ahb_hrdata`` shows
       ``read_data`` only in DONE

Survivors of earlier draws
~~~~~~~~~~~~~~~~~~~~~~~~~~

The draws of release 1.0's RTL (seeds 2 to 7) and the default draw of
release 1.1 listed 45 survivors. Those that change an output are now caught,
each by the run below, on a copy of the RTL with the mutant
(``make bench-faults``; faults in ``tests/cases/bench_faults.json`` and
``tests/cases/bench_faults_switched.json``):

.. list-table::
   :header-rows: 1

   * - mutant (seed)
     - run that fails
   * - ``c1 == 2'd3`` of ``s1_abandon`` read as 2 (2)
     - ``framing``: the abandoned-band record one cycle early
   * - the bridge's DONE decode without ``state[0]`` (2)
     - ``commit``: a pipelined read of ``IRQ_EN`` returns 0
   * - the core reset synchroniser's test-mode select inverted, or
       ``test_mode`` stuck at 0 (2)
     - ``short_reset``: the test-mode page
   * - ``second_low[6]``, ``thresh_3[3]``, ``thresh_1 < thresh_2`` and
       ``thresh_3[0]`` in the threshold sorting (2, 4, 5, 5)
     - ``steady``: the threshold page
   * - bit 1 of ``wu`` on the load path (3)
     - ``steady``
   * - the core reset synchroniser's ``stage1`` without reset (3)
     - every run: the readies after ``rst_n`` rises
   * - ``irq_en[1]`` stuck at 0, and ``req_low_seen``'s constant (3)
     - ``bal_lim``
   * - ``drain - 6'd1`` read as ``drain - 6'd0`` (3), ``drain`` bit 5 stuck
       at 1 (7)
     - ``gaps`` and ``workload``: the band span
   * - the interrupt synchroniser's ``stage1`` without reset (4)
     - ``ahb_reset``
   * - ``advance`` stuck at 1 in the row offset pulse (4)
     - ``stalls``: the pulse lasts two cycles
   * - ``lim_active``'s load condition inverted or stuck at 1 (5, 6)
     - ``defects``
   * - ``!epoch`` read as ``epoch`` (5)
     - ``align``: the page sent right behind the first
   * - bit 7 of ``margin + in_row_term`` stuck at 1 (6)
     - ``steady``: the K table page
   * - ``TOL23[2]`` bit 0 stuck at 0 (7)
     - ``commit``: the all-ones read-back
   * - the clear of ``req`` stuck at ``ERROR_END`` (7)
     - ``commit``: the part at a core period of 16 ns
   * - ``can_go`` stuck at 1 for fillers (7)
     - ``defects``: records held across a band end

The others that the release 1.2 draws no longer draw are answered as
follows. ``rise_ok_done`` and ``rise_two`` without reset (2, 4) were tried
for proof at the top: ``rise_two`` differs when a second reset is asserted
between edges (the unmutated register is preset at once, the mutant at the
next edge), and ``rise_ok_done`` is undecided. Neither was drawn on release
1.2's RTL, so neither was traced. The rest of the earlier survivors are the
ones in the table above, under the same names.

Bench faults and CI
~~~~~~~~~~~~~~~~~~~

``make bench-faults`` (CI step ``ci-faults``) took about 5 minutes on
commit 3ab16ed: 11 copies of the RTL, one fault each, and one copy with 12
faults switched by plusargs, all caught, with every run passing without a
fault. ``make mutant-proofs`` proved 4 of 39 patches, found 11 not
equivalent and left 24 undecided in 2,740 s, so it is not in CI and fails.
``make mutant-traces`` gave identical traces for every survivor of the
eight draws (64 patches in 1,142 s, four builds side by side).

The five fixes of release 1.7
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Each fix of run record 15 has a test in the base revision's bench that fails
on the unmended RTL and passes on the mended one (``tb/README.rst``):
``settle`` and ``aligned_defects`` (the loop at the reset values on the
press's own halftone, the second with real defects), ``init_write`` (an
``ALIGN_INIT`` write and ``FREEZE`` in mid-page), ``bal_lim_high`` (a
``BAL_LIM`` above the saturated range) and ``first_beat`` (the index of a
page abandoned at its first beat) run in the sign-off's twelve runs. On the
unmended RTL they failed with ``EDGE_MIN`` reading 0x40 where 0x80 was
expected (and then the row offset after band 1 at 1 instead of 2),
band 0's corrections at 1 and 1 instead of 0 (``aligned_defects``, after
its register check), band 1 windowed with 3, cy 0 instead of -1, and index
2 instead of 0. ``bridge_reset`` reaches inside the design, so it runs
apart (``make bench-bridge``, in CI): the bridge's copy of the core reset
must change only at a fabric edge, and with the bridge's state forced to
IDLE at the edge where it first sees a core reset during an access, the
next access must complete. ``make bench-bridge-faults`` builds the same
bench with the frozen base's bridge and must fail; it fails on the first
check (``core_ready`` falling 5.3 ns after a fabric edge). Each test uses
one page, and the forced state stands in for a late arrival on one state
bit, which a zero-delay simulation cannot produce.

``make align-sweep`` measures the balances behind the reset values on the
reference model alone (``tests/bench/align_sweep.sh``, about 2 minutes):
40 random pages of 24 bands per setting, open loop and closed loop, and 20
aligned pages with defects, at ``EDGE_MIN`` 32, 64 and 128 and ``BAL_LIM``
2,000 to 24,000. The pages carry no scan noise, and a page counts as
settled when both offsets are right from band 20 or earlier through band
23. Its figures are in the specification's section on alignment.

Two fixes of release 1.8
~~~~~~~~~~~~~~~~~~~~~~~~

Both fixes of run record 16 have a test in the base revision's bench, in
runs 10 and 12 of the sign-off's twelve (``tb/README.rst``). ``stale_user``
fails band 1 at its first beat on one stream (``tuser`` and ``tlast``) while
the other stream's beat 0 comes 20 cycles later without ``tuser``, once for
each stream and each with and without ``tuser`` on the other stream's beats
2,032 to 2,047 of band 0. On the unmended RTL the abandoned-band record
carried index 0 where 1 was expected whenever those beats carried
``tuser``, and index 1 without them. ``init_late`` halts both streams after
a page's first beats and writes ``ALIGN_INIT`` (w 3, o 2, then the same with
``FREEZE``) 200 cycles later. The unmended RTL gave the band record w 3 and
o 2, and cx and cy 0 with ``FREEZE``, where w 0, o 1 and cx and cy -1 were
expected. Each test fails on the unmended RTL and passes on the mended one.
The bench's timing check of an abandoned-band record for a ``tlast`` on
beat 0 inside a page now counts from the failing beat, or from the other
stream's last beat of the band before when that comes later. It used to
wait for the other stream's beat 0. ``stale_user`` needs the other stream's
ingress FIFO to still hold the stale beats when the error is found: 16
beats cover both FIFOs today, but a deeper FIFO would let it pass without
testing the case.

The fix of release 1.9
~~~~~~~~~~~~~~~~~~~~~~

The fix of run record 17 has its test in run 12 of the sign-off's twelve
(``tb/README.rst``). ``init_held`` holds a page's first beats in the
ingresses behind a full record FIFO (``rec_tready`` low from the end of the
page before) and writes ``ALIGN_INIT`` (w 3, o 2, then the same with
``FREEZE``) 200 cycles after those first beats, and ``rec_tready`` rises
100 cycles after the write's response. The unmended RTL gave the band
record w 3 and o 2, and cx and cy 0 with ``FREEZE``, where w 0, o 1, cx -1
and cy 0 were expected. The test also makes the write between the two
first beats, each stream first in turn, and expects w 3, o 2. Those two
cases pass on the unmended RTL and fail on a copy of the mended RTL that
takes the earlier first beat's value. The test passes on the mended RTL.
The beats that the ports take before the ingresses stop (4 and 16) are
printed and not checked.

A record counter finding
~~~~~~~~~~~~~~~~~~~~~~~~

A first form of the new ``ahb_reset`` page ended on an abandoned band and
read ``DEFECT_COUNT`` as 0 where the bench expected 0x1fc (core cycle
10,572). The frozen base's compare unit adds an abandoned band's cell
records to the counters with the next band record, while the register
table promises the records since reset. This is an erratum of the frozen
base, fixed in both delivered revisions by the counter fix (run record 11).
The ``ahb_reset`` run now ends a page on an abandoned band and abandons a
band in mid-page, reads the three counters after each abandoned-band record
and after the band record that follows, and fails on the frozen base at
four reads (core cycles 10,454, 10,469, 14,731 and 14,746), where it stands
in ``signoff/pending``.
