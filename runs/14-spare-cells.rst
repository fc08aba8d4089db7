Spare cells in the 90 MHz grade, the metal-only change, and release 1.6
=======================================================================

This run record covers the making of the grade's base revision
``hpv_90_fix`` with the spare-cell plan of the specification (section 90 MHz
grade, two revisions and spare cells), the metal-only change that makes
``hpv_90`` from its routed database, and release 1.6. The figures of the
first sections come from the project tree, built with ``make``, at the
commits named with them; the release figures from ``make signoff`` with
``--record`` on a clean clone of the release commit 8f07661.

The base revision
-----------------

``hpv_90_fix`` is the base revision's patched RTL (``eco/counts.patch``)
with ``grade90/clock.patch``, synthesized at 11.1 ns and laid out by the
grade's flow with the grade's settings (``make g90f-layout``; build folder
``build/hpv_90_fix``). Its synthesis bars the inverting mux
(``grade90/fix_synth.tcl``): with it, the core reset synchroniser's bypass
mux was mapped as ``mux2i_1`` and an inverter, which timing-driven global
placement then put behind a ``buf_6`` and a mixed tree of buffers and
inverters, and the placement's reset tree (built from a non-inverting mux)
stopped with ``reset tree: no bypass mux after u_core_reset``. With the bar
the core reset tree spans 3,611 pins, against 3,596 in ``hpv_90``.

Synthesis gives 49,995 cells (12,981 registers); the scan chains are eight
of 1,610 flops and one of 101, as in release 1.5.

The spare cells
---------------

