Release 1.8: two faults of the first beats
==========================================

Release 1.7 signed off with two faults in fixes of its own, both about a
page's first beats, in the RTL of every delivered level. Each was found by
working a case from the specification and the interface specification
through the RTL. The frozen base (``hpv``) has no page-start flag on an
abandoned band and takes ``ALIGN_INIT`` late as well.

Faults
------

.. list-table::
   :header-rows: 1

   * - fault
     - case
     - cause
     - fix (``eco/fixes.patch``)
   * - the index of a band abandoned at its first beat follows an earlier,
       ignored ``tuser``
     - band 0 complete on both streams, with ``tuser`` on the camera's
       beats 2,032 to 2,047 (ignored there); the reference's beat 0 of band
       1 carries ``tuser`` and ``tlast``, and the camera's beat 0 of band 1
       comes 20 cycles later without either. The abandoned-band record
       carries index 0, and index 1 when the ignored bits are clear. The
       same with the streams swapped
     - band control set the abandon's page-start flag from the ``tuser``
       bits at both ingress FIFOs' heads, and the camera FIFO's head, with
       no beat of band 1 yet, was a stale entry of band 0
     - the flag is taken only when both streams hold a beat as the error is
       found. The interface now states the rule: index 0 when both first
       beats carry ``tuser`` and the other stream's first beat is taken no
       later than the failing one
   * - a page takes ``ALIGN_INIT`` some eight advances after its first
       beats
     - a one-band page whose first beats are taken, then both streams halt;
       ``ALIGN_INIT`` is written to w 3, o 2 200 cycles later, and the band
       resumes 200 cycles after the response. The band record carries w 3,
       o 2 where w 0, o 1 stood at the first beats, and with ``FREEZE`` in
       the write cx and cy are 0
     - the camera window loaded ``ALIGN_INIT`` when column 0's tag reached
       tap 7 of its delay line, eight advances after the first beats, and
       in mid-band the pipeline advances only with a beat on both streams
     - the window takes ``ALIGN_INIT``, ``FREEZE`` included, at the advance
       that takes the page's first beats (its page-start tag entering the
       delay line), into seven flops that the page start at tap 7 then
       loads

A page abandoned within seven advances of its first beats (a frame error
at beat 1, say) can have the next page's first beats taken before its own
page start reaches tap 7, and it then loads the newer page's
``ALIGN_INIT``. Such a page ends in an abandoned-band record, which carries
no offsets and gives no correction, so nothing shows it. This follows from
the RTL and was not simulated.

Tests
-----

