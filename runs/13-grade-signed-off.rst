Release 1.5: the 90 MHz grade signed off
========================================

Release 1.4 closed the 90 MHz grade (``hpv_90``) in everything the layout
controls, but its sign-off stayed open on one run of the testbench. This
release changes the testbench so that the ``bal_lim`` run places its writes
at any core period, removes the few tracks of overflow that the flow's
layer assignment left in the grade's global route, and answers the records
that release 1.4 left unexplained. The 82 MHz levels keep their RTL, scripts
and layouts.

The bal_lim run
---------------

``bal_lim`` places one write at the end of every band against a target core
edge: first ``BAND_DONE`` written 0 to 10 core edges before the band's
``BAND_DONE`` is set, then a staged ``BAL_LIM`` of 0 landing 3, 2 and 1 edges
before it, 14 placements in the 14 bands of its two pages. A write from a
fabric edge takes effect at the third core edge after the edge plus 40 ns,
so a band reaches only the targets that the two clocks' phase offers. At
12.2 ns every band reached an uncovered target. At 11.1 ns (1.80 core cycles
a fabric cycle) no fabric edge reached the last one, one edge before
``BAND_DONE``, in band 13, and the run failed with ``writes placed at edges
0000011111111111 before BAND_DONE and 0000000000000011 around the balance
check``. Its first page also commits each band's ``BAL_LIM`` from a fabric
edge in another fifth of the core period. At 16 ns the two clocks keep four
phases (9.3, 13.3, 1.3 and 5.3 ns after a core edge), the fourth fifth is
never reached, and the run waited until the bench's watchdog stopped it.

The run now moves the fabric clock when the phase does not serve. When no
fabric edge reaches a placement not yet made, the bench stretches one low
phase of the fabric clock by the amount that brings an edge to the middle of
the first such target's window, and places the write from it. A commit
write whose fifth is not reached within 16 fabric edges is placed the same
way. A stretched cycle is only a slower fabric cycle, so the bridge and the
synchronisers see nothing outside their timing. Every check of the run stays
with its message, and a run that misses a placement in its 14 bands now also
names the placements missed. The other eleven runs never compute a core
edge from a fabric edge; their outputs at 11.1, 12.2 and 16 ns are the same
as before, line for line, and ``bal_lim`` at 12.2 ns is unchanged but for
its new line of placements (design review, findings G1 and G16).

``make bal-lim-periods`` (every level's RTL) and
``bal-lim-periods-netlists`` (also every level's routed netlist) run
``bal_lim`` at the three periods:

.. list-table::
   :header-rows: 1

   * - core period
     - band-end writes (edges 10 to 0 before ``BAND_DONE``)
     - staged ``BAL_LIM`` (edges 1 to 3 before)
     - commit writes' fifths
     - fabric clock stretched
   * - 11.1 ns
     - 11111111111
     - 111
     - 11111
     - once, by 6.4 ns, in band 13
   * - 12.2 ns
     - 11111111111
     - 111
     - 11111
     - never
   * - 16 ns
     - 11111111111
     - 111
     - 11111
     - once, by 5.9 ns, for the fourth commit write

Every level gives these placements on its RTL and on its routed netlist. On
the grade's RTL all twelve runs also pass at 10, 13.3 and 20 ns, where the
run stretches the fabric clock 7, 5 and 5 times. Both faults that the
testbench's documents give ``bal_lim`` as catching are caught at each
period (``make bal-lim-periods-faults``)::

   faulty-bench at 11.1 ns +fault=irq_en_band_done: BENCH FAIL; ERROR at core cycle 2600: ahb_irq low with BAND_DONE set and IRQ_EN 00000004
   faulty-bench at 12.2 ns +fault=irq_en_band_done: BENCH FAIL; ERROR at core cycle 2554: ahb_irq low with BAND_DONE set and IRQ_EN 00000004
   faulty-bench at 16 ns +fault=irq_en_band_done: BENCH FAIL; ERROR at core cycle 2482: ahb_irq low with BAND_DONE set and IRQ_EN 00000004
   faulty-bench at 11.1 ns +fault=req_low_seen: BENCH FAIL; ERROR at core cycle 2593: STATUS 00000008 after band id 0: BAND_DONE clear
   faulty-bench at 12.2 ns +fault=req_low_seen: BENCH FAIL; ERROR at core cycle 2547: STATUS 00000008 after band id 0: BAND_DONE clear
   faulty-bench at 16 ns +fault=req_low_seen: BENCH FAIL; ERROR at core cycle 2477: STATUS 00000008 after band id 0: BAND_DONE clear

The bench's whole fault build (``tests/bench/faults.sh``, 12 switched
faults) caught every fault, with every run passing clean, at 11.1 ns
(``make g90-bench-faults``) and at 12.2 ns. ``eco/bench.patch`` applied to
the changed testbench only with offsets, so it was made again with ``diff
-u``: its changed lines are the same, and the patched sources are the same
files as before.

On the changed bench the grade's function groups passed (``signoff run
signoff/hpv_90.toml --only lock,design,bench,coverage,mutants,gatesim`` on
commit e423260)::

   PASS  bench        16 of 16 items passed, 90 s
   PASS  coverage     3 of 3 items passed, 92 s
   PASS  mutants      2 of 2 items passed, 123 s
   PASS  gatesim      24 of 24 items passed, 300 s

