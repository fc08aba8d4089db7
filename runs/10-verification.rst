Release 1.2: verification closure
=================================

Release 1.2 keeps release 1.1's RTL, flow and layout and closes what its
hand-off left open in verification. The testbench gained the checks and
pages that listed mutant survivors called for, the specification now
states the ports' fixed cycles, and five own checks were added: the clock
gates' test enables and scan chains in the netlist, a scan capture
simulation against the pre-scan netlist, a proof of the SRAM clock gates'
edges on the RTL and on both routed netlists, and a decided proof of the
late change's base rule.

Testbench
---------

The bench now checks, in every run, the band span, the band record and row
offset cycles, the abandoned-band record's cycle and the readies after every
release of ``rst_n``. New pages: pipelined AHB-Lite transfers and a part at
a core period of 16 ns (``commit``), every colorant's thresholds in all six
orders and two weight tables (``steady``), a page right behind one that ends
at w = +4 (``align``), record back-pressure after 40 band ends
(``stalls``), ``STATUS`` writes before ``BAND_DONE`` and the band-done
interrupt (``bal_lim``), a fabric reset with the interrupt set
(``ahb_reset``), a staged and never committed ``STREAK_LIM`` and records
held across a band end (``defects``) and a page in test mode
(``short_reset``). The workload's inputs are unchanged, and power stayed at
138.05 mW. The twelve runs take about 6 s of simulation.

Each new check was seen to catch the mutant it was written for, on a copy of
the RTL (``make bench-faults``, 23 faults). One first form of a page failed:
the record counters lack an abandoned band's records until the next band
record. That is how the compare unit is built, and the interface
specification now says so. It is listed as open.

Release run
-----------

``make signoff SIGNOFF_ARGS=--record`` on a clean clone of commit 3ab16ed,
61 minutes::

   PASS  bench        16 of 16 items passed
   PASS  mutants      2 of 2 items passed
   PASS  drc          3 of 3 items passed, 1578 s
   SIGNOFF PASS hpv: 28 passed; not applicable: lock, frozen, rebuilt, levels, faults, record
   SIGNOFF PASS hpv_eco: 29 passed; not applicable: lock, rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.1
     - release 1.2
   * - power, base and ECO
     - 138.05 and 138.06 mW
     - 138.05 and 138.06 mW
   * - setup, base and ECO
     - +0.408 and +0.410 ns
     - +0.408 and +0.410 ns
   * - hold
     - +0.131 ns
     - +0.131 ns
   * - default mutant draw
     - 28 of 30, 18 of 20
     - 28 of 30, 18 of 20
   * - ``eco-base-rule``
     - undecided after 1,190 s
     - PASS in 200 s
   * - ``check-routed`` at ss
     - 0.464 ns spread, fails
     - 0.464 ns spread, fails

Own checks in the run::

   check-gates: PASS ... 74 clock gates (9 unit, 9 SRAM, 28 FIFO entry, 28 other), 13011 flops on 9 chains
   scan-capture: PASS 28 patterns in 4 parts, 13011 flops captured and shifted out, ... 74 of 74 gates opened
   sram-gate-proof: PASS in 4 s
   eco-base-rule: PASS in 200 s
   check: FAIL core_clk: arrivals spread 0.464 ns, over 0.250

The disk filled during the run, while the own checks ran, and
``sram-gate-netlist`` failed on both netlists with it. ``eco-compare`` and
``power-compare`` failed in every run for another cause: their scripts
judged a run by its last line, which the bench now prints after its
verdict. The three were run again in the same clone and build.
``sram-gate-netlist``, whose script 3ab16ed already had, passed on the base
(105 s) and ECO (102 s) netlists. ``eco-compare`` and ``power-compare``
passed only with the scripts of the later commit 3ec7c78, which judge a
run by its one ``BENCH PASS`` line: 12 of 12 runs identical, and
``power-compare-faults`` told its slower run apart. The release commit's
own ``make signoff`` was therefore not clean. The sign-off itself was not
affected.

Not done
--------

The register clock spread at ss stays open, as in release 1.1. Seed 1's
mutant draw stays under both bars (25 of 30, 13 of 20). Of the survivors of
all eight draws, 4 are proved, none changes an output in the bench runs,
and the rest are argued in the verification checks. Capture with a reset
asserted and the SRAM contents are not covered by the capture simulation.
