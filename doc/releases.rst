Releases
========

Each release is a commit of the project with a record commit that adds the
rows of its ``make signoff`` run to ``runs/signoff.csv``. The latest release
is described in the README.

Release 1.8
-----------

Release 1.8 is commit 8cfffcd with its record (0bdf207). It fixed two
faults left by release 1.7's fixes at a page's first beats, in every
delivered level (run record 16): a band abandoned at its first beat takes
the page-start flag for its index only from beats that both streams hold
when the error is found, and a page takes ``ALIGN_INIT`` at the advance
that takes its first beats. All four delivered levels were laid out again,
with two stage fixes in the grade (an inverter tap in the metal-only
change, and a repair of the test-mode select's nets in the grade's base
placement). ``signoff run --record`` ran on each delivered level in turn
on builds from the files of 8cfffcd, not a ``make signoff`` run on a clean
clone, and gave:

::

   SIGNOFF PASS hpv_fix: 30 passed; not applicable: rebuilt, levels, faults, record
   SIGNOFF PASS hpv_eco: 30 passed; not applicable: rebuilt, levels, faults, record
   SIGNOFF PASS hpv_90_fix: 30 passed; not applicable: rebuilt, levels, faults, record
   SIGNOFF PASS hpv_90: 30 passed; not applicable: rebuilt, levels, faults, record

- ``hpv_fix`` and ``hpv_eco``: setup +0.509 ns, hold +0.122 ns, 136.93 mW,
  48,214 and 48,227 cells in synthesis; the rounding change added 33 cells
  and removed 4.
- ``hpv_90``: setup +0.604 ns, hold +0.131 ns, 143.54 mW, 0 cells changed
  and 139 nets rerouted; ``hpv_90_fix`` the same slacks and 143.53 mW,
  final DEF digest 91f8db4d... and GDS digest b498dffc....
- The own checks missed on the register clock spread at ss (0.450 ns in
  ``hpv_fix``, 0.319 ns in ``hpv_eco``, 0.671 and 0.666 ns in the grade),
  the spare grid bound on the routed ``hpv_90_fix`` (521 to 601 cells) and
  ``counts-equiv`` (undecided after 904 s).
- ``make ci`` on a clean clone of 0bdf207 with an empty HOME passed 7 of 7
  steps in 1,182 s.

The frozen base was not signed off again in release 1.8.

Release 1.7
-----------

Release 1.7 is commit d5e9b26 with its record (f9b8b18). It fixed five
faults of the RTL of every earlier delivered level (run record 15): the
alignment loop settles on the press's own halftone at the reset values
(``EDGE_MIN`` 128 and ``BAL_LIM`` 16,000), an ``ALIGN_INIT`` write in
mid-page and its ``FREEZE`` take effect at the next page start, every
``BAL_LIM`` up to its largest value can be crossed, a page abandoned at its
first beat has band index 0, and a core reset during an AHB access can no
longer hang the bus. The base revision was laid out anew with the fixes,
the rounding change made on it, and the grade's base revision and its
metal-only change built anew. ``make signoff`` on a clean clone of d5e9b26,
with ``--record``, took 248 minutes, exited non-zero on the listed
own-check misses alone, and gave:

::

   SIGNOFF OPEN hpv (not signed off): 24 passed; open: bench, coverage, mutants, gatesim; not applicable: lock, frozen, rebuilt, levels, faults, record
   SIGNOFF PASS hpv_fix: 29 passed; not applicable: lock, rebuilt, levels, faults, record
   SIGNOFF PASS hpv_eco: 29 passed; not applicable: lock, rebuilt, levels, faults, record
   SIGNOFF PASS hpv_90: 29 passed; not applicable: lock, rebuilt, levels, faults, record
   SIGNOFF PASS hpv_90_fix: 29 passed; not applicable: lock, rebuilt, levels, faults, record

- ``hpv_fix`` and ``hpv_eco``: setup +0.392 ns, hold +0.139 ns, 135.31 and
  135.32 mW, 47,915 cells in synthesis; the rounding change added 33 cells
  and removed 4.
- ``hpv_90``: setup +0.406 ns, hold +0.130 ns, 143.57 mW, 0 cells changed
  and 141 nets rerouted; ``hpv_90_fix`` +0.407 ns, +0.130 ns, 143.56 mW,
  final DEF digest 0abc417c... and GDS digest b84a6750....
