Late change: K in-row rounding on the routed base
=================================================

The late change adds ``WEIGHT[3].RND`` to the closed base (run record 07)
without a new placement. ``flow/late_change.tcl`` reads the base's final
database and slow-corner parasitics, makes the netlist edits by query,
places only the new cells, routes only the nets whose pins changed,
repairs slew, capacitance and hold on those nets alone, fills and extracts
both corners. ``make eco-layout`` runs it into ``build/hpv_eco``, which has
the base's folder layout, and ``signoff/hpv_eco.toml`` judges the result
against the patched RTL (``eco/rtl.patch``) and the patched testbench
(``eco/bench.patch``). Unless a figure names another run, it comes from
``make signoff`` on a clean clone of commit 3c842f9 (the release run), whose
layouts equal those of commit 5d359fe built by ``make gds`` and
``make eco-gds``.

Netlist edits
-------------

Every object is found by register name or by connectivity. The stage stops
with ``late: FAIL`` when a register, net, tie or load that it expects is
missing, or when a load would feed both sides of a split. On the base of
commit 5f2929f, which has no spare ties, it stops at the first lane:
``late: FAIL lane 0 has 0 tie cells``.

.. list-table::
   :header-rows: 1

   * - place
     - edit
   * - register bank
     - ``u_regs.weight_round`` (``sdfrtp_1``, the scan twin of the patched
       netlist's register), D from the copy of ``req_wdata[7]`` nearest the
       K weight flops, CLK on their clock leaf net, their reset, and the scan
       enable and chain place of ``g_ink[3].weight_q[0]``, which it now
       precedes
   * - register bank
     - the K in-row weight's bit 4 sent to the lanes becomes
       ``wr[4] | RND & |wr[3:0]``; the four lane loads move, the read-back
       and scan loads stay
   * - register bank
     - ``ack_rdata[7]`` takes ``RND`` when the address is ``0x168``
   * - each K lane
     - ``round`` and the decoded weight bit from ``weight_active[4:0]``
       ahead of ``in_row_weight``; the carry gate's input moves from the
       spare tie to ``round``; the tie cell goes
   * - repair
     - slew and capacitance on the new nets, every other net held: 19 slew
       misses and one capacitance miss in the first round, none in the
       second

.. code-block:: text

   late: u_regs.weight_round$_DFF_PP0_ (sky130_fd_sc_hd__sdfrtp_1) on clock clknet_leaf_2__000596_, scan before u_regs.g_ink[3].weight_q[0]$_DFF_PP1_
   late: late_wr_code4 takes 4 loads of u_regs.g_ink[3].weight_q[4], 2 stay
   late: cells added 34
   late: cells resized 0
   late: cells moved 0
   late: cells removed 4
   late: nets rerouted 82
   late: cells added, resized or moved 34 of 250

The four removed cells are the spare ties. The patch also drops the case
analysis on the ties from the functional constraints, since the ties are
gone, and the ECO revision is timed with its patched constraints; every
other line is the base's. No antenna repair was needed and no hold end
through the new cells came under the 0.12 ns margin.

Timing
------

.. list-table::
   :header-rows: 1

   * - figure
     - base
     - ECO
   * - setup at ss, flow extraction
     - +0.379 ns
     - +0.381 ns
   * - hold at ff, flow extraction
     - +0.134 ns
     - +0.134 ns
   * - K in-row loop at ss (own error to own error and level)
     - +0.689 ns
     - +0.688 ns
   * - K in-row weight register to the error and level registers, ss
     - +0.755 ns
     - +0.754 ns
   * - through the new cells at ss, setup and hold
     - 
     - +2.293 ns, +0.902 ns
   * - through the new cells at ff, setup and hold
     - 
     - +8.938 ns, +0.239 ns
   * - setup and hold, whole sign-off
     - +0.508 ns, +0.128 ns
     - +0.508 ns, +0.128 ns

The decode sits ahead of the in-row weight register, so the loop carries
only the carry gate's ``round`` input, which comes from the active table
early in the cycle. The loop records (step 08) give the same figures lane
by lane.

Proofs and checks
-----------------

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - ``make eco-equiv``, the ECO's routed netlist against the patched RTL
     - EQUIVALENT (26 s); with ``RND`` tied to 0 in a copy, it differs at
       ``ahb_hrdata[7]``
   * - ``make eco-lane-equiv``, the patched K lane against the golden lane
       with rounding, in three steps through an intermediate lane
     - EQUIVALENT in each step; with the carry on product bit 2 it differs
       at ``error[0]``
   * - ``make eco-base-rule``, the ECO netlist with ``RND`` tied to 0
       against the base netlist, from the reset
     - undecided after 27 minutes, so it fails (pending list)
   * - ``make eco-base-rule-units``: register bank with ``RND`` tied to 0,
       K lane fed the codes 0 to 16 that the base bank sends, C, M and Y
       lane, each against the base's
     - EQUIVALENT; the K lane fed every code differs at ``error[1]``
   * - ``make eco-compare``, every base bench run on the base and on the
       patched RTL
     - 12 of 12 traces identical; a run 0.1% slower is told apart
   * - ECO bench runs (``+test=steady,rounding``,
       ``+test=ahb_reset,round_commit``) and mutants on the ECO level
     - bench 16 of 16 runs, 2,049 cycles a band; mutants 29 of 30 and 20 of
       20 in control, the survivor a clock gate's inverted clock in the
       base logic. The default draw picks no mutant in the new logic; a
       draw from the patch's lines alone killed 28 of 30 after two more
       encoder cases, and the two left (``|code[3:0]`` stuck at 1 in two K
       lanes) differ only at code 16, where product bit 3 is always clear
       (reasoned, not proved)
   * - ``make eco-checks``: scan shift and four-state reset on the routed
       netlist
     - PASS: chains of 1,613, 1,615, 1,614, 1,614, 1,613, 1,614, 1,614,
       1,614 and 101 flops (chain 1 gained the flop), 13,012 flops compared;
       reset, 319 core cycles, no output unknown
   * - ``make eco-checks``: routed-layout check
     - FAIL at ss on the core clock spread, 0.354 ns as on the base (the
       base's open item); PASS at ff
   * - ``make check-macros``
     - PASS, and FAIL on the copy with one SRAM moved by a site

The unit proofs leave two steps to reasoning: that the base bank only ever
sends codes 0 to 16 (reset values 7, 3, 5 and 1, and the clamp on every
write), and that the units together make the design, since the patch
changes only the register bank and the lanes and the weight bus runs
straight from one to the other.

Whole sign-off
--------------

``signoff run signoff/hpv_eco.toml --record`` in the release run. Its
``frozen`` check compares the ports, the pins and their order, the outline
and the clock tree with the base's final DEF, the new flop excepted. The
goal ``late_change_cells`` sums sign-off's own counts.

.. code-block:: text

   PASS  bench        16 of 16 items passed, 31 s
   PASS  mutants      2 of 2 items passed, 149 s
   PASS  slack        45 of 45 items passed, 278 s
   PASS  frozen       6 of 6 items passed, 313 s
           note: clock_tree: frozen.except allows 1 changes
   PASS  lvs          10 of 10 items passed, 957 s
   PASS  drc          3 of 3 items passed, 1739 s
   PASS  goals        5 of 5 items passed, 0 s
   figures: bench_band_cycles=2049 synth_cells=51800 die_area_um2=9.0668e+06 core_area_um2=8.939e+06 cell_area_um2=8.3229e+05 wire_length_um=3.7133e+06 power_mw=163.55 period_ns=12.2 setup_slack_ns=0.5079 hold_slack_ns=0.12812 timed_endpoints=60372 exceptions=12 excepted_endpoints=10222 max_delays_ns=12.2 late_change_cells=34
   SIGNOFF PASS hpv_eco: 29 passed; not applicable: lock, rebuilt, levels, faults, record

Sign-off counts 34 cells added, 0 resized, 0 moved, 4 removed and 92 nets
rerouted (the stage counts 82, since sign-off also counts neighbours that
the router moved). The patched RTL alone synthesizes to 51,800 cells; the
ECO revision's netlist is the base's with the change, not that synthesis.

Not checked
-----------

- A ``WEIGHT[3]`` write still in the clock crossing at a fabric reset.
- The ECO stage's hold and antenna repairs, which this change did not need.
- Scan mode in the proofs, which compare with ``dft_scan_en`` at 0; the
  scan shift simulation covers the chain that gained the flop.
