Release 1.9: first beats held in the ingress
============================================

Release 1.8 mended a page's ``ALIGN_INIT`` for the case of both streams
pausing after the page's first beats, but left the same cause where the
pipeline, not the streams, holds them. The camera window read
``ALIGN_INIT`` at the advance that carries the page's first beats out of
the ingress FIFOs, and band control makes that advance only while the
record FIFO has room. While ``rec_tready`` is low, a page's first beats can
wait in the ingresses for as long as it stays low, so the page took any
``ALIGN_INIT`` written in that time. Every delivered level carried the
fault, and so does the frozen base.

Fault
-----

.. list-table::
   :header-rows: 1

   * - case
     - cause
     - fix (``eco/fixes.patch``)
   * - ``ALIGN_INIT`` w 0, o 1. Page A, one band whose last eight scan
       columns are at full ink, so only its last cells report;
       ``rec_tready`` falls in the cycle after its last beats. Page B, one
       band of reference ``x * 200 / 2048`` against a scan at full ink, is
       offered 100 cycles later, and its first beats are taken in one
       cycle. The ports then take 4 reference and 16 scan beats and stop.
       ``ALIGN_INIT`` is written to w 3, o 2 200 cycles after the first
       beats, and ``rec_tready`` rises 100 cycles after the response. Page
       B's band record carries w 3, o 2 (cx -1, cy 0), and with ``FREEZE``
       in the write w 3, o 2 and cx = cy = 0, with four or two rows in
       flight
     - the window loaded ``page_w``, ``page_o`` and ``page_freeze`` from
       the live register at the advance that takes the page's first beats
       from the ingress FIFOs, and that advance waits while the record
       FIFO holds more than four records. A page start after a framing
       error waits the same way behind the abandon marker
     - each ingress entry keeps ``ALIGN_INIT`` as it stood at the edge
       that took its beat at the port, and a bit that says whether the
       other stream then held a taken ``tuser`` beat. The window takes the
       page's value from the FIFO heads with the page's first beats: the
       reference's when only its bit is set, else the camera's

The bit picks the later of the two first beats. When both first beats are
taken in one cycle neither bit is set, and both entries hold the same
value. A stream can hold a taken ``tuser`` beat that framing then discards
(a beat with ``tuser`` and ``tlast``, say). If the other stream's first
beat is taken while it is held, both bits can be set, and the page then
takes the camera beat's value even when the reference's first beat was
the later one. This matters only when ``ALIGN_INIT`` is written between
the two first beats of such a page. It follows from the RTL and was not
simulated.

The fix adds 160 flops to the ingress entries, 16 to the two port
registers and 8 for the two counts of held ``tuser`` beats (13,184
registers in synthesis against 13,000).

Test
----

``init_held`` (run 12, after ``init_late``) was written from the two
specifications' rules (``tb/README.rst``). It drives the case above, checks
that both first beats are taken in one cycle and before the write and that
no beat is taken from the write until ``rec_tready`` rises, and then checks
page B's band record against w 0, o 1 and the model's cx -1, cy 0, and
every record held back. The same follows with ``FREEZE`` in the write.
Twice more the write's response comes between the two first beats, the
reference's first and then the camera's, and the page must take w 3, o 2.

On release 1.8's RTL (Verilator, the base revision's bench):

.. code-block:: text

   ERROR at core cycle 44766: row offset after band id 19 is 2, expected 1
   ERROR at core cycle 44767: w = 3, o = 2 written after the first beats: the band record has w = 3, o = 2, cx = -1, cy = 0, expected w = 0, o = 1, cx = -1, cy = 0
   BENCH FAIL