Coverage is 99.8% of lines and 98.65% of branches, and the default draw
kills 28 of 30 mutants and 18 of 20 in control, the same figures as the
ECO revision's at 12.2 ns. The four survivors are release 1.2's default 2,
13, 91 and 102, with the answers given in the verification checks (section
Survivors on release 1.2). ``make g90-compare`` gives the same outputs in
every cycle on the ECO revision's and the grade's RTL in all twelve runs,
all passing at 11.1 ns.

Overflow in the grade's global route
------------------------------------

The flow raises long transport and loop nets to met4 and met5 in batches
and keeps a batch while met4 and met5 take it without overflow. For the
grade this ended with 3 tracks over the adjusted capacity on the lower
layers::

   route: overflow met1 0, met2 0, met3 0, met4 0, met5 0, total 0 tracks with every net on met1 to met5
   route: 763 nets on met4-met5, overflow met1 2, met2 0, met3 1, met4 0, met5 0, total 3 tracks, global route and layers took 4 s
   [INFO GRT-9010] 3 gcell edges exceed the adjusted capacity by 3 tracks; all have free tracks.

The congestion report and the route guides put the three edges away from
the SRAMs (120 um to the nearest) and the notch (about 245 um). Two are on
met1 along the top of colorant clusters 2 and 3, at (1,366, 1,490) and
(959, 1,518) um, crossed by the westward hops of colorants 0 and 1's
error-store buses and of the row skew. One is on met3 below the gap between
clusters 1 and 2, at (1,504, 966) um, among register-file nets from the AHB
bridge. No net kept on met4 and met5 comes within a gcell of them, and the
route with every net free already fills these areas to 99%. Each new global
route moves the last tracks between such full edges, 1 to 3 tracks after
nearly any batch, and the batches are judged on met4 and met5 alone, so the
leftover was accepted. Judged on the total, a replay of the batches kept
only 238 of the 763 nets, and more rounds of the router left the same 3
tracks.

With ``relief_rounds`` set, the long nets that the congestion report lists
on the overflowing edges go to met4 and met5 as well, a round at a time,
while the total falls and met4 and met5 take them. The repaired netlist is
then routed anew and relieved the same way, since the incremental route
after the repairs kept overflow of its own. The grade sets 4 rounds and nets
of 100 um and more; the 82 MHz levels keep the default (off), and their
route and final DEFs are unchanged::

   route: relief round 1, 28 nets on met4-met5, overflow 2 tracks
   route: relief round 2, 14 nets on met4-met5, overflow 0 tracks
   route: 42 more nets on met4-met5, overflow met1 0, met2 0, met3 0, met4 0, met5 0, total 0 tracks after relief
   route: overflow met1 0, met2 0, met3 0, met4 0, met5 0, total 0 tracks after repair