``flow/spares.tcl`` makes the spares of ``grade90/spare_plan.txt`` after
stitching and placement repair (run through ``flow/place_spares.tcl``,
which runs the flow's placement first):

.. code-block:: text

   spares: 112 grid clusters at 250 um
   spares: type ff sky130_fd_sc_hd__sdfrtp_1 137
   spares: type nor2 sky130_fd_sc_hd__nor2_2 262
   spares: type nand2 sky130_fd_sc_hd__nand2_2 242
   spares: type dly sky130_fd_sc_hd__dlygate4sd3_1 242
   spares: 2014 spares and 391 ties in 147 clusters, 19915 um2, 2.47% of the other standard cells' 805556 um2

The plan was revised twice on what the first layouts showed. The first plan
(a 300 um grid, the K lane clusters at all twenty slot-0 code flops of a
lane, 846 spares, 1.04% of the area) left the K lane clusters 100 to 200 um
from the five code flops that the change reads, so lane 0 took lane 1's
spares and lane 2 found none within 120 um; and the K staging code flops
lie up to some 300 um apart, so no buffer stood near ``weight_q[3]``. The
lane clusters are now anchored at the five code flops, and each code flop
and ``ack_rdata[7]`` has a cluster of buffers of its own. The grid's bound
of 220 um could not hold on a 300 um pitch with Manhattan distances; the
pitch is 250 um, the bound 260 um, and a grid point inside an SRAM, its
halo, a pin channel or a keep-out moves just past its nearest edge.

``make g90f-spare-check`` (``scripts/spare_check.py``) on the placed
layout: every named cluster and every leaf cluster holds its counts within
60 um, the two kstage flops lie 15.2 and 19.5 um from the K staging flops'
mean, and the area share is 2.47% (bound 3%). It fails on the grid:

.. code-block:: text

   spares: grid diode 1 within 260 um: 336 of 65434 logic cells short, worst 601.8 um
   spare-check: FAIL grid short of ff inv2 inv4 buf2 buf4 dly nand2 nor2 aoi21 oai21 mux2 xor2 diode

The short cells (307 to 377 by type) lie at the top edge of the right-hand
block near (2000 to 2300, 1500) um, between the colorant SRAMs and near
(2850, 1000) um. A pass that added a cluster at every uncovered cell added
220 clusters (6.78% of the area) and still left 163 to 184 short, so it was
not kept. The check fails on both broken copies for their own reasons
(``make g90f-spare-check-faults``, in ``make ci``).

Layout
------

.. image:: ../doc/layout_90_fix_r16.png
   :width: 480

(The spares are not marked here; the change's picture below marks them.)

- The first whole sign-off of the base (digest 6151dd44...) failed
  electrical alone on two pins: ``u_colorant_2.u_clock_gate.u_cell/GCLK``
  at 0.519 ns and the tree root ``clkbuf_0__000611_/A`` at 0.520 ns of
  slew at ss (limit 0.5). The gate (already ``sdlclkp_4``) sat at
  (1474, 1520) um, 527 um from its tree's root buffer, which the tree
  builder placed among the colorant 2 registers. Buffering every clock net
  over 250 um (``repair_clock_nets``) took 192 buffers and setup to
  -0.033 ns on sign-off's extraction, so it was dropped; the grade's
  settings now name that gate, and the clock tree stage puts one
  ``clkbuf_8`` halfway along its output net
  (``clock_gate_midpoint_buffers``; off for every other level, whose
  layouts are unchanged: ``hpv_90`` rebuilt gives release 1.5's digest
  a848e1b3...).
- Global route: 0 tracks of overflow with every net on met1 to met5 and
  after the layer assignment; 2 tracks (met1 1, met5 1) after the route
  stage's repair, and 0 on every layer after the overflow relief raised 8
  more nets; tightest area (1297.2, 1490.4) to (1324.8, 1518.0) um at 92%,
  at the top of colorant cluster 2, where no spare lies. In an earlier
  build the relief accepted a batch whose trial route read 0 tracks, and
  its final route then read 30 tracks on met5: the relief's trial and
  final routes can differ (listed).
- Flow timing on sign-off's extraction (``make finish-timing``): setup
  +0.427 ns, hold +0.136 ns.
- Standard-cell area 812,364 um2, spares included (release 1.5's
  ``hpv_90``: 795,877).
- Final DEF digest ff3adefd... (``grade90/hpv_90_fix.sha256``). Rebuilt
  from placement in the same tree the base gave the same digest
  (6151dd44... twice, before the clock buffer). A clean clone of da867fa
  built it again (``make g90f-gds``, own build folder) to the same final
  DEF digest ff3adefd... and the same GDS digest 65ee6d9f..., write
  times aside (``scripts/gds_digest.py``).
- The spare check on the routed layout: every cluster and leaf holds its
  counts, the kstage flops lie 15.1 and 19.4 um from the K staging flops,
  2.29% of the area; 466 to 580 of 71,363 logic cells lie beyond the grid's
  260 um (worst 587 to 589 um for the first types), from the release run's
  build of this DEF (ff3adefd...). Earlier documents gave 499 to 552 routed,
  which is not what this DEF reads; the source of those figures was not
  kept.

Sign-off of the base revision
-----------------------------

``signoff run signoff/hpv_90_fix.toml`` (own output folder, in the project
tree, nothing else but own checks running beside it) on the base with
digest ff3adefd...:

.. code-block:: text

   PASS  electrical   19 of 19 items passed, 367 s
   PASS  frozen       4 of 4 items passed, 377 s
   PASS  slack        45 of 45 items passed, 378 s
   PASS  lvs          10 of 10 items passed, 1199 s
   PASS  drc          3 of 3 items passed, 2178 s
   ERROR record       0 of 1 items passed, 0 s
           error run: runs/signoff.csv has no row for hpv_90_fix: run once with --record, and commit it
   SIGNOFF FAIL hpv_90_fix (not signed off): 30 passed; failed: record; not applicable: rebuilt, levels, faults
   figures: ... cell_area_um2=8.1236e+05 ... power_mw=144.09 period_ns=11.1 setup_slack_ns=0.42726 hold_slack_ns=0.13599

Every check passed but the record, which had no row for the new level. An
``--only size,bench,placement,slack,power --record`` run then wrote the
row (SIGNOFF PARTIAL, 5 passed, the same figures); a whole run with that
row has not been made. Against release 1.5's ``hpv_90``: setup +0.427 ns
(+0.359), hold +0.136 ns (+0.134), 144.09 mW (144.37), standard-cell area
812,364 um2 with the spares (795,877).

The own checks on its routed netlist: scan shift passes (9 chains, 1,866
shift cycles, 12,981 flops compared), check-gates passes (74 gates, 12,981
flops on 9 chains), scan capture passes (28 patterns, 74 of 74 gates
opened) and the four-state reset passes at 5.55 ns half period. All three
scan checks now list unused spare flops (named ``spare_*``, every input on
a spare tie net) apart; a copy whose spare flop takes a design clock fails
check-gates (``spare_grid0_ff_0 is on no chain``), and check-gates-faults
and scan-capture-faults still fail on every broken copy.

The base revision's lane proofs (``make g90f-lane-equiv``, added after the
release commit): its K lane with the carry on the spare tie and its C, M
and Y lane are each proved equal to the golden lane, which truncates
(EQUIVALENT in 3 and 4 s, from the reset). Its lane and golden lane are the
frozen base's, unpatched by ``eco/counts.patch`` and
``grade90/clock.patch``, so no intermediate lane is needed. A copy of the K
lane with the spare tie inverted, so that it rounds, is told apart
(``make g90f-lane-equiv-faults``: NOT-EQUIVALENT in 2 s).

The metal-only change
---------------------

``flow/spare_change.tcl`` (``make g90-spare-change``, into
``build/hpv_90_spare``) reads ``hpv_90_fix``'s final database after checking
its DEF digest against ``grade90/hpv_90_fix.sha256``, and maps the rounding
change onto the spares nearest to the logic each gate joins: RND on a kstage
flop, renamed ``u_regs.weight_round``, on the K staging flops' leaf net
``clknet_leaf_1__000596_`` with their reset, between two chain flops; the
code bit 4 to the lanes (two nor2, a nand2, an aoi21, an inverter); the
read-back decode by the address flops (four nand2, five nor2); the read-back
bit 7 by ``ack_rdata[7]`` (an aoi21 and an inverter); and in each K lane
three nor2, a nand2, an inverter and an aoi21, the carry moved off the
lane's spare tie, which stays. On base 6151dd44 it used 41 spares for the
change, 2.2 to 74.5 um from the mean of what each connects; RND lay 15.2 um
from the K staging flops' mean.

The first run on an earlier base added a diode and changed two fill cells
(``ANT-9401 ... and 1 diodes``; cells added 3, removed 2), the router's own
antenna cure. With ``-bridge_antennas`` (metal bridges alone) the counts
were 0 added, removed, resized and moved, fill included, with 107 nets
rerouted; paths through the changed cells had +0.582 ns of setup at ss and
+0.348 ns of hold at ff on the router's extraction, RND's clock arrived
0.053 ns after its leaf's mean at ss, and the K in-row loop kept +0.476 ns.
The stage stopped there on 26 slew and 1 load misses and 9 nets over the
antenna ratio. With spare buffers and spare diodes in repair rounds, the
run reads:

.. code-block:: text

   spare-change: round 1, 8 changed nets over slew or capacitance limits, 4 over the antenna ratio
   spare-change: round 2, 2 changed nets over slew or capacitance limits, 3 over the antenna ratio
   spare-change: FAIL no unused spare diode within 400 um of diode of net524's place

(on base ff3adefd...; on 6151dd44 round 2 had 3 and 8 and the stage found
no spare buffer within 200 um for net648).

The nets over the antenna ratio were not the change's: a detailed route
on the routed base with no edit at all left six (net558, net567, net685,
net704, net16433, net18464), where the base has none. The router reworked
nets that the call did not route, and its bridges alone did not cure them.

Held nets
---------

The stage now routes the changed nets alone (commit 9c9f4a7). Before each
routing, every other net is held: it is made special, its wire's shapes
(segments, vias and patches, from the wire's own shape iterator) are copied
as special wires, and its own wire is detached, so that the global and the
detailed router both see it as fixed metal. After the routing the special
wires go, the special flag is cleared and the wire is attached again, so
that its data are the base's. The tool notes made the held nets in a
scratch session from the DEF; in the router the same works on the database the
stage reads, which keeps every other field of the DEF as the base wrote it.
A probe on the base with 20 nets destroyed and routed so (7 s) wrote a DEF
whose other 74,576 nets are the base's, line for line.

With held nets the reroute leaves no net over the antenna ratio, and the
router's only markers are the base's 132 at the notch (port nets against
the blockage); the stage fails on a marker that names a changed net. The
slew repair then crept: its buffer for RND's net took the mean of all far
loads, and the net's loads lie both ways (the next chain flop 140 um one
way, the read-back gate some 1,250 um the other), so each round added one
buffer near the middle. The repair now takes the farthest load and the
loads within 200 um of it, and for a span over 350 um places a chain of
spare buffers about every 300 um toward them; for a base net it takes the
nearest spare buffer of either drive within 60 um of the driver before a
buf4 further away. The used spare flop keeps its own name
(``spare_kstage_ff_0``): renamed after the register, it counted as one cell
removed and one added in sign-off's frozen figures (``metal_only_cells``
2), so the change's listing now pairs the spare with the register for the
own checks instead (commit ae0ef04).