- The own checks missed on the register clock spread at ss (0.529 ns in
  ``hpv_fix``, 0.467 ns in ``hpv_eco``, 0.948 and 0.944 ns in the grade),
  the spare grid bound on the routed ``hpv_90_fix`` (522 to 649 cells),
  and ``counts-equiv``, undecided after 863 s.
- Two faults of its own fixes were found after it and fixed in release 1.8
  (run record 16).

Release 1.6
-----------

Release 1.6 is commit 8f07661 with its record (50afe02). The 90 MHz grade
is now two revisions that share their base layers, like the 82 MHz grade:
``hpv_90_fix`` (the base revision's function at 11.1 ns, laid out anew
with spare cells) and ``hpv_90``, the delivered grade, made from
``hpv_90_fix``'s routed database by a metal-only change built from those
spares (run record 14). The 82 MHz levels keep their RTL, scripts and
layouts. ``make signoff`` on a clean clone of 8f07661, with ``--record``, on
a machine with nothing of an earlier build, took 238 minutes, exited
non-zero on the listed own-check misses below alone, and gave:

::

   SIGNOFF OPEN hpv (not signed off): 24 passed; open: bench, coverage, mutants, gatesim; not applicable: lock, frozen, rebuilt, levels, faults, record
   SIGNOFF PASS hpv_fix: 29 passed; not applicable: lock, rebuilt, levels, faults, record
   SIGNOFF PASS hpv_eco: 29 passed; not applicable: lock, rebuilt, levels, faults, record
   SIGNOFF PASS hpv_90: 29 passed; not applicable: lock, rebuilt, levels, faults, record
   SIGNOFF PASS hpv_90_fix: 29 passed; not applicable: lock, rebuilt, levels, faults, record
   hpv_90: figures: bench_band_cycles=2049 synth_cells=50121 cell_area_um2=8.1236e+05 power_mw=144.1 period_ns=11.1 setup_slack_ns=0.42726 hold_slack_ns=0.13599 metal_only_cells=0

- The spare-cell plan is in the specification (section 90 MHz grade, two
  revisions and spare cells) and in ``grade90/spare_plan.txt``: 2,014
  spares and 391 tie cells in 147 clusters, 2.47% of the other standard
  cells' area, made after scan stitching and placement repair
  (``flow/spares.tcl``). Every named and leaf cluster holds its counts
  within 60 um on the placed and the routed layout and the K staging
  leaf's spare flops lie 15.1 and 19.4 um from the staging flops, but 307
  to 377 logic cells (placed) and 466 to 580 (routed) lie beyond the
  grid's 260 um bound (listed below). ``make ci`` holds every other bound
  of the plan on each landing.
- ``hpv_90_fix`` is signed off on its own limits: no global-route overflow
  on any layer after the relief, setup +0.427 ns and hold +0.136 ns at
  every corner and mode, 144.09 mW, final DEF digest ff3adefd... and GDS
  digest 65ee6d9f... (write times aside), the same in this run as in the
  earlier clean builds and held by ``make digests``, since they stand for
  the base masks.
- ``hpv_90`` is the rounding change on 54 spares (41 gates and a flop, 13
  buffers). Sign-off's frozen check against ``hpv_90_fix``'s DEF counts 0
  cells added, removed, resized or moved (fill included) and 130 nets
  rerouted, with the base layers, ports, pins, pin order, outline and
  clock tree unchanged, and its GDS equals ``hpv_90_fix``'s on li1 and
  every layer below (``make g90-base-layers``). Every other net is held
  during the change's routing and keeps its wires. Paths through the
  changed cells have +1.514 ns of setup at ss and +0.330 ns of hold at ff,
  and RND's clock arrives 0.050 ns after its leaf's mean. Its routed
  netlist is proved equal to the ECO revision's patched RTL.
- Against release 1.5's grade (built from synthesis with no spares), setup
  is +0.427 against +0.359 ns, hold +0.136 against +0.134 ns, power
  144.10 against 144.37 mW and standard-cell area 812,364 against
  795,877 um2, spares included.