.. list-table::
   :header-rows: 1

   * - ``hpv_90``
     - release 1.4
     - this release
   * - overflow after the layer assignment (met1 to met5)
     - 2, 0, 1, 0, 0: 3 tracks
     - 0 on every layer
   * - overflow of the global route that detailed routing follows
     - 2 tracks (incremental route after the repairs)
     - 0 on every layer (new route after the repairs)
   * - nets on met4 and met5
     - 763
     - 805
   * - tightest area
     - 99% at (1,449, 1,490) um
     - 98% at (1,159, 1,490) um
   * - the router's markers after detailed routing
     - 132 (at the notch)
     - 132 (at the notch)
   * - setup and hold at 11.1 ns (flow, OpenRCX)
     - +0.455 and +0.130 ns
     - +0.355 and +0.134 ns

The setup loss is on the threshold path from ``u_regs`` into colorant 0,
whose nets did not change layers: the repair on the new global route sized
two of its cells down (``o22a_4`` to ``o22a_2``, ``inv_8`` to ``inv_4``),
and the later repairs act only below their 0.05 ns margin. The grade keeps
0.26 ns over the +0.10 ns aim. The 82 MHz base ``hpv`` still ends its layer
assignment with 1 track on met1; its layout is released and was left alone.

Records corrected
-----------------

Run record 11 now says why the counter change script reports 363 nets
rerouted where sign-off reports 692. Sign-off's figure equals the nets whose
wires differ from the frozen base's DEF (``scripts/rerouted_nets.py``). The
script adds up its two reroute lists, counting 59 nets twice and the
supplies, and leaves out the nets it deletes and those the router rewired on
its own.

Loop step 09 counted 609 registers in the K colorant against 589 at step 08.
Both counts are right for their sources: the 20 are ``up_right_weight`` (5
in each of 4 lanes), which came after step 08's build. Step 09's claim that
the lane's RTL was the same text as step 08's was wrong and is corrected.

The shared fault macro now prints each fault check's own target name, so
the grade's fault prints ``g90-equiv-faults:``.

CI time
-------

``make ci`` ran its seven steps one after another, each step's checks in
turn, and took 1,929 s on a clean clone of b6b8856 with an empty HOME. The
step times on that run show where it went:

.. list-table::
   :header-rows: 1

   * - step
     - seconds
     - largest parts
   * - ``ci-faults``
     - 1,126
     - the bench on its broken copies 522 (eleven copies built one after
       another), the masked proof's fault 114, the grade's comparison 87
       and its fault 86
   * - ``ci-function``
     - 293
     - the four levels' sign-off groups, 56 to 83 s each
   * - ``ci-power``
     - 155
     - the comparison with release 1.0 and its fault, 78 and 42
   * - ``ci-early``
     - 132
     - the early sign-off's placement check, 131
   * - ``ci-netlist-checks``
     - 106
     - scan capture and its broken copies, 43 and 33
   * - ``ci-flow``
     - 69
     - synthesis, floorplan, global placement and the proof
   * - ``ci-unit``
     - 48
     - the three unit benches

Most checks use four threads, but one at a time they left most of the
machine idle. ``make ci`` now makes the patched sources and the floorplan
first, alone, since several steps read them, and then runs every check of
every step as a prerequisite of one make with three job slots
(``CI_JOBS``), about twelve threads. The first phase's files are given to
that make as old, so that no two checks write them. Each check's output is
printed whole when it ends, each step's verdict when its last check has
passed, and the run ends with the count of steps passed and failed. The
bench's broken copies are built four at a time on one thread each (311 s
alone, against 461). No step or check was dropped, and the thread counts
stay fixed in the scripts. With a unit bench broken on purpose in a scratch
clone, every other check still ran and the run ended with ``ci: failed:
ci-unit`` and ``6 passed, 1 failed``.