``make g90-spare-change`` at ae0ef04 (52 to 76 s on eight threads):

.. code-block:: text

   spare-change: 74530 nets held, 107 routed
   spare-change: global route overflow met1 0, met2 0, met3 0, met4 0, met5 0
   spare-change: router markers on held nets and obstructions only: 132
   spare-change: round 1, 10 changed nets over slew or capacitance limits, 0 over the antenna ratio
   spare-change: 74617 nets held, 32 routed
   spare-change: round 2, 1 changed nets over slew or capacitance limits, 0 over the antenna ratio
   spare-change: 74647 nets held, 3 routed
   spare-change: round 3, 0 changed nets over slew or capacitance limits, 0 over the antenna ratio
   spare-change: cells added 0
   spare-change: cells resized 0
   spare-change: cells moved 0
   spare-change: cells removed 0
   spare-change: nets rerouted 142
   spare-change: after ss_100C_1v60 through the changed cells setup 1.514 ns, hold 1.187 ns
   spare-change: after ff_n40C_1v95 through the changed cells setup 7.877 ns, hold 0.330 ns
   spare-change: 0 slew and 0 capacitance misses over the base's
   spare-change: RND clock arrival at ss_100C_1v60 4.444 ns, the K staging leaf's mean 4.394 ns

The global route of each round reads 0 tracks of overflow on every layer,
the held nets' metal taken as blockage; the base's own global route read 0
after its relief (tightest area above). In round 1 the router's first routes
read 4 tracks of overflow and a later iteration 1 before it ended at 0.
The tightest area of each round, as the router gives it, is (1035.0,
1242.0) to (1062.6, 1269.6) um, filled to 23% of what detailed routing can
fill, in round 1, (1449.0, 1007.4) to (1476.6, 1035.0) um at 9% in round 2
and (1324.8, 1076.4) to (1352.4, 1104.0) um at 6% in round 3, the held
nets' metal counted as blockage (from the stage's log in the release run's
build). The router warns in each round that this route stored no congestion
markers and that the 71 in its marker category come from an earlier global
route held in the base database, so the stage's ``congestion.rpt`` lists
those old markers; the stage's overflow figures come from the route's final
table, not from that report, and nothing else reads it. The change used 54 spares: the 41
of the first runs (RND, two nor2, a nand2, an aoi21 and an inverter for
the code bit, four nand2 and five nor2 for the read-back decode, an aoi21
and an inverter by ``ack_rdata[7]``, six gates in each K lane) and 13
buffers: one by each K staging code flop (``weight_q[0]`` to ``[4]``, 4.3 to
6.6 um from the flop), one for ``drop_q[14]``'s new branch (19.7 um), one
for lane 1's ``weight_active[3]`` (a buf2, 43.7 um), one for lane 3's
rounding net (31.4 um), one for the read-back decode's output
(``late_read_hit_out``, 161.8 um from its ideal place, the nearest buf4),
three in a chain on RND's read-back net and one by RND itself. RND lies
15.1 um from the K staging flops' mean and its clock arrives 0.050 ns after
the leaf's mean at ss.

