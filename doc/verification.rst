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

ECO revision
------------

The ECO revision's layout lies in ``build/hpv_eco``, with the base's folder
layout, so the same checks run on it. A few more compare it with the base
or prove the change.

.. list-table::
   :header-rows: 1

   * - target
     - what it shows
   * - ``make eco-checks``
     - scan shift and four-state reset on the ECO's routed netlist, with the
       chain that gained the new flop, and the routed-layout check
   * - ``make check-macros``
     - the nine SRAMs keep their names, places and orientations
       (``scripts/check_macros.py``, base DEF against the ECO's); its fault
       target moves one SRAM by a site in a copy
   * - ``make eco-equiv``
     - the ECO's routed netlist equals the patched RTL
   * - ``make eco-compare``
     - every base bench run gives the same trace of records, row offsets
       and register accesses, cycle for cycle, on the base RTL and on the
       patched RTL with ``RND`` at its reset value
       (``tests/eco/compare_base.sh``); its fault target runs one bench
       0.1% slower, which must be told apart
   * - ``make eco-base-rule``
     - the ECO's routed netlist with ``RND`` tied to 0 equals the base's
       routed netlist from the reset (below); ``make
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

Continuous integration
----------------------

``.ci/run`` runs ``make ci`` on a clean checkout: the sign-off groups that
need only the sources (lock, design, bench, coverage, mutants), the unit
benches, the two checks of the finer clock gating with their fault targets,
synthesis through global placement with its own checks and the
equivalence proof, the early sign-off on the placed DEF, and the netlist
checks (scan shift, four-state reset, clock gates in test and scan capture)
with their broken copies. The aim is 20 minutes. The CI run
on the landing of commit 5f2929f took 325 seconds, and ``.ci/run`` on a
clean clone of commit 0c03034 with an empty HOME took about 300 seconds
while other runs shared the machine (5 of 5 steps passed).

Results
-------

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
``signoff/pending``. ``make ci`` on a clean clone of commit 0440e45, with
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
control logic, and the bench must catch 26 and 14 of them. With the default
seed the released RTL gives 29 of 30 and 20 of 20. The mutants that have
survived whole runs with the default seed are explained in
``tb/README.rst``.

Default draw on release 1.1
~~~~~~~~~~~~~~~~~~~~~~~~~~~

The gating changed the RTL, so the default seed draws other mutants on
release 1.1: the bench caught 28 of 30 and 18 of 20 in control (release
run, commit bfead6c). The check could not try the survivors for
equivalence, because the FIFO stores written from per-entry clocks are
memories that its prover does not model. The four survivors:

.. list-table::
   :header-rows: 1

   * - place
     - mutation
     - can an output change?
     - test that would catch it
   * - ``hpv_err_store.v:39``
     - ``write_column_next`` is never reset
     - No (reasoned): after a core reset the first beat out is a page
       start, whose column is 0 whatever the register holds, and the
       register is loaded from it
     - none; a proof from the reset would settle it
   * - ``hpv_clock_gate.v:8`` in ``u_regs.u_gate_bal_lim``
     - the gate's clock inverted, so ``BAL_LIM`` loads on the falling edge
     - Not analysed in full: the value lands half a cycle earlier, which
       can change an output only where the balance is compared within
       that half cycle of the write
     - ``bal_lim`` with the write's last beat placed in the cycle of a
       band's balance check
   * - ``hpv_compare.v:203``
     - ``s1_load`` is never reset
     - No (reasoned): it is read only through ``s2_begin & s2_load``, and
       ``s1_begin`` and ``s2_begin`` are reset and rise only at an edge
       that also loads ``s1_load``
     - none
   * - ``hpv_descreen.v:274``
     - ``abandon_load`` is never reset
     - No (reasoned): it is read only while ``abandon_pend`` is set, which
       is reset and is set at the edge that loads it
     - none

Survivors in other draws
~~~~~~~~~~~~~~~~~~~~~~~~

Six more draws were run on the released RTL (commit 96da027, whose RTL is
that of 6b416a4), one at a time, with
``signoff run signoff/hpv.toml --only mutants --seed N -j 4``. Each took
4.5 to 6 minutes. Mutants that were proved equivalent or set aside by rule
are replaced by the check and are not counted.

.. list-table::
   :header-rows: 1

   * - seed
     - all modules
     - control
     - survivors
   * - 2
     - 24 of 30
     - 16 of 20
     - 10
   * - 3
     - 27 of 30
     - 16 of 20
     - 7
   * - 4
     - 27 of 30
     - 18 of 20
     - 5
   * - 5
     - 27 of 30
     - 17 of 20
     - 6
   * - 6
     - 27 of 30
     - 16 of 20
     - 7
   * - 7
     - 29 of 30
     - 15 of 20
     - 6

Seed 2 falls below the bar of 26 for all modules, and the check fails with
it. Every other draw passes both bars.

To tell a change of timing from no change, every bench run was repeated for
each survivor with all outputs of the top recorded at every core and fabric
edge, and compared with the same run without the mutant. Six survivors change
outputs in the twelve runs, but only in the cycle at which readies, records,
row offsets or AHB responses appear. The bench checks the content and order
of records and accesses but not their cycles, so it passes. The two reset
synchroniser mutants of seed 2 act only with ``dft_test_mode`` high, and were
run with a copy of the testbench that holds it high. All other survivors give
identical traces. Where the table says that no output can change, this is
reasoned and not proved.

Several answers rest on a few properties of the design. The core reset is
released through two flops, so every core register sees at least two core
edges while the reset is asserted, and the gated units are clocked in reset
because band control resets the advance to ones. After a reset the camera
window numbers the columns from 0, and the first band to arrive is a page
start. A band starts only at advance phase 0, so the advance phase equals the
column modulo 4, and lane 3 writes the error-row store when lane 0 is at a
column 4w + 1.

Four survivors sit in the sorting of a colorant's three thresholds, which
the specification lets come in any order. The bench loads unordered
thresholds only for colorant 1 (100, 60, 200), and the sorting is repeated in
every lane. The threshold test named in the table loads, at band starts
inside a page, every colorant's thresholds in each of the six orders, with
sets such as (0x50, 0x90, 0x30), (0x40, 0xC0, 0x80), (0x80, 0x40, 0xC0) and
(0x40, 0x80, 0x81), over content whose sums cover 0 to 255 in every row.

.. list-table::
   :header-rows: 1

   * - seed
     - module and line
     - mutation
     - output change
     - test that catches it
   * - 2
     - compare, ``hpv_compare.v:217``
     - the constant 3 in ``c1 == 2'd3`` of ``s1_abandon`` read as 2
     - Yes, seen in ``framing``. The abandoned-band record leaves one advance
       early, so its ``rec_tvalid`` rises at core cycle 4,560 instead of
       4,561, and ``rec_tdata`` differs while ``rec_tvalid`` is low. Content
       and order are unchanged.
     - ``framing``, with the cycle of each kind 3 record, counted from the
       acceptance of the beat whose ``tuser`` disagrees, compared with the
       released RTL's count while both streams flow
   * - 2, 3
     - row skew, ``hpv_row_skew.v:50``
     - ``g_tag[0].tag_line`` not reset
     - No, as given for the release draw in ``tb/README.rst``.
     - none, ``short_reset`` and ``core_reset`` would show it
   * - 2
     - AHB bridge, ``hpv_ahb_bridge.v:99``
     - ``state[0]`` taken as 0 in the decode of DONE for ``state_next``
     - Yes. A transfer whose address phase falls in the last data cycle of
       the one before (DONE) goes to IDLE. A read then ends at once with OKAY
       and ``ahb_hrdata`` 0, and a write is lost. The bench's master leaves
       an idle cycle after every transfer.
     - ``commit``, with back-to-back NONSEQ transfers, for example a write of
       ``IRQ_EN`` = 1 followed at once by a read of ``IRQ_EN``, which must
       return 1
   * - 2
     - reset synchroniser, ``hpv_reset_sync.v:22`` (``u_core_reset``)
     - ``rst_n_async`` inverted in the test-mode select
     - Yes, with ``dft_test_mode`` high only, seen with the copy. The core is
       held in reset while ``rst_n`` is high, and ``workload`` fails at core
       cycle 5 on the core-reset check.
     - a page with ``dft_test_mode`` high and ``dft_scan_en`` low, for
       example at the end of ``short_reset``
   * - 2
     - reset synchroniser, ``hpv_reset_sync.v:22`` (``u_core_reset``)
     - ``test_mode`` stuck at 0 in the same select
     - Yes, with ``dft_test_mode`` high only, seen with the copy. The core
       reset then passes the synchroniser, and ``ref_tready`` and
       ``cam_tready`` rise at the fourth core edge after ``rst_n`` rises
       instead of the third.
     - the same test-mode page, with both readies required high at the third
       core edge after ``rst_n`` rises
   * - 2
     - lane, ``hpv_ed_lane.v:170`` (colorant 3, lane 2)
     - ``in_row_product[3]`` stuck at 1 in ``spare_low & in_row_product[3]``
     - No. ``spare_low`` is the LO pin of a tie cell and holds the carry at
       0. The proof cuts the cell out and leaves the pin free, so the mutant
       stays undecided.
     - none in the base revision
   * - 2
     - lane, ``hpv_ed_lane.v:57`` (colorant 2, lane 3)
     - ``second_low[6]`` stuck at 1 in the compare that picks ``thresh_low``
     - Yes. When t3 is the lowest threshold, has bit 6 clear and lies less
       than 64 below the next, it is lost. (0x50, 0x90, 0x30) gives 0x50,
       0x50 and 0x90, so row 3 sums of 48 to 79 get level 0 instead of 1.
     - threshold test
   * - 2
     - error-row store, ``hpv_err_store.v:54`` (colorants 0 and 3, two
       mutants)
     - ``read_column[1:0] == 2'd0`` stuck at 1 in ``read_due``
     - No. Word w + 1 is read at every beat of group w instead of once.
       ``row_above`` takes ``word_next`` only at column 4w + 3 and at a band
       start, and lane 3 rewrites word w + 1 only at its own column 4w + 7,
       so every read returns the same word.
     - none, ``workload``, ``stalls`` and ``gaps`` would show it
   * - 2
     - descreen, ``hpv_descreen.v:274``
     - ``rise_ok_done`` not reset
     - No. It is first loaded at the first group open after a reset, where
       ``slot_exists`` takes ``mark_valid``, still 0, because column 2 comes
       before column 3. ``slot_ok`` counts only with ``slot_exists``.
     - none, ``core_reset`` and ``short_reset`` would show it
   * - 3
     - lane, ``hpv_ed_lane.v:82`` (colorant 2, lane 3)
     - ``weight[11]`` (bit 1 of ``wu``) stuck at 0 on the load path of
       ``weight_next``
     - Yes. At column 0 of a band whose start marker loads a table, row 3
       uses ``wu`` with bit 1 clear. With ``wu`` = 7 and e(2, 0) = 8 the up
       term is 2 instead of 3, and the level and the errors along the row
       can follow. The tables that the bench loads give colorant 2 a ``wu``
       of 5, 4 or 0, all with bit 1 clear.
     - ``commit``, loading colorant 2 with ``wu`` = 7 at a band start inside
       a page, over content whose row 2 error at column 0 is at least 8 in
       magnitude
   * - 3
     - reset synchroniser, ``hpv_reset_sync.v:11`` (``u_core_reset``)
     - ``stage1`` not reset
     - Yes, seen in every run. ``stage1`` is 1 from the first edge in reset,
       so the core leaves reset one edge early. ``ref_tready`` and
       ``cam_tready`` rise at the third core edge after ``rst_n`` rises
       instead of the fourth.
     - ``core_reset`` and ``short_reset``, with both readies required low at
       the third core edge after every release
   * - 3
     - descreen, ``hpv_descreen.v:272``
     - ``!abandon_pend`` stuck at 1 in ``begin_used``
     - No. The abandon marker goes at phase 2, a group open, and the mark
       column after it is at phase 3, always a filler. ``first_cell`` is
       therefore 0 whenever ``abandon_pend`` is set at a group open.
     - none, ``framing`` and ``core_reset`` would show it
   * - 3
     - register bank, ``hpv_regs.v:356``
     - ``irq_en[1]`` stuck at 0 in the band-done interrupt
     - Yes. ``ahb_irq`` stays low with ``IRQ_EN`` bit 2 and
       ``STATUS.BAND_DONE`` set. No run enables this interrupt.
     - ``workload`` with ``IRQ_EN`` = 0x4 written before the page, so that
       the end check of ``ahb_irq`` against ``STATUS`` and ``IRQ_EN`` fails
   * - 3
     - register bank, ``hpv_regs.v:60``
     - the constant 0 of ``req_low_seen`` in the access branch read as 1
     - Yes. An access repeats at every core edge until the synchronised
       request falls. A write of 0x4 to ``STATUS`` taken a few core cycles
       before ``band_done`` then clears the new flag again, where the set
       must win.
     - ``bal_lim``, writing ``STATUS`` = 0x4 at each of the ten core cycles
       before a band record in turn, and reading ``BAND_DONE`` as 1
   * - 3
     - band control, ``hpv_band_ctrl.v:140``
     - ``drain - 6'd1`` read as ``drain - 6'd0``
     - Yes, seen in ``align``, ``gaps`` and ``framing``. The fillers never
       stop after a band, so the next band's first beats wait for phase 0.
       In ``gaps`` the readies rise at core cycle 2,577 instead of 2,574.
       Records are unchanged.
     - ``gaps``, with the first beats of a band offered on both streams at
       one edge after a gap longer than the drain, and taken after the
       released RTL's number of cycles
   * - 4
     - synchroniser, ``hpv_sync.v:14`` (``u_ahb_bridge.u_irq_sync``)
     - ``stage1`` not reset
     - Yes. ``stage1`` follows the core's interrupt through a fabric reset,
       so after the release ``ahb_irq`` rises one fabric edge early.
     - ``ahb_reset``, with a fabric reset while ``FRAME_ERR`` and
       ``IRQ_EN`` bit 0 are set, and the edge at which ``ahb_irq`` rises
       compared with the released RTL's
   * - 4
     - lane, ``hpv_ed_lane.v:56`` (colorant 2, lane 2)
     - ``thresh_3[3]`` inverted at the second input of ``second_low``
     - Yes. When t3 is not the highest, ``second_low`` becomes t3 with bit 3
       inverted. (0x40, 0xC0, 0x80) gives a middle threshold of 0x88, so row
       2 sums of 128 to 135 get level 1 instead of 2.
     - threshold test
   * - 4
     - descreen, ``hpv_descreen.v:182``
     - ``rise_two`` not reset
     - No. The descreen is clocked in reset with ``col_1`` at 0, so
       ``rise_two`` takes 0xff, its reset value, at the first edge.
     - none, ``core_reset`` and ``short_reset`` would show it
   * - 4
     - alignment, ``hpv_align.v:145``
     - ``end_band`` inverted as the enable of ``band_o``
     - No. ``band_o`` is used only in ``o_next`` at the advance after
       ``end_band``. ``end_o`` is set one advance before ``end_band`` and
       held, and the mutant loads it at every advance but that of
       ``end_band``, so ``band_o`` has the same value when it is used.
     - none, ``align`` and ``steady`` would show it
   * - 4
     - alignment, ``hpv_align.v:207``
     - ``advance`` stuck at 1 in the row offset pulse
     - Yes. If the advances stop while ``offsets_due`` is high, the pulse
       lasts the whole stall and starts with the old offset. In every bench
       run an advance follows the band end at once.
     - ``stalls``, holding ``rec_tready`` low from each of the 40 core cycles
       around a band's last beat in turn, so that the record store stops the
       advances right after the band record, and still requiring a pulse of
       one cycle
   * - 5
     - descreen, ``hpv_descreen.v:274``
     - ``begin_pstart`` not reset
     - No. It reaches only ``band_index`` and ``band_first``, under
       ``s2_begin``, and a begin needs a band start, which loads
       ``begin_pstart`` first.
     - none, ``core_reset`` would show it
   * - 5
     - lane, ``hpv_ed_lane.v:54`` (colorant 2, lane 2)
     - ``thresh_1 < thresh_2`` stuck at 1 in ``first_high``
     - Yes. With t1 above t2 the higher of the pair is lost. (0x80, 0x40,
       0xC0) gives 0x40, 0x40 and 0xC0, so row 2 sums of 128 to 191 get
       level 1 instead of 2.
     - threshold test
   * - 5
     - lane, ``hpv_ed_lane.v:55`` (colorant 2, lane 3)
     - ``thresh_3[0]`` stuck at 0 in the compare that picks ``thresh_high``
     - Yes. When t3 is odd and one above the higher of t1 and t2, it is lost.
       (0x40, 0x80, 0x81) gives 0x40, 0x80 and 0x80, so a row 3 sum of 128
       gets level 3 instead of 2.
     - threshold test
   * - 5
     - compare, ``hpv_compare.v:160``
     - the load condition of ``lim_active`` inverted
     - Yes. The streak limits follow the staging copy one advance behind,
       except at a load, so a staged ``STREAK_LIM`` that is never committed
       is used at once.
     - ``defects``, staging ``STREAK_LIM`` = 0xFFFF for the colorant of the
       column streak without a commit, with the streak records still
       required
   * - 5
     - compare, ``hpv_compare.v:113``
     - ``cur_begin`` not reset
     - No. ``cur_begin`` reaches ``s1_begin`` only in the cycle after a slot
       step, and every slot step reloads it from ``next_begin``, which is
       reset. There is no slot step in reset.
     - none, ``core_reset`` and ``short_reset`` would show it
   * - 5
     - camera window, ``hpv_cam_window.v:84``
     - ``!epoch`` read as ``epoch``, so the epoch never toggles
     - Yes. When pages follow back to back, the last band of a page ends
       after the next page start has flushed the window queue. Its entry is
       then queued, and band 2 of the new page takes the old page's last
       offsets instead of those from band 0. The bench drains between pages.
     - ``align``, with the second page sent right behind the first under the
       same ``ALIGN_INIT``, the first ending at w = +4 and the second
       aligned, and band 2 of the second page required at ``ALIGN_INIT``
       plus band 0's correction
   * - 6
     - band control, ``hpv_band_ctrl.v:103``
     - ``frame_err`` not reset
     - No. ``running`` is 0 in reset, so ``frame_bad`` is 0 and
       ``frame_err`` takes 0 at the first edge in reset.
     - none, ``framing`` and ``core_reset`` would show it
   * - 6
     - camera window, ``hpv_cam_window.v:62``
     - ``row_offset`` not reset
     - No. The first band start after a reset is a page start, which loads
       ``row_offset``. It reaches only ``end_o``, which is used at a band's
       last cell, after that page start.
     - none, ``align`` and ``core_reset`` would show it
   * - 6
     - lane, ``hpv_ed_lane.v:187`` (colorant 3, lane 2)
     - bit 7 of ``margin + in_row_term`` stuck at 1 for the lowest threshold
     - Yes. It adds 128 when that sum lies in -256 to -129, which the
       default table never reaches. A K table with thresholds (200, 220,
       240), weights ``wr`` 0, ``wur`` 16, ``wu`` 0, ``wul`` 0 and drops (0,
       85, 170, 255), over K at 0 in rows 0 and 2 and at 100 in row 1, gives
       row 2 a sum of 100 and level 1 instead of 0.
     - ``commit``, with that table and content on the first band of a page
   * - 6
     - error-row store, ``hpv_err_store.v:53`` (colorant 0)
     - ``out_valid`` stuck at 1 in ``write_now``
     - No. Extra writes come only at advances where lane 3 has no beat while
       its column count stands at 4w + 3. Inside a band every advance has a
       beat, and a whole band leaves the count at 0, so this happens only
       after an abandoned band. The next band is a page's first, whose row
       above is zero, and lane 3 rewrites every word before the band after
       it reads them.
     - none, ``framing`` would show it
   * - 6
     - compare, ``hpv_compare.v:113``
     - ``next_exists`` not reset
     - No. It holds through reset and reaches ``cur_exists`` at the first
       slot step, where ``cur_ok`` takes the reset ``next_ok``. No record or
       balance follows, and the streak store's word 0 is written back with
       the value just read from it.
     - none, ``core_reset`` and ``short_reset`` would show it
   * - 6
     - compare, ``hpv_compare.v:113``
     - ``next_pstart`` not reset
     - No. It moves with ``next_begin``, which is reset, and is used only
       under ``s2_begin``.
     - none, ``core_reset`` would show it
   * - 6
     - compare, ``hpv_compare.v:160``
     - the load condition of ``lim_active`` stuck at 1
     - Yes. The streak limits follow the staging copy at every advance.
     - the ``defects`` test of seed 5's ``hpv_compare.v:160``
   * - 7
     - register bank, ``hpv_regs.v:261`` (colorant 2)
     - ``tol23_q`` bit 0 (``TOL[2][2]`` bit 0) stuck at 0
     - Yes. ``TOL23[2]`` reads back with bit 0 clear, and an odd tolerance
       acts one lower once committed. The bench writes all ones to the
       staged registers of colorant 3 only.
     - ``commit``, with the all-ones write and read-back for the staged
       registers of every colorant
   * - 7
     - AHB bridge, ``hpv_ahb_bridge.v:176``
     - ``ack_sync`` inverted in the read data capture
     - No. ``read_data`` is then taken in every WAIT cycle before the
       synchronised acknowledge rises, the last time one fabric edge after
       the acknowledge was first sampled. ``ack_rdata`` is held from before
       the acknowledge rises, so that capture equals the released RTL's, and
       ``ahb_hrdata`` shows ``read_data`` only in DONE.
     - none, ``commit`` would show it
   * - 7
     - band control, ``hpv_band_ctrl.v:138``
     - bit 5 of the held or decremented ``drain`` stuck at 1
     - Yes, seen in 11 runs. ``drain`` never falls below 32, so fillers run
       from reset on and band starts wait for phase 0. In ``workload``
       ``ref_tready`` is low at core cycle 421, where the released RTL has
       it high.
     - the ``gaps`` test of seed 3's ``hpv_band_ctrl.v:140``
   * - 7
     - error-row store, ``hpv_err_store.v:54`` (colorant 1)
     - ``read_late`` inverted in ``read_due``
     - No. Reads go at every beat until one meets a write, then only at the
       next column 4w. The read at column 4w always goes, and no write meets
       it, so word w + 1 is fetched there as before.
     - none, ``workload`` and ``stalls`` would show it
   * - 7
     - band control, ``hpv_band_ctrl.v:67``
     - ``can_go`` stuck at 1 for fillers
     - Yes, seen in ``stalls``. Fillers ignore the record store's fill, so
       the drain goes on while records wait, and the row offset pulse comes
       at core cycle 6,766 instead of 6,770. If the trailing records
       outnumber the free entries of the eight-entry store, records are
       lost.
     - ``defects``, holding ``rec_tready`` low across a band end whose last
       cells report in every colorant, with every record still required
   * - 7
     - AHB bridge, ``hpv_ahb_bridge.v:160``
     - ``state == ERROR_END`` stuck at 1 in the clear of ``req``
     - Yes, seen in every run. ``req`` falls one fabric cycle after it
       rises, so the four-phase handshake becomes a pulse and accesses end
       one or two fabric cycles sooner. At 12.2 ns every short acknowledge
       still meets a fabric edge. With the core at 16 ns some do not, and
       ``commit`` then hangs (tried).
     - ``commit`` at a core period of 16 ns

None of these survivors is dropped, set aside or taken as proved. The tests
in the last column follow once the testbench may change. The bench already
has its twelve runs, so each test goes into an existing run.