.. list-table::
   :header-rows: 1

   * - commit
     - steps
     - wall time, clean clone, empty HOME
   * - b6b8856
     - one after another
     - 1,929 s, 7 of 7
   * - c6f8aef
     - side by side, three jobs at a time
     - 780 s, 7 of 7
   * - e0f89ca (release 1.5's record)
     - the same, with the grade's new checks
     - 817 s, 7 of 7

Other work shared the machine during the first two runs, and nothing else
ran during the third.

Release run
-----------

.. image:: ../doc/layout_90_r15.png
   :width: 480

The grade's routed layout (``make g90-picture``, drawn from the release
run's ``build/hpv_90``). Floorplan, SRAM places and lane regions are those
of release 1.4.

``make signoff SIGNOFF_ARGS=--record`` on a clean clone of commit 61cf298,
with nothing else running, took 189 minutes. It exited non-zero on the
listed own-check misses alone (the register spread on all four layouts and
``counts-equiv``, undecided after 867 s)::

   SIGNOFF OPEN hpv (not signed off): 24 passed; open: bench, coverage, mutants, gatesim; not applicable: lock, frozen, rebuilt, levels, faults, record
   SIGNOFF PASS hpv_fix: 29 passed; not applicable: lock, rebuilt, levels, faults, record
   SIGNOFF PASS hpv_eco: 29 passed; not applicable: lock, rebuilt, levels, faults, record
   SIGNOFF PASS hpv_90: 29 passed; not applicable: lock, rebuilt, levels, faults, record
   hpv_90: figures: bench_band_cycles=2049 synth_cells=50121 cell_area_um2=7.9588e+05 power_mw=144.37 period_ns=11.1 setup_slack_ns=0.35863 hold_slack_ns=0.13385

.. list-table::
   :header-rows: 1

   * - figure
     - ``hpv_fix`` (82 MHz)
     - ``hpv_eco`` (82 MHz)
     - ``hpv_90``, release 1.4
     - ``hpv_90``, release 1.5
   * - verdict
     - PASS, 29 passed
     - PASS, 29 passed
     - OPEN, 25 passed, on the ``bal_lim`` run
     - PASS, 29 passed (lock and record not applicable in a clone)
   * - setup, worst at every corner and mode
     - +0.408 ns
     - +0.410 ns
     - +0.456 ns
     - +0.359 ns
   * - hold
     - +0.125 ns
     - +0.125 ns
     - +0.130 ns
     - +0.134 ns
   * - power on the workload, SRAMs at 5 mW each
     - 137.92 mW
     - 137.92 mW
     - 144.36 mW
     - 144.37 mW
   * - static IR drop, worst rail
     - 1.12%
     - 1.12%
     - 1.18%
     - 1.18%
   * - standard-cell area
     - 831,451 um2
     - 831,720 um2
     - 796,144 um2
     - 795,877 um2
   * - coverage, lines and branches
     - 99.8%, 98.6%
     - 99.8%, 98.7%
     - not judged
     - 99.8%, 98.65%
   * - mutants, all and control
     - 28 of 30, 18 of 20
     - 28 of 30, 18 of 20
     - not judged
     - 28 of 30, 18 of 20
   * - register spread at ss (routed check)
     - 0.463 ns
     - 0.464 ns
     - 0.610 ns
     - 0.579 ns
   * - sign-off's clock skew figure
     - 0.496 ns
     - 0.497 ns
     - 0.580 ns
     - 0.550 ns

The 82 MHz levels' final DEF digests equal those of the build made with
release 1.4's scripts on this machine, whose ``hpv_fix`` DEF was also
compared with release 1.4's own run and found equal (``make digests``;
``hpv`` e191dfcd3be3, ``hpv_fix`` 8adc366f153a, ``hpv_eco`` 9198f33520fc,
the first twelve digits), and so do their GDS digests with the write times
left out (32d3db338985, b0758fb67175, 031c87b574f4). Their sign-off figures
are release 1.4's.
Every own check and proof passed but the listed two. On the grade's
routed layout ``make g90-budget BUDGET_STAGE=finish`` gives the commit path
as the block's worst at +0.355 ns, the loops and pre-stages at +0.460 to +0.841 ns (K
lane to lane +0.604 ns), stream inputs +1.377 ns and outputs +2.673 ns, and the
lane regions 50.2%, 49.6%, 49.5% and 46.4% full (C, M, Y, K).

Not done
--------

The register spread at ss stays over the 0.25 ns aim, and no new attempt
was made. The flow's in-loop repairs still use the router's extraction. The
82 MHz base's single track of layer-assignment overflow was left, since its
layout is released.