``stale_user`` (run 10) and ``init_late`` (run 12) were written from the
two specifications' rules (``tb/README.rst``). The bench can now hold a
band before one of its beats and set ``tuser`` on beats after beat 0. Its
timing check of an abandoned-band record for a ``tlast`` on beat 0 inside a
page counts from the failing beat, or from the other stream's last beat of
the band before when that is later, where it waited for the other stream's
beat 0, which in ``stale_user`` comes 20 cycles late. On the unmended RTL
(Verilator, the base revision's bench):

.. code-block:: text

   stale_user: BENCH FAIL ERROR at core cycle 2504: record of band id 1: got c000000000000000 (abandoned band 0) last=1, expected c000000100000000 (abandoned band 1) or a cell record
   init_late:  BENCH FAIL ERROR at core cycle 2927: row offset after band id 0 is 1, expected 0

``init_late``'s own check, which follows, reads the record as w 3, o 2,
cx -1, cy -1 against w 0, o 1, cx -1, cy -1. A run stops at its first
failing case, so the later cases were tried on the unmended RTL in copies
of the tests that start at them (not kept): the swapped-stream case of
``stale_user`` and the ``FREEZE`` case of ``init_late`` (cx 0, cy 0) fail
there, and the cases without ``tuser`` on the stale beats pass, as they
should. Both tests pass on the mended RTL, as do all twelve runs in the
sign-offs below.

Layouts
-------

All four delivered levels were laid out again from the mended RTL by the
same stages as in release 1.7: ``hpv_fix`` anew in the frozen base's
floorplan, outline and pins, the rounding change on its routed database
(``hpv_eco``), ``hpv_90_fix`` anew with its spares, and the metal-only
change on it (``hpv_90``).

.. list-table::
   :header-rows: 1

   * - stage
     - ``hpv_fix``
     - ``hpv_90_fix`` (second layout)
   * - synthesis
     - 48,214 cells (47,915 in release 1.7)
     - 49,450 cells (49,755)
   * - floorplan
     - 45.64% over the L
     - 45.71% over the L
   * - global route
     - 1 track of overflow (met3) after layer assignment (5 in release
       1.7)
     - 4 tracks after the relief and repair (met3; 8 in release 1.7)
   * - detailed route
     - 132 markers at the notch, as in every earlier build
     - the same
   * - standard-cell area
     - 816,927 um2
     - 813,396 um2
   * - setup and hold, ``finish-timing``
     - +0.506 ns, +0.122 ns
     - +0.603 ns, +0.131 ns

The rounding change on the new ``hpv_fix`` added 34 cells by the stage's
own count and 33 by sign-off's, removed 4 and resized and moved none
(release 1.7: 33 and 4 by sign-off's count).

The metal-only change first stopped after eight repair rounds with 2 slew
misses. The read-back decode needs ``u_ahb_bridge.req_addr[2]``, whose
scan flop (``sdfxtp_1``) now lies 226 um from the address cluster's spare
gates, with no spare buffer within 60 um of it. Each round put a spare
buffer 125 to 200 um away on the flop's net, and the next round found the
flop's own slew at 0.54 to 0.85 ns and buffered that buffer again (seven
spares on the one net). The base already drives that net through an
inverter (``rebuffer158``, a ``clkinv_4`` beside the flop). A base net with
no spare buffer by its driver now gives its new loads to a spare inverter
by them (``spare_addr_inv4_0``, 19 um from the decode), fed from the base's
inverter, so the flop keeps its own wire. The second try ended with no
slew or capacitance miss after four rounds, 0 cells added, removed,
resized or moved and 166 nets rerouted. On the grade's second layout
(below) the same stage needed the same inverter tap and ended with 0 cells
changed and 161 nets rerouted; after the change the router's extraction
reads +0.424 ns at ss, and +1.011 ns of setup at ss and +0.323 ns of hold
at ff through the changed cells.

Sign-off
--------

The four delivered levels were signed off one after the other with
``signoff run --record`` on the builds in the working tree, from the files
of commit 8cfffcd (the 82 MHz levels' inputs unchanged since 962ba67), and
the own checks and proofs of ``make signoff`` ran beside them. This is not
a ``make signoff`` run on a clean clone: after the grade's second layout
one would not have ended in time. The frozen base is unchanged and was not
signed off again.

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
     - +0.509, +0.122
     - +0.509, +0.122
     - +0.604, +0.131
     - +0.604, +0.131
   * - power (mW, est.)
     - 136.93
     - 136.93
     - 143.54
     - 143.53
   * - IR drop (est.)
     - 1.11% (19.9 mV)
     - 1.11% (19.9 mV)
     - 1.17% (21.0 mV)
     - 1.17% (21.0 mV)
   * - cells in synthesis
     - 48,214
     - 48,227
     - 49,636
     - 49,450
   * - change against its frozen start
     - laid out anew; ports, pins, pin order and outline kept
     - 33 added, 4 removed, 114 nets rerouted
     - 0 cells changed, 139 nets rerouted, base layers kept
     - laid out anew
   * - coverage (lines, branches)
     - 99.9%, 99.1%
     - 99.9%, 99.1%
     - 99.9%, 99.1%
     - 99.9%, 99.1%
   * - mutants (all, control)
     - 27 of 30, 17 of 20
     - 27 of 30, 17 of 20
     - 27 of 30, 17 of 20
     - 27 of 30, 17 of 20
   * - ``core_clk`` spread at ss, ff (own check)
     - 0.450, 0.140 ns
     - 0.319, 0.138 ns
     - 0.671, 0.220 ns
     - 0.666, 0.220 ns

Every own check and proof passed but the listed ones: the clock spread on
every layout, the spare grid bound on ``hpv_90_fix`` (521 to 601 logic
cells routed, 349 to 394 placed, worst 601 um) and ``counts-equiv``,
undecided after 904 s. The final DEF digests are 22405c5a8461
(``hpv_fix``), 78864f31903d (``hpv_eco``), 91f8db4dd972 (``hpv_90_fix``,
held by ``make digests`` with its GDS digest b498dffcf609) and
185e0c494547 (``hpv_90``).

Pictures
--------

The base revision (``doc/layout_r18.png``), the grade's base revision
(``doc/layout_90_fix_r18.png``) and the change's part of ``hpv_90``
(``doc/layout_90_change_r18.png``: 59 used spares, 139 changed nets), made
by ``make layout-picture``, ``g90f-picture`` and ``g90-change-picture``
from the DEFs that were signed off in release 1.8:

.. image:: ../doc/layout_r18.png
   :width: 480

.. image:: ../doc/layout_90_fix_r18.png
   :width: 480

.. image:: ../doc/layout_90_change_r18.png
   :width: 480

The grade's test-mode select
----------------------------

The first sign-off of the new ``hpv_90`` failed its electrical check on
two nets that the change did not touch:

.. code-block:: text

   fail slew/func/ss_100C_1v60: 5 pins over; worst _042234_/S 0.7208 ns (at most 0.5), _067981_/S 0.7192 ns (at most 0.5)

The first net is ``dft_test_mode`` after its port buffer (a ``buf_4`` at
the bottom edge), with two mux selects about 350 and 980 um away, so the
same miss stood in ``hpv_90_fix``. The second, 0.524 ns at colorant 3's
clock gate output, was not looked into; the second layout does not have
it. Both modes hold the select by case
analysis, so none of the flow's repairs sees a transition on it, and the
layouts before happened to place the muxes nearer. The grade's base
revision's placement (``flow/place_spares.tcl``) now repairs the select's
nets with the select free and every other net held (6 buffers on one net),
and legalises only those buffers. ``hpv_90_fix`` was laid out again from
there (the synthesis and floorplan unchanged) and the metal-only change
run again on it. Sign-off's electrical, slack and frozen groups then
passed on both grade revisions, with no slew miss left but the SRAM
address pins' listed view limit. The 82 MHz levels have no
such step; their sign-off read the select within its limit. The first
``hpv_90`` sign-off also failed its frozen check, because the change now
takes the Y weight leaf's spare flop (``spare_leaf2_weight_ff_0``, 6.7 um
from the K staging flops) for ``RND`` where the configuration named the
K staging cluster's (``spare_kstage_ff_0``); the configuration now names
the flop that the change takes.
