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

.. CI figures go here.

Release run
-----------

.. Release figures go here.

Not done
--------

The register spread at ss stays over the 0.25 ns aim, and no new attempt
was made. The flow's in-loop repairs still use the router's extraction. The
82 MHz base's single track of layer-assignment overflow was left, since its
layout is released.
