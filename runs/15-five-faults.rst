Release 1.7: five RTL faults fixed
==================================

Release 1.6 signed off with five faults in the RTL of every delivered
level. Each was found by working a case from the requirements or the
specification through the RTL; the frozen base (``hpv``) keeps them, as it
keeps the counter erratum.

Faults
------

.. list-table::
   :header-rows: 1

   * - fault
     - case
     - cause
     - fix (``eco/fixes.patch``)
   * - the alignment loop does not settle at the reset values
     - a page of block tones, printed by the press's own error diffusion,
       scanned one column ahead and two rows behind, from a window two
       columns off: band 0 gives ``By`` = -2,260 from the halftone texture
       alone, past the reset ``BAL_LIM`` of 256, and both offsets then
       wander; cell records appear on most bands, and an aligned page with
       two real defects gives 1,942 records away from them
     - ``BAL_LIM`` reset to 256, far below the balance that the texture
       gives, and ``EDGE_MIN`` at 64 admits gradients of the texture
     - reset values ``EDGE_MIN`` 128 and ``BAL_LIM`` 16,000, from the
       balance sweep below
   * - an ``ALIGN_INIT`` write in mid-page reaches band 1, and ``FREEZE``
       acts at once
     - ``ALIGN_INIT`` written after band 0's 600th beat: band 1 is windowed
       with the new value while the host's DMA applied the old row offset
     - the camera window loaded band 1's offsets from the live register,
       and the alignment unit read the live ``FREEZE`` at every band end
     - the window keeps band 0's offsets for band 1, and ``FREEZE`` is taken
       with them at the page start and carried with the band to the
       alignment unit (one more bit beside the window and row offset)
   * - no correction for a ``BAL_LIM`` of 8,388,607 or more
     - ``By`` = 8,563,328 against ``BAL_LIM`` 8,475,967 gives no correction
     - two flags turned the comparisons off for limits beyond the
       saturated register range, though the sums are full width
     - the flags are removed; the 25-bit sums are compared with the limit
   * - a page whose first beat fails takes the previous page's next index
     - one beat with ``tuser`` and ``tlast`` on both streams after a page of
       two bands: its abandoned-band record carries index 2
     - the abandon marker carried no page start
     - band control marks the abandon marker of a band that failed at a
       first beat with ``tuser`` on both streams, and the compare unit gives
       it index 0
   * - a core reset during an access can end it OKAY and hang the next
     - the bridge read the core reset's asynchronous fall as data in its
       state and request logic, two paths of different delay, so an edge
       between them could load IDLE with the request left high; the core,
       reset, never takes that request
     - the asynchronous assertion of the bridge's copy of the core reset
     - that copy is synchronised again by two fabric flops before the
       state machine and the request level read it, and the request is
       cleared in IDLE; the bridge now sees a core reset at the third or
       fourth fabric edge after it and for four fabric edges after the
       core's synchronised reset rises

Reset values
------------

The reset values come from ``make align-sweep``, which runs the reference
model alone on 40 random pages of 24 bands for each setting: blocks about
150 columns wide and 20 rows tall, one tone each from 30 to 69 or 190 to
249, the scan displaced by -3 to +3 columns and 0 to 3 rows, and 20 aligned
pages with three dead columns and an inverted blob. Excerpts:

.. code-block:: text

   open loop, EDGE_MIN 128       all bands                other axis aligned
     axis err  bands   min|B|   max|B| sign ok   bands  min|B|  max|B| sign ok
     x   -1     144      658    66703    143       24   24756   36302     24
     x    0     144        0    53598      -       24       0       0      -
     x    1      48     7383    45544     48       24   17676   41380     24
     y   -1     192        0  1790296     86       24       0 1736348     10
     y    0     192        0    14319      -       24       0       0      -
     y    1     144        0  1802852    107       24       0 1649854     20

   closed loop   EDGE_MIN  BAL_LIM  settled  row right at start  row off at start
                       64     2000    12/40                 6/8              6/32
                       64    10000    33/40                 8/8             25/32
                      128    10000    38/40                 8/8             30/32
                      128    16000    38/40                 8/8             30/32
                      128    24000    39/40                 8/8             31/32

   defects       EDGE_MIN  BAL_LIM  pages moved  records away from defects
                       64     2000        16/20                       7879
                       64     6000         2/20                        157
                      128    10000         0/20                          0
                      128    16000         0/20                          0

With both offsets right every balance is 0. With the row right, the
texture gives ``|By|`` up to 14,319 at ``EDGE_MIN`` 128 (29,389 at 64),
and a window one column off gives ``|Bx|`` of 17,676 or more with the right
sign. ``BAL_LIM`` at 16,000 lies between the two, and ``EDGE_MIN`` at 128
halves the texture's share. ``By`` is a weak signal when the row is wrong:
it points the wrong way on about a third of the bands with the row one
short. The 2 of the 40 pages that do not settle within 24 bands both start
with the row offset wrong (listed in the README). The sweep has no scan
noise.

Layouts
-------

The base revision is no longer made by the counter change on the frozen
base's routed database: with five more changes in its RTL, a layout from
its own synthesis by the frozen base's stages, in the same floorplan script,
outline and pins, is the smaller step, and the stages close it at 82 MHz
with margins close to the frozen base's. The rounding change then runs on it unchanged
(``flow/late_change.tcl``). The grade's base revision is laid out anew as
before, and the metal-only change runs on it. The figures below are the
flow's (the router's extraction for the stages, sign-off's extraction for
``finish-timing``).