A run stops at ten errors, and the first case's failure puts the expected
records out of step, so the ``FREEZE`` case was tried on the unmended RTL
in a copy of the test that starts at it (not kept): w 3, o 2, cx 0, cy 0.
The two cases with the write between the first beats pass on release
1.8's RTL, which reads the register later still. A copy of the mended RTL
that takes the earlier first beat's value (not kept) fails them with w 0,
o 1. On the mended RTL ``init_held`` passes, in Verilator and in the
simulator, and all twelve runs pass on the benches of all four delivered
levels. With ``ROWS_IN_FLIGHT`` at 2 (a copy of ``hpv_top.v``, with the
bench's output-cycle checks off) the test fails on the unmended RTL in the
same way and passes on the mended RTL. Run 12 now takes 58,279 core cycles
against 39,810.

The 4 reference and 16 scan beats taken after the first beats are printed
and not checked, and the case with the write between the first beats is
run without ``FREEZE`` only.

Layouts
-------

All four delivered levels were laid out again from the mended RTL by
release 1.8's stages: ``hpv_fix`` anew in the frozen base's floorplan,
outline and pins, the rounding change on its routed database
(``hpv_eco``), ``hpv_90_fix`` anew with its spares, and the metal-only
change on it (``hpv_90``).

The first sign-off of the new ``hpv_fix`` failed its electrical check on
the test-mode select, the miss that the grade met in release 1.8:

.. code-block:: text

   fail slew/func/ss_100C_1v60: 3 pins over; worst _040212_/S 0.6795 ns (at most 0.5), _066199_/S 0.6785 ns (at most 0.5)

Both are mux selects on ``dft_test_mode`` after its port buffer, near the
bottom edge. The 82 MHz base revision's placement had no repair of the
select, which both modes hold by case analysis. It now runs
``flow/place_select.tcl``, which repairs the select's nets after the
flow's placement with every other net held, as the grade's placement does
(6 buffers on its 3 nets). That run was stopped at its electrical result,
and ``hpv_fix`` and ``hpv_eco`` were laid out again. The frozen base keeps
its own placement.

.. list-table::
   :header-rows: 1

   * - stage
     - ``hpv_fix``
     - ``hpv_90_fix``
   * - synthesis
     - 48,573 cells, 548,740 um2 (release 1.8: 48,214, 543,319 um2)
     - 50,507 cells, 557,311 um2 (49,450, 548,585 um2)
   * - floorplan
     - 45.73% over the L
     - 45.85% over the L
   * - global route
     - 10 tracks of overflow after layer assignment (met1 6, met3 2,
       met5 2; 1 in release 1.8)
     - 3 tracks after the relief and repair (met5; 4)
   * - detailed route
     - 132 markers at the notch, as in every earlier build
     - the same
   * - standard-cell area
     - 803,043 um2 (816,927)
     - 843,737 um2 (813,396)
   * - setup and hold, ``finish-timing``
     - +0.751 ns, +0.132 ns (+0.506, +0.122)
     - +0.298 ns, +0.123 ns (+0.603, +0.131)

The first ``hpv_fix`` layout, without the select's repair, ended at
818,724 um2 with +0.497 ns and +0.128 ns and 1 track of overflow.

The grade's standard-cell area grew by 30,341 um2, against 8,726 um2 in
synthesis, and its setup margin at the flow's timing halved. Its worst
path is now K's pre-stage, from the row skew's tag into colorant 3's lane
0 (in release 1.8 the descreen's edge staging). Where the repairs spent the
rest was not looked into.

The first sign-off of the new ``hpv_eco`` failed its clocks check:

.. code-block:: text

   fail slew/func/tt_025C_1v80: 170.97 ps (at most 150), u_regs.weight_round$_DFF_PP0_/CLK; 7 of 13185 pins over

The rounding change joined ``RND`` to the clock leaf that most K weight
flops share (``clknet_leaf_0__000616_``, a ``clkbuf_4``), but placed it
beside the K weight flop that follows it on the scan chain, 146 um from
that leaf's buffer, which then drove seven sinks at the far end of a long
wire. ``flow/late_change.tcl`` now joins ``RND`` to the leaf of the flop it
is placed beside (``clknet_leaf_2__000616_``, whose buffer is about 28 um
away), and ``hpv_eco`` was made again: 43 cells added, 5 removed and 113
nets rerouted by the stage's count, with +1.630 ns of setup at ss and
+0.277 ns of hold at ff through the new cells (router's extraction).

The metal-only change on the new ``hpv_90_fix`` used 58 spares, changed no
cell and rerouted 154 nets by its own count. ``RND`` now takes the K
staging cluster's own spare flop (``spare_kstage_ff_0``, 6.7 um from its
loads' mean), which the frozen check's exception names. After the change
the router's extraction reads +0.548 ns of setup at ss and +0.312 ns of
hold at ff through the changed cells.

Sign-off
--------

The four delivered levels were signed off one after the other with
``signoff run --record`` on the builds in the working tree, and the own
checks and proofs of ``make signoff`` ran beside them. ``hpv_fix`` was
built from the files of commit a3fb675, ``hpv_eco`` from those of 7c8eb4c
and the grade from those of 7a9f141; later commits change documents and
``runs/signoff.csv`` only. This is not a ``make signoff`` run on a clean
clone. The frozen base is unchanged and was not signed off again.

.. code-block:: text

   SIGNOFF PASS hpv_fix: 30 passed; not applicable: rebuilt, levels, faults, record
   SIGNOFF PASS hpv_eco: 30 passed; not applicable: rebuilt, levels, faults, record
   SIGNOFF PASS hpv_90_fix: 30 passed; not applicable: rebuilt, levels, faults, record
   SIGNOFF PASS hpv_90: 30 passed; not applicable: rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1

   * - figure
     - ``hpv_fix``
     - ``hpv_eco``
     - ``hpv_90``
     - ``hpv_90_fix``
   * - setup, hold (ns)
     - +0.752, +0.132
     - +0.751, +0.132
     - +0.299, +0.119
     - +0.299, +0.119
   * - power (mW, est.)
     - 136.25
     - 136.26
     - 144.70
     - 144.69
   * - IR drop (est.)
     - 1.09% (19.5 mV)
     - 1.09% (19.5 mV)
     - 1.17% (21.1 mV)
     - 1.17% (21.1 mV)
   * - cells in synthesis
     - 48,573
     - 48,591
     - 50,677
     - 50,507
   * - change against its frozen start
     - laid out anew; ports, pins, pin order and outline kept
     - 43 added, 5 removed, 116 nets rerouted
     - 0 cells changed, 137 nets rerouted, base layers kept
     - laid out anew
   * - coverage (lines, branches)
     - 99.9%, 99.1%
     - 99.9%, 99.1%
     - 99.9%, 99.1%
     - 99.9%, 99.1%
   * - mutants (all, control)
     - 26 of 30, 17 of 20
     - 26 of 30, 17 of 20
     - 26 of 30, 17 of 20
     - 26 of 30, 17 of 20
   * - ``core_clk`` spread at ss, ff (own check)
     - 0.872, 0.288 ns
     - 0.743, 0.235 ns
     - 0.643, 0.210 ns
     - 0.642, 0.210 ns

Every own check and proof passed but the listed ones: the clock spread on
every layout, at ff too on ``hpv_fix``, the spare grid bound on
``hpv_90_fix`` (304 to 369 logic cells routed, 241 to 274 placed, worst
620.4 um) and ``counts-equiv``, undecided after 929 s. The mutant draws
have one more survivor than in release 1.8, in the new choice of a page's
``ALIGN_INIT``, which is equivalent by argument (``doc/verification.rst``).
The final DEF digests are 0512d62c29af (``hpv_fix``), 672a8291f51d
(``hpv_eco``), 3564773f6a2f (``hpv_90_fix``, held by ``make digests`` with
its GDS digest 6b8a34870777) and 1913d733c38a (``hpv_90``).

Pictures
--------

The base revision (``doc/layout.png``, ``make layout-picture``), the
grade's base revision (``doc/layout_90_fix.png``, ``make g90f-picture``)
and the change's part of ``hpv_90`` (``doc/layout_90_change.png``, ``make
g90-change-picture``: 58 used spares, 137 changed nets), from the DEFs that
were signed off:

.. image:: ../doc/layout.png
   :width: 480

.. image:: ../doc/layout_90_fix.png
   :width: 480

.. image:: ../doc/layout_90_change.png
   :width: 480
