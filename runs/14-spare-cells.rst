Spare cells in the 90 MHz grade, and a first metal-only change
==============================================================

This run record covers the making of the grade's base revision
``hpv_90_fix`` with the spare-cell plan of the specification (section 90 MHz
grade, two revisions and spare cells), and the first runs of the metal-only
change that is to make ``hpv_90`` from it. Release 1.6 was not made: the
metal-only change does not close yet, and ``hpv_90`` is still built from
synthesis as in release 1.5 (``make g90-layout``, final DEF digest
a848e1b3..., the same as release 1.5's). Every figure here comes from the
project tree at the commit that adds this record, built with ``make``; the
sign-off figures from ``signoff run signoff/hpv_90_fix.toml`` on that tree.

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

.. image:: ../doc/layout_90_fix.png
   :width: 480

(The spares are not marked: the picture script's selection needs the GUI.)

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
  (6151dd44... twice, before the clock buffer); two clean builds were not
  compared.
- The spare check on the routed layout: every cluster and leaf holds its
  counts, the kstage flops lie 15.1 and 19.4 um from the K staging flops,
  2.29% of the area; 499 to 552 of 71,363 logic cells lie beyond the grid's
  260 um.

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

The nets over the antenna ratio are not the change's: a detailed route on
the routed base with no edit at all leaves six (net558, net567, net685,
net704, net16433, net18464), where the base has none. The router reworks
nets that this call did not route, and its bridges alone do not cure them.
The way the tool notes give (held nets made special in a scratch session
from the DEF, only the changed nets routed, their wiring spliced into the
patched DEF) is the next step; it is not built.

Not done
--------

- ``hpv_90`` is not yet made by the metal-only change, so ``signoff/hpv_90.toml``
  keeps release 1.5's ``[frozen]`` start, and the frozen check has not judged
  a metal-only ``hpv_90``; the base-layer comparison
  (``scripts/base_layers.py``, ``make g90-base-layers``) has no changed GDS
  to read. It passes hpv_fix against itself and fails hpv_fix against
  hpv_eco on 14 layers and a copy with one li1 shape moved (134 to 148 s).
- Of release 1.5's own checks on ``hpv_90_fix``, only scan shift,
  check-gates, scan capture and the four-state reset have been run: not
  its routed netlist's proof against its RTL (sign-off's equiv passed), the
  lane proofs, the bench compared with ``hpv_fix``'s RTL, the SRAM gate
  proof on its netlist, the SRAM places, the routed-layout check and
  ``bal_lim`` at three periods.
- Two clean builds of ``hpv_90_fix`` have not been compared.
- Release 1.6 was not made.