Every own check and proof of the run passed but these, which stay listed:
the register clock spread at ss (0.463 ns in ``hpv_fix``, 0.464 ns in
``hpv_eco`` and the frozen base, 0.747 ns in ``hpv_90_fix`` and 0.754 ns in
``hpv_90``, against the 0.25 ns aim; 0.259 and 0.261 ns at ff in the grade)
with two descreen SRAMs' clocks 0.273 and 0.274 ns before the register mean
at ss in the grade (bound 0.25 ns), the spare grid bound on the routed
``hpv_90_fix`` (``make g90f-spare-check-routed``), and ``make
counts-equiv``, again undecided after 908 s. ``bal_lim`` passed at 11.1,
12.2 and 16 ns on every level's RTL and routed netlist. The base revision's
lane proofs, its netlist proof and all twelve bench runs compared cycle for
cycle with ``hpv_fix``'s RTL passed, as did the grade's proofs on
``hpv_90`` and the distances from each used spare to its loads (largest
171.1 um for a gate, 499.6 um for a buffer in RND's read-back chain). The
82 MHz levels' final DEF and GDS digests are release 1.5's. The five
sign-offs ran one after another while the own checks ran beside them. ``make
ci`` on a clean clone of 8f07661 with an empty HOME passed 7 of 7 steps in
685 s.

Release 1.5
-----------

Release 1.5 is commit 61cf298 with its record. It signs the 90 MHz grade
off. The testbench's ``bal_lim`` run now places all its writes at any core
period: where no fabric edge reaches a placement, it stretches one low
phase of the fabric clock, so the run passes at 11.1, 12.2 and 16 ns on
every level's RTL and routed netlist, and the grade's coverage and mutant
draw are judged on its own RTL. The grade's global route now ends with no
overflow on any layer, after the flow raises the long nets across the last
overflowing edges to met4 and met5 as well (run record 13). The 82 MHz
levels keep their RTL, scripts and layouts: their final DEF is the same,
byte for byte, as release 1.4's. ``make signoff`` on a clean clone of
61cf298, with ``--record`` and nothing else running, took 189 minutes,
exited non-zero on the listed own-check misses below alone, and gave:

::

   SIGNOFF OPEN hpv (not signed off): 24 passed; open: bench, coverage, mutants, gatesim; not applicable: lock, frozen, rebuilt, levels, faults, record
   SIGNOFF PASS hpv_fix: 29 passed; not applicable: lock, rebuilt, levels, faults, record
   SIGNOFF PASS hpv_eco: 29 passed; not applicable: lock, rebuilt, levels, faults, record
   SIGNOFF PASS hpv_90: 29 passed; not applicable: lock, rebuilt, levels, faults, record
   hpv_90: figures: bench_band_cycles=2049 synth_cells=50121 cell_area_um2=7.9588e+05 power_mw=144.37 period_ns=11.1 setup_slack_ns=0.35863 hold_slack_ns=0.13385

The grade is signed off: setup +0.359 ns and hold +0.134 ns at every
corner and mode, 144.37 mW on the workload at 90 MHz (at most 164 mW),
1.18% IR drop, DRC, LVS, antennas and routing clean, 99.8% of lines and
98.65% of branches covered, and the default mutant draw at 28 of 30 and 18
of 20 in control. Its setup is 0.10 ns below release 1.4's, given up to the
overflow relief on one threshold path, and 0.26 ns above the +0.10 ns aim.
The frozen base stays open on the counter erratum alone. Every own check
and proof of the run passed but two that stay listed: the register clock
spread at ss (0.463 ns in ``hpv_fix``, 0.464 ns in ``hpv_eco`` and the
frozen base, 0.579 ns in ``hpv_90``, against the 0.25 ns aim) and ``make
counts-equiv``, again undecided after 867 s. ``bal_lim`` passed at 11.1,
12.2 and 16 ns on every level's RTL and routed netlist with every
placement. The 82 MHz levels' final DEF and GDS (write times aside) have
the same digests as the build made with release 1.4's scripts
(``make digests``), and their sign-off figures are release 1.4's.

.. image:: layout_90_r15.png
   :width: 480

The 90 MHz grade's routed layout, from the release 1.5 run's
``build/hpv_90``.

``make ci`` now runs its checks side by side: 817 s on a clean clone of
the record commit e0f89ca with an empty HOME (7 of 7 steps), against
1,929 s for the steps one after another on b6b8856.

Release 1.4
-----------

Release 1.4 is commit 791e63e with its record. It adds the 90 MHz grade
(``hpv_90``) and keeps the 82 MHz levels as released: make rebuilt
``hpv``, ``hpv_fix`` and ``hpv_eco`` to the same final DEF and the same GDS,
write times aside, as a rebuild with release 1.3's scripts, and to release
1.3's sign-off figures (the files of release 1.3's own run were not
kept). The grade carries the
ECO revision's function at 11.1 ns. Its RTL is the ECO revision's, its
routed netlist is proved equal to the ECO revision's patched RTL over the
whole design, and every bench run gives the same outputs in every cycle on
both RTLs. It met 11.1 ns at sign-off by synthesis at its own period on the
82 MHz floorplan, with no change to the loop (run record 12). ``make
signoff`` on a clean clone of 791e63e, with ``--record`` and nothing else
running, took 143 minutes, exited non-zero on the listed own-check misses
below alone, and gave:

::

   SIGNOFF OPEN hpv (not signed off): 24 passed; open: bench, coverage, mutants, gatesim
   SIGNOFF PASS hpv_fix: 29 passed
   SIGNOFF PASS hpv_eco: 29 passed
   SIGNOFF OPEN hpv_90 (not signed off): 25 passed; open: bench, coverage, mutants, gatesim
   (all four: not applicable: lock, rebuilt, levels, faults, record)

The grade's sign-off is open on one run of the released testbench: at
11.1 ns ``bal_lim`` cannot place a ``BAL_LIM`` write on every core edge it
requires around the balance check, and fails on the grade's and the ECO
revision's RTL alike with the same outputs in every cycle. The testbench is
held as released for the grade, so the run stands in ``signoff/pending``
with the checks that need every run to pass (gatesim, coverage and the
mutant draw), which are judged on the same RTL at 12.2 ns in the ECO
revision. Everything else passed: setup +0.456 ns and hold +0.130 ns at
every corner and mode, 144.36 mW on the workload at 90 MHz (at most
164 mW), 1.18% IR drop, DRC, LVS, antennas and routing.

Every own check and proof of the run passed but two that stay listed: the
register clock spread at ss (0.463 ns in ``hpv_fix``, 0.464 ns in
``hpv_eco`` and the frozen base, and 0.610 ns in ``hpv_90`` on sign-off's
extraction, against the 0.25 ns aim) and ``make counts-equiv``, again
undecided after 867 s. The grade's own checks passed: its routed netlist
equals its RTL and the ECO revision's patched RTL (``g90-equiv``,
``g90-eco-equiv``), its K lane the golden lane (``g90-lane-equiv``), all
twelve bench runs give the same outputs in every cycle on both RTLs
(``g90-compare``), and scan shift, scan capture, clock gates in test, the
four-state reset at 11.1 ns, the SRAM places and the SRAM gate proof pass
on its routed netlist. The 82 MHz levels' final DEF and synthesized
netlists equal, byte for byte, those of a rebuild with release 1.3's
scripts, and their GDS too once the write times are left out
(``make digests``). ``make ci`` with an empty HOME passed 7 of 7 steps in
1,952 s on a clean clone of ce756d0, which differs from 791e63e in the
grade's proof fault, the typical corner's extraction and documents, and in
1,617 s on a clean clone of the record commit 2e69d60.

The grade's layout of this release is drawn under release 1.5; it was
rerouted there with no overflow.


Release 1.3
-----------

Release 1.3 is commit a532422 with its record. It delivers the base
revision ``hpv_fix`` and the ECO revision ``hpv_eco``, both carrying the
counter fix: ``DEFECT_COUNT`` and ``STREAK_COUNT`` now take a band's cell
records with that band's own record, kind 2 or kind 3, as the interface
specification's section on registers states (run record 11). The fix is an
RTL patch (``eco/counts.patch``) made on the frozen base's routed database
by a script that copies the patched netlist's changed cones in; the
rounding change is then made on the base revision's database. ``make
signoff`` on a clean clone of a532422, with ``--record`` and nothing else
running, took 108 minutes and gave:

::

   SIGNOFF OPEN hpv (not signed off): 24 passed; open: bench, coverage, mutants, gatesim
   SIGNOFF PASS hpv_fix: 29 passed
   SIGNOFF PASS hpv_eco: 29 passed; not applicable: lock, rebuilt, levels, faults, record