The stage's own whole-design figures at ss after the change read setup
+0.090 ns (hold +0.452 ns), on a path that does not run through the
changed cells; the extraction of the written DEF (``make finish-timing``)
and sign-off read +0.427 ns, the base's figure. The in-session figure is
used for nothing. Its cause, traced on the release run's build (after
03aef25): the stage's figures after the change come from the layout tool's
own extraction (the router's), and ``flow/extract.tcl``, which ``make
finish-timing`` and the stage's before figures use, runs in openroad. The
same ``flow/extract.tcl`` on the same final DEF gives 669.94 pF of net
capacitance at ss under the router (487.7 pF to ground, 182.3 pF coupling)
and 621.19 pF under openroad (407.4 and 213.8 pF), 7.85% more, with the
median net 23.5% higher and its resistance 2.7% lower. With the router's
parasitics the worst path is the colorant 2 threshold path
(``u_regs.g_ink[2].thresh_q[0]`` to lane 0's ``thresh_active[0]``), +0.090
ns; with openroad's the same path reads 0.32 ns less data delay and a
capture clock 0.13 ns later. A fresh router session on the final database
writes the stage's last SPEF byte for byte, so the held nets leave nothing
behind in the session. The stage's margins on the changed paths are thus
taken on the larger capacitance, and its before and after figures come
from two extractors (listed). The K in-row loop reads
+0.441 ns there (+0.727 ns before), since the carry is no longer tied.

The two final DEFs differ in the changed nets alone: of 74,596 base nets,
70 gained or lost pins, 6 more changed their pin list past its first line,
54 nets are new, none is gone, and every other net's wiring is the base's
line for line. ``make g90-base-layers`` compares the two GDS on li1 and
every layer below it: every layer equal by XOR (li1 has 50 more shapes, the
new contacts' landing pads, which lie inside the cells' li1), PASS in 118 s.
``make g90-spare-change-faults`` shows the stage refuse a wrong recorded
digest and stop on a pool with no spare flop (``no unused spare ff within
120 um of RND's place``).

.. image:: ../doc/layout_90_change_r16.png
   :width: 480

The change's part of the layout (``make g90-change-picture``, 1.5 um a
pixel, x 800 to 2150 um, y 0 to 1600 um): spares highlighted in yellow, the
130 changed nets in cyan, signal wiring hidden; the used spares lie on the
cyan nets (the K lane clusters at the left, the K staging flops and RND
left of centre, the read-back chain down to ``ack_rdata[7]`` and the
address decode at the bottom right).

Distances from the used spares to their loads
---------------------------------------------

``make g90-spare-distances`` (``scripts/spare_distances.tcl``, in ``make
g90-checks`` after 03aef25) reads the change's listing and the final
database and gives, for each used spare, the Manhattan distance from its
centre to each cell (or port pin) its output drives. The table below is
its output on the release run's ``build/hpv_90_spare`` (cell names
without the library prefix). The gates lie 2.3 to 82.5 um from their loads
and the K lane decode within 78.2 um; the inverter of the code bit sent to
the lanes (``late_wr_code``, 50.0 um from its loads' mean at mapping)
drives a load 171.1 um away; the
buffers cover the long new branches, up to 499.6 um for the middle buffer
of the chain on RND's read-back net, whose slew passes. ``make
g90-spare-distances-faults`` gives it a listing that names a cell the
layout does not hold, which it must refuse (``spare_missing_nand2_0 is not
in the layout``).

.. list-table::
   :header-rows: 1

   * - spare
     - cell
     - loads
     - nearest (um)
     - farthest (um)
   * - ``spare_kstage_ff_0``
     - sdfrtp_1
     - 1
     - 8.4
     - 8.4
   * - ``spare_kstage_nor2_0``
     - nor2_2
     - 1
     - 12.4
     - 12.4
   * - ``spare_kstage_nor2_2``
     - nor2_2
     - 1
     - 19.2
     - 19.2
   * - ``spare_kstage_nand2_0``
     - nand2_2
     - 1
     - 8.7
     - 8.7
   * - ``spare_kstage_aoi21_0``
     - a21oi_2
     - 1
     - 14.2
     - 14.2
   * - ``spare_leaf2_weight_inv2_0``
     - inv_2
     - 1
     - 171.1
     - 171.1
   * - ``spare_addr_nand2_1``
     - nand2_2
     - 1
     - 2.7
     - 2.7
   * - ``spare_addr_nand2_3``
     - nand2_2
     - 1
     - 2.3
     - 2.3
   * - ``spare_addr_nor2_5``
     - nor2_2
     - 1
     - 13.6
     - 13.6
   * - ``spare_addr_nor2_1``
     - nor2_2
     - 1
     - 5.9
     - 5.9
   * - ``spare_addr_nor2_7``
     - nor2_2
     - 1
     - 3.6
     - 3.6
   * - ``spare_addr_nor2_9``
     - nor2_2
     - 1
     - 18.6
     - 18.6
   * - ``spare_addr_nand2_6``
     - nand2_2
     - 1
     - 18.7
     - 18.7
   * - ``spare_addr_nand2_2``
     - nand2_2
     - 1
     - 2.3
     - 2.3
   * - ``spare_addr_nor2_3``
     - nor2_2
     - 1
     - 82.5
     - 82.5
   * - ``spare_rdata7_aoi21_0``
     - a21oi_2
     - 1
     - 6.4
     - 6.4
   * - ``spare_rdata7_inv2_0``
     - inv_2
     - 1
     - 3.6
     - 3.6
   * - ``spare_klane0_nor2_0``
     - nor2_2
     - 2
     - 5.4
     - 8.7
   * - ``spare_klane0_nor2_1``
     - nor2_2
     - 2
     - 2.8
     - 6.0
   * - ``spare_klane0_inv2_0``
     - inv_2
     - 2
     - 6.4
     - 8.3
   * - ``spare_klane0_aoi21_0``
     - a21oi_2
     - 1
     - 59.5
     - 59.5
   * - ``spare_klane0_nand2_0``
     - nand2_2
     - 1
     - 11.4
     - 11.4
   * - ``spare_klane0_nor2_3``
     - nor2_2
     - 1
     - 45.7
     - 45.7
   * - ``spare_klane1_nor2_0``
     - nor2_2
     - 2
     - 6.9
     - 9.5
   * - ``spare_klane1_nor2_3``
     - nor2_2
     - 2
     - 3.2
     - 19.6
   * - ``spare_klane1_inv2_0``
     - inv_2
     - 2
     - 8.7
     - 17.9
   * - ``spare_klane1_aoi21_0``
     - a21oi_2
     - 1
     - 44.0
     - 44.0
   * - ``spare_klane1_nand2_1``
     - nand2_2
     - 1
     - 9.2
     - 9.2
   * - ``spare_klane1_nor2_5``
     - nor2_2
     - 1
     - 41.5
     - 41.5
   * - ``spare_klane2_nor2_1``
     - nor2_2
     - 2
     - 3.2
     - 21.0
   * - ``spare_klane2_nor2_3``
     - nor2_2
     - 2
     - 2.8
     - 21.5
   * - ``spare_klane2_inv2_0``
     - inv_2
     - 2
     - 7.3
     - 16.9
   * - ``spare_klane2_aoi21_0``
     - a21oi_2
     - 1
     - 34.8
     - 34.8
   * - ``spare_klane2_nand2_1``
     - nand2_2
     - 1
     - 9.1
     - 9.1
   * - ``spare_klane2_nor2_4``
     - nor2_2
     - 1
     - 20.7
     - 20.7
   * - ``spare_klane3_nor2_0``
     - nor2_2
     - 2
     - 12.8
     - 15.6
   * - ``spare_klane3_nor2_5``
     - nor2_2
     - 2
     - 2.3
     - 5.1
   * - ``spare_klane3_inv2_1``
     - inv_2
     - 2
     - 10.9
     - 21.5
   * - ``spare_klane3_aoi21_0``
     - a21oi_2
     - 1
     - 78.2
     - 78.2
   * - ``spare_klane3_nand2_0``
     - nand2_2
     - 1
     - 13.3
     - 13.3
   * - ``spare_klane3_nor2_1``
     - nor2_2
     - 1
     - 62.4
     - 62.4
   * - ``spare_kwr0_buf4_0``
     - buf_4
     - 1
     - 137.9
     - 137.9
   * - ``spare_kwr1_buf4_0``
     - buf_4
     - 1
     - 123.7
     - 123.7
   * - ``spare_kwr4_buf4_0``
     - buf_4
     - 1
     - 188.8
     - 188.8
   * - ``spare_grid74_buf4_0``
     - buf_4
     - 1
     - 86.2
     - 86.2
   * - ``spare_klane0_buf2_0``
     - buf_2
     - 1
     - 155.0
     - 155.0
   * - ``spare_kwr2_buf4_1``
     - buf_4
     - 1
     - 128.6
     - 128.6
   * - ``spare_kwr3_buf4_1``
     - buf_4
     - 1
     - 317.8
     - 317.8
   * - ``spare_kwr0_buf4_1``
     - buf_4
     - 1
     - 134.5
     - 134.5
   * - ``spare_grid7_buf4_0``
     - buf_4
     - 1
     - 360.4
     - 360.4
   * - ``spare_kwr4_buf4_1``
     - buf_4
     - 1
     - 292.5
     - 292.5
   * - ``spare_grid48_buf4_0``
     - buf_4
     - 1
     - 499.6
     - 499.6
   * - ``spare_grid35_buf4_0``
     - buf_4
     - 1
     - 245.8
     - 245.8
   * - ``spare_kstage_buf4_0``
     - buf_4
     - 3
     - 11.7
     - 189.4

Own checks on hpv_90 (the metal-only layout, build/hpv_90_spare)
----------------------------------------------------------------

At 9c9f4a7 to ae0ef04, in the project tree: scan shift passes (12,982
flops, RND on its chain before ``weight_q[0]``), check-gates passes (74
gates, 12,982 flops on 9 chains), scan capture passes against ``hpv_90``'s
synthesized netlist (28 patterns, 74 of 74 gates opened; RND paired with
``u_regs.weight_round`` by the change's listing), the four-state reset
passes at 5.55 ns, and the routed netlist is proved equal to ``hpv_90``'s
patched RTL (``g90-equiv``: EQUIVALENT, with ``hpv_90_fix``'s synthesis
stages as hints). ``make check-routed`` fails, on ``hpv_90_fix`` as on
``hpv_90``: ``core_clk`` registers spread 0.747 and 0.754 ns at ss and
0.259 and 0.261 ns at ff (aim 0.25 ns), and ``u_descreen.u_sram_0`` and
``u_sram_1`` arrive 0.273 ns before the register mean at ss (bound 0.25 ns);
review row S13.

A whole sign-off of ``hpv_90`` at 9c9f4a7 (own tree, nothing else
heavy beside it) passed 29 checks and failed ``goals`` and ``record``:
``metal_only_cells`` read 2 (the rename above), and the record held
release 1.5's row. After the rename was dropped, ``--only
frozen,goals,equiv,rtl,gatesim,structure,crossings,slack`` passed every
check it ran (frozen 7 of 7, with ``clock_tree``'s one allowed change;
cells added, removed, resized and moved 0, nets rerouted 130).

Release 1.6
-----------

A first release run on a clean clone of ae0ef04 stopped at
``hpv_90_fix``'s synthesis: ``g90-spare-change`` did not name
``hpv_90_fix``'s patched sources as a prerequisite, so the stage had no
source tree on a clean clone (fixed in 03aef25). A second run, on
03aef25, built all five layouts (``hpv_90_fix`` DEF ff3adefd..., GDS
65ee6d9f..., ``hpv_90`` DEF bb985702...), gave the frozen base's verdict
(OPEN on the erratum alone) and ran most own checks, with the results of
the run below, before its machine was replaced; the other four sign-offs
never ran. A whole sign-off of ``hpv_90`` in the same clone (own output
folder, beside that run's own checks) passed every group up to LVS before
the machine went; its DRC result was not seen. The release
commit is 8f07661, which differs from 03aef25 in the base revision's lane
proofs, the spare distance check, the digests that ``make digests`` holds
and in ``make signoff`` running the own checks beside all five sign-offs
(they ran beside the frozen base's alone before). Its run, on a clean
clone on a machine with nothing of an earlier build, took 238
minutes:

.. code-block:: text

   SIGNOFF OPEN hpv (not signed off): 24 passed; open: bench, coverage, mutants, gatesim; not applicable: lock, frozen, rebuilt, levels, faults, record
   SIGNOFF PASS hpv_fix: 29 passed; not applicable: lock, rebuilt, levels, faults, record
   SIGNOFF PASS hpv_eco: 29 passed; not applicable: lock, rebuilt, levels, faults, record
   SIGNOFF PASS hpv_90: 29 passed; not applicable: lock, rebuilt, levels, faults, record
   SIGNOFF PASS hpv_90_fix: 29 passed; not applicable: lock, rebuilt, levels, faults, record
   hpv_90: figures: ... cell_area_um2=8.1236e+05 power_mw=144.1 period_ns=11.1 setup_slack_ns=0.42726 hold_slack_ns=0.13599 metal_only_cells=0

``hpv_90``'s frozen check against ``hpv_90_fix``'s final DEF passed 7 of 7
(base layers, ports, pins, pin order, outline and clock tree with 0
changes, the except list naming nothing unused), with cells added,
removed, resized and moved 0 and nets rerouted 130. Its IR drop is 1.18%
(21.3 mV at ``u_descreen.u_sram_2``), coverage 99.80% of lines and 98.65%
of branches, the mutant draw 28 of 30 and 18 of 20 (survivors 2, 13, 91
and 102, as in release 1.5), 0 antenna and 0 DRC violations, LVS clean.
``hpv_90_fix`` on its own limits: setup +0.427 ns and hold +0.136 ns,
144.09 mW, IR drop 1.18% (21.3 mV, same place), coverage 99.80% and 98.64%,
mutants 28 of 30 and 18 of 20, 0 antenna and 0 DRC violations, LVS clean,
its frozen check against ``hpv_fix``'s ports, pins, pin order and outline
passed.

The builds gave the digests of the earlier builds: ``hpv_90_fix`` DEF
ff3adefd... and GDS 65ee6d9f... (write times aside), ``hpv_90`` DEF
bb985702...; ``hpv_90``'s GDS digest is
ae3aba62e625... (write times aside). ``make digests`` in the clone after the
run passed on ``hpv_90_fix``'s recorded digests, and the 82 MHz levels'
DEF (e191dfcd3be3, 8adc366f153a, 9198f33520fc) and GDS digests
(32d3db338985, b0758fb67175, 031c87b574f4, the first twelve digits) are
release 1.5's.

Own checks and proofs of the run (``build/signoff`` aside):

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - ``check-routed`` on all five layouts
     - FAIL (listed): ``core_clk`` spread at ss 0.464, 0.463, 0.464 ns
       (frozen base, ``hpv_fix``, ``hpv_eco``), 0.747 and 0.754 ns
       (``hpv_90_fix``, ``hpv_90``), 0.259 and 0.261 ns at ff in the grade;
       descreen SRAMs 0 and 1 at -0.273 and -0.274 ns from the register
       mean at ss in the grade (bound 0.25 ns)
   * - scan shift, four-state reset, check-gates, scan capture
     - PASS on ``hpv_fix``, ``hpv_eco``, ``hpv_90`` and ``hpv_90_fix``
   * - ``g90f-spare-check-routed``
     - FAIL (listed): 466 to 580 of 71,363 logic cells beyond the grid's
       260 um; every cluster, the kstage flops (15.1, 19.4 um) and the area
       share (2.29%) within their bounds
   * - ``g90-spare-distances``
     - PASS, 54 used spares, gates within 171.1 um of their loads
   * - ``g90-base-layers``
     - PASS, li1 and every layer below equal (214 s)
   * - ``fix-equiv``, ``eco-equiv``, ``g90-equiv``, ``g90-eco-equiv``,
       ``g90f-equiv``
     - PASS (30, 31, 75, 77, 30 s)
   * - ``eco-lane-equiv``, ``g90-lane-equiv`` (three steps each),
       ``g90f-lane-equiv`` (K lane, C M Y lane)
     - PASS
   * - ``eco-base-rule-units``, ``eco-base-rule``
     - PASS (``eco-base-rule`` 312 s)
   * - ``counts-compare``, ``eco-compare``, ``g90-compare``,
       ``g90f-compare``, ``power-compare``
     - PASS, every bench run the same in every cycle (``counts-compare``:
       11 identical, ``ahb_reset`` equal but for the 4 counter reads)
   * - ``power-equiv``
     - PASS, the three gated FIFO units equivalent to release 1.0's
   * - ``counts-equiv``
     - undecided after 908 s (listed)
   * - ``bal-lim-periods-netlists`` and on the RTLs
     - PASS at 11.1, 12.2 and 16 ns on all five levels' RTL and routed
       netlist
   * - ``sram-gate-proof``, ``sram-gate-netlist`` on four netlists
     - PASS (150 to 193 s each)
   * - ``check-macros``, ``g90-macros``, ``g90f-macros``
     - PASS

``make ci`` on a clean clone of 8f07661 with an empty HOME passed 7 of 7
steps in 685 s while the release run built its layouts beside it; on
add8a89, which adds ``g90f-spare-check-listed`` to it, in 1,343 s beside
the run's sign-offs.

The release run writes ``runs/signoff.csv`` rows for the five levels; the
record commit copies them.
