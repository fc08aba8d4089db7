Biebrzan-HPV verification checks
================================

Three checks are not made by sign-off: a scan shift simulation through
every chain, a short four-state simulation of reset, and the clock arrivals
and utilization of the routed layout. The first two run in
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
``make scan-sim reset-sim CHECK_NETLIST=build/hpv/finish/final.v``, which
``make signoff`` runs after the sign-off command, followed by
``make check-routed``.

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

Continuous integration
----------------------

``.ci/run`` runs ``make ci`` on a clean checkout: the sign-off groups that
need only the sources (lock, design, bench, coverage, mutants), the unit
benches, synthesis through global placement with its own checks and the
equivalence proof, the early sign-off on the placed DEF, and both netlist
simulations with their broken copies. The aim is 20 minutes. The CI run
on the landing of commit 5f2929f took 325 seconds, and ``.ci/run`` on a
clean clone of commit 0c03034 with an empty HOME took about 300 seconds
while other runs shared the machine (5 of 5 steps passed).

Results
-------

In the release run (``make signoff`` on a clean clone of commit 3c842f9),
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