The frozen base is open on the counter erratum alone: its ``ahb_reset`` run
fails at the four counter reads after abandoned bands, and the checks that
run the bench stand in ``signoff/pending`` with that reason. The counter
change added 152 cells by sign-off's count (none resized or moved) and
removed 284, the 32 carry flops among them; the rounding change added 36 on
top, 188 against the frozen base in all (at most 250). Every own check
and proof of the run passed but two that are listed: the register clock
spread at ss (0.463 ns in ``hpv_fix``, 0.464 ns in ``hpv_eco`` and the
frozen base) and the masked proof of the frozen against the fixed RTL
(``make counts-equiv``), undecided after 867 s, for which the comparison of
every bench run, cycle for cycle, stands. ``make ci`` on a clean clone of
31d1561, which differs from a532422 only in ``tools/README.rst``, passed 7
of 7 steps in 1,510 s with an empty HOME, and on a clean clone of the
record commit 938e208 in 1,643 s.

Release 1.2
-----------

Release 1.2 is commit 3ab16ed with its record. It keeps release 1.1's RTL,
layout and figures and closes the open verification items: the testbench
now checks the ports' cycles that the specification fixes, pipelined
AHB-Lite transfers, every colorant's threshold orders, a core period of
16 ns and test mode, and each new check was seen to catch the mutant it was
written for. ``make signoff`` on a clean clone of it, with ``--record``,
gave ``SIGNOFF PASS hpv: 28 passed`` and ``SIGNOFF PASS hpv_eco: 29
passed`` in 61 minutes, at 138.05 and 138.06 mW, setup +0.408 and
+0.410 ns and hold +0.131 ns (run record 10). New own checks passed in it:
every clock gate's test enable and every flop on a chain
(``make check-gates``), scan capture against the pre-scan netlist with all
74 gates opened (``make scan-capture``), the SRAM clock gates' edges proved
on the RTL (``make sram-gate-proof``) and the base rule decided
(``make eco-base-rule``, 200 s). Three own checks
failed in that run, so the release commit's own ``make signoff`` was not
clean. ``make sram-gate-netlist`` failed when the disk filled and passed
when run again in the same clone, with the scripts of 3ab16ed itself.
``make eco-compare`` and ``power-compare`` read each run's verdict from its
last line, which the bench no longer prints last; they passed when run
again on the same build with the scripts of the later commit 3ec7c78, not
with those of 3ab16ed.

Release 1.1
-----------

Release 1.1 is commit bfead6c with its record. It recovers power at the
same function, outline, pins, SRAM placement and timing targets: each SRAM
is clocked only in cycles that select it and each FIFO entry only when it
is written, and the clock tree is built to a slew aim chosen for power
(run record 09). ``make signoff`` on a clean clone of it, with
``--record``, rebuilt the base to GDS, made the late change on a copy of
its database, and gave ``SIGNOFF PASS hpv: 28 passed`` and
``SIGNOFF PASS hpv_eco: 29 passed`` (the lock check not applicable in the clone), in
71 minutes. Power on the workload is 138.05 mW in the base and
138.06 mW in the ECO revision, against the limit of 150 mW.

.. list-table::
   :header-rows: 1

   * - power by group (base, sign-off)
     - release 1.0
     - release 1.1
   * - SRAMs: view's power, and 5 mW each added
     - 19.72 + 45.00 mW
     - 9.95 + 45.00 mW
   * - flip-flops
     - 44.83 mW
     - 35.83 mW
   * - clock tree and gates
     - 30.39 mW
     - 22.56 mW
   * - other logic
     - 23.61 mW
     - 24.72 mW
   * - total
     - 163.55 mW
     - 138.05 mW

Of the own checks, the scan shift and four-state reset simulations pass on
both routed netlists, the SRAMs keep their places, the ECO's routed netlist
is equivalent to the patched RTL, the patched K lane to the golden lane
with rounding, every base bench run is identical cycle for cycle on the
patched RTL, the gated FIFOs are equivalent to release 1.0's, and every
bench run gives the same outputs in every cycle on release 1.0's RTL and
on this one. Two own checks stay open (below), so the design is not signed
off in full.

Release 1.0
-----------

Release 1.0 is commit 3c842f9 with its record (96da027): ``SIGNOFF PASS``
on both revisions at 163.55 mW, setup +0.508 ns and hold +0.128 ns. Its
closure is run record 07 and its late change run record 08.