.. list-table::
   :header-rows: 1

   * - stage
     - ``hpv_fix``
     - ``hpv_90_fix``
   * - synthesis
     - 47,915 cells (47,963 in release 1.6's patched RTL)
     - 49,755 cells
   * - floorplan
     - 45.62% over the L
     - 
   * - global route
     - 5 tracks of overflow (met1 3, met2 1, met3 1) after layer
       assignment; the frozen base ends with 1
     - 8 tracks after the relief (met1 6, met3 2)
   * - detailed route
     - 132 markers at the notch, as in every earlier build
     - the same
   * - standard-cell area
     - 809,538 um2
     - 814,549 um2
   * - setup and hold, sign-off's extraction
     - +0.392 ns, +0.139 ns
     - +0.406 ns, +0.130 ns

The rounding change on the new ``hpv_fix`` added 33 cells and removed 4,
resized and moved none, and rerouted 92 nets (release 1.6: 36 added, 4
removed on the older base revision); the K in-row loop has +0.551 ns at ss.
The router's own extraction reads +0.176 ns after the change where
sign-off's reads +0.392 ns (``signoff run --only
frozen,slack,electrical,routing,antenna`` on the built layout).

The metal-only change first stopped on the new ``hpv_90_fix``: the read-back
of ``RND`` needs a chain of three spare buffers, and the grid left no spare
buffer within 150 um of the third waypoint, at the right-hand block's top
edge where the grid bound is missed. The stage now takes the nearest within
300 um there and lets the next round's slew check judge the hop. A second
try stopped after eight repair rounds with the flop's own net still at
1.42 ns of slew: that net's loads lay 350 to 400 um away, which the stage
took for a chain of zero hops and left alone. A chain is now built only for
400 um or more, and shorter nets get one buffer on the way. The third try
used 56 spares, with 0 cells added, removed, resized or moved and 148 nets
rerouted.

Pictures
--------

The base revision laid out anew (``doc/layout_r17.png``, ``make
layout-picture``) and the grade's base revision with its spares
(``doc/layout_90_fix_r17.png``, ``make g90f-picture``), from the release run's
DEFs (same digests as the builds that drew them):

.. image:: ../doc/layout_r17.png
   :width: 480

.. image:: ../doc/layout_90_fix_r17.png
   :width: 480

Release run
-----------

The release commit is d5e9b26. ``make signoff`` on a clean clone of it,
with ``--record``, took 248 minutes. A first try, on a607914, was
stopped before its sign-offs once the quick groups had shown ``hpv_90``'s
slew miss; its ``make`` outlived the stop by about ten minutes and wrote a
sign-off of the frozen base, with errors, into the new clone's output
folder and some lines into its log before it ended. The release run's own
sign-off of the frozen base replaced that folder, and only its lines are
read below.

.. code-block:: text

   SIGNOFF OPEN hpv (not signed off): 24 passed; open: bench, coverage, mutants, gatesim; not applicable: lock, frozen, rebuilt, levels, faults, record
   SIGNOFF PASS hpv_fix: 29 passed; not applicable: lock, rebuilt, levels, faults, record
   SIGNOFF PASS hpv_eco: 29 passed; not applicable: lock, rebuilt, levels, faults, record
   SIGNOFF PASS hpv_90: 29 passed; not applicable: lock, rebuilt, levels, faults, record
   SIGNOFF PASS hpv_90_fix: 29 passed; not applicable: lock, rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1

   * - figure
     - ``hpv_fix``
     - ``hpv_eco``
     - ``hpv_90``
     - ``hpv_90_fix``
   * - setup, hold (ns)
     - +0.392, +0.139
     - +0.392, +0.139
     - +0.406, +0.130
     - +0.407, +0.130
   * - power (mW, est.)
     - 135.31
     - 135.32
     - 143.57
     - 143.56
   * - IR drop (est.)
     - 1.10% (19.8 mV)
     - 1.10% (19.8 mV)
     - 1.17% (21.1 mV)
     - 1.17% (21.1 mV)
   * - cells in synthesis
     - 47,915
     - 47,856
     - 49,523
     - 49,755
   * - change against its frozen start
     - laid out anew; ports, pins, pin order and outline kept
     - 33 added, 4 removed, 86 nets rerouted
     - 0 cells changed, 141 nets rerouted, base layers kept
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
     - 0.529, 0.176 ns
     - 0.467, 0.160 ns
     - 0.948, 0.316 ns
     - 0.944, 0.316 ns

The frozen base gave 138.05 mW, setup +0.408 ns and hold +0.131 ns, and its
final DEF (e191dfcd3be3) and GDS (32d3db338985, write times aside) are
release 1.2's. The final DEF digests of the new layouts are 085daa6ca6be
(``hpv_fix``), 2711b185cc31 (``hpv_eco``), 0abc417cfdcc (``hpv_90_fix``)
and 0e2b81eeacdc (``hpv_90``), the same as the builds in the working tree,
and ``hpv_90_fix``'s GDS digest (b84a6750fe8e) is the one that ``make
digests`` holds. The own checks are listed in the verification document's
results; their misses are the listed ones alone: the clock spread on every
layout, the spare grid bound on the routed ``hpv_90_fix`` and
``counts-equiv``, undecided after 863 s.
