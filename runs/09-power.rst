Power recovery
==============

Release 1.0 signs off both revisions at 163.55 mW on the workload run at
82 MHz and the typical corner, against a limit of 150 mW. This record takes
the block below it at the same function, outline, pins, SRAM placement and
timing targets. Each attempt was judged by the sign-off's power and timing
on a routed layout, since the whole flow to GDS takes three minutes and a
sign-off of power and slack about six. Figures name the run that gave them.

Where the power went
--------------------

``make power-report`` splits a sign-off run's power table by the clock
network, which it traces from the clock ports, so that every cell and
flop falls into one group. ``runs/power/release-1.0.txt`` is its output for
the whole sign-off of release 1.0's base layout. Each SRAM is charged its
view's power plus the 5 mW that the specification assumes, and the 45 mW
of those nine additions is left out below.

.. list-table::
   :header-rows: 1

   * - group (release 1.0)
     - mW
     - note
   * - SRAMs, view's power
     - 19.72
     - 13.8 pJ on every edge of ``clk0``, whatever ``csb0`` is; ``clk0``
       ran in 95.6% of cycles, while ``csb0`` was low in 47.6%
   * - flip-flops
     - 44.83
     - ``sdfxtp_1`` 29.44 mW; 3,620 flops on the free clock toggle 0.029
       times per clock edge
   * - clock tree and gates
     - 30.39
     - 734 ``clkbuf_16`` at 22.53 mW; 16 to 18 levels
   * - other logic
     - 23.61
     - descreen 4.80, compare 3.72, the four colorants 8.28 mW

By unit, the camera FIFO (``u_cam_in``, 13.75 mW with its share of the
tree) led the units without an SRAM. Its store, with the reference and
record FIFOs', holds 3,120 of the free-running flops: every entry was
clocked on every edge and loaded through an enable multiplexer, though an
entry is written once in 16 (camera), 4 (reference) or 8 (record) beats.

Changes
-------

Finer clock gating (RTL)
~~~~~~~~~~~~~~~~~~~~~~~~

Each SRAM now has a clock gate of its own on the core clock, enabled by
its stage's advance with ``csb0`` low, and each FIFO entry a gate enabled
by its write. The plan was reviewed before it was written (the design
review's section on finer clock gating, G1 to G6). G1 moved the SRAM gate
from behind the stage's gate to the core clock, so that ``clk0`` stays one
gate deep. The FIFOs are proved equivalent to release 1.0's, registers
paired by name and clock gates read as enables (``make power-equiv``), and
every bench run gives the same outputs in every cycle on release 1.0's RTL
and on this one, with each SRAM clocked exactly in the cycles that select
it (``make power-compare``, 12 of 12). Synthesis gives 48,457 cells, 3,838
fewer than release 1.0, since the entries' enable multiplexers are gone.

As the review noted, half of the saving is the SRAM view's: its charge per
``clk0`` edge does not depend on ``csb0``, so the figure falls by the share
of deselected edges (9.77 mW), where the macro may save less in silicon.

Clock tree
~~~~~~~~~~

The tree was built with a slew aim of 0.15 ns at ss. Sign-off limits the
clock-pin slew to 150 ps at tt, and release 1.0 read 109 ps there. At ss
the kit's clock buffers are about 1.6 times slower than at tt, so an aim of
0.17 ns keeps the tt slew near 120 ps. By the ss Liberty, ``sdfxtp_1``'s
clock-to-output at 13 fF grows from 0.741 to 0.808 ns as its clock slew goes
from 0.079 to 0.224 ns, about 10 ps for the 20 ps of aim, and its setup
falls slightly. Tried on release 1.0's placement, aims of 0.15, 0.17 and
0.20 ns with leaves of the stock sizes or of ``clkbuf_8`` gave:

.. list-table::
   :header-rows: 1

   * - aim at ss (leaves)
     - tree power (estimate)
     - insertion at ss
     - skew (estimate)
     - worst tt slew (estimate)
   * - 0.15 ns (release 1.0)
     - 24.3 mW
     - 4.55 to 4.77 ns
     - 219 ps
     - 115 ps
   * - 0.17 ns
     - 21.8 mW
     - 3.95 to 4.14 ns
     - 195 ps
     - 138 ps
   * - 0.17 ns (``clkbuf_8``)
     - 21.7 mW
     - 3.72 to 4.43 ns
     - 707 ps
     - 139 ps
   * - 0.20 ns (``clkbuf_8``)
     - 20.7 mW
     - 3.77 to 4.06 ns
     - 290 ps
     - 155 ps, over the limit

An aim of 0.17 ns with the stock sizes was kept. Most of the tree's power
is the switching of the leaf nets, whose load the registers fix, so no aim
within the slew limit saves more than about 3 mW.

The first routed layout with the gating put the colorant SRAMs' clocks up
to 0.36 ns after the register mean, because each SRAM's gate belonged to
its colorant's region and stood by its enable, up to 1,500 um from the
macro. The gate now stays out of the region and is placed beside its
macro's clock pin after global placement.

Margins
~~~~~~~

The routed repair read about 25 ps more hold slack at ff than sign-off,
whose minimum wires it does not use: with the repair's margin of 0.12 ns,
sign-off read +0.098 ns, under the +0.10 ns that this job keeps. The
routed repair now aims at 0.16 ns.

Sign-off of the layout
~~~~~~~~~~~~~~~~~~~~~~

The whole sign-off of commit 2716d42 failed DRC on two faults of the
router, both new with this layout. At 28 set flops (``sdfstp``) the router
reached ``SET_B`` through its li1 port and dropped a contact beside the one
that the cell's layout holds there and its LEF leaves out; the two merged
into a contact 0.295 um long (ct.1_b). The flow now routes with a run-time
copy of the cell LEF that shows that contact as an obstruction
(``scripts/cell_lef.py``). The next layout then failed m4.7 at two places,
where the router had closed a ring of one net's met4 wires and via pads
around a hole of 0.19 um2. A least hole area in a copy of the technology
LEF did not stop it (four such holes remained), so that copy was dropped,
and the GDS merge now fills every hole under twice the kit's least hole
area with metal of the ring (five on met4 in the kept layout).

Attempts
--------

Power is sign-off's (``--only power,slack,clocks``, or the whole run where
named); setup is the worst at ss, hold the worst at ff, in either mode.
Register spread and insertion are ``make check-routed``'s at ss.

.. list-table::
   :header-rows: 1

   * - layout
     - power
     - SRAMs
     - flops
     - clock
     - logic
     - setup
     - hold
     - spread
   * - release 1.0
     - 163.55
     - 64.72
     - 44.83
     - 30.39
     - 23.61
     - +0.508
     - +0.128
     - 0.354
   * - gating, aim 0.17, power recovery at 0.6 ns
     - 137.92
     - 54.95
     - 35.82
     - 22.56
     - 24.60
     - +0.335
     - +0.103
     - not measured
   * - gating, aim 0.17
     - 138.02
     - 54.95
     - 35.82
     - 22.56
     - 24.68
     - +0.403
     - +0.098
     - not measured
   * - gating, aim 0.15
     - 139.93
     - 54.95
     - 35.82
     - 24.22
     - 24.94
     - +0.419
     - +0.092
     - not measured
   * - gating, aim 0.17, routed hold margin 0.16 (commit 2716d42)
     - 138.06
     - 54.95
     - 35.82
     - 22.56
     - 24.68
     - +0.403
     - +0.131
     - 0.467
   * - release 1.1 (commit bfead6c, clean clone)
     - 138.05
     - 54.95
     - 35.83
     - 22.56
     - 24.72
     - +0.408
     - +0.131
     - 0.464

SRAMs include the 45 mW added. Power recovery after the tree
(``repair_timing -recover_power`` keeping 0.6 ns of setup on estimates)
saved 0.1 mW and cost 0.07 ns of setup, so it was not kept: the logic that
remains is sized by setup repair on failing paths alone.

Register spread
---------------

The spread at ss stays open. By gated group, the routed arrivals of the
kept layout have their means between 4.16 ns (descreen, compare, camera
window, the free clock) and 4.46 ns (colorant 2), and the compare group
alone spans 4.04 to 4.24 ns. The tree builder balances these groups on its
own wire estimates, and after extraction they lie up to 0.3 ns apart. The
colorants' gates stood 300 to 470 um from the first buffer behind them,
which made their branches slow. Three attempts, each on a routed layout:

.. list-table::
   :header-rows: 1

   * - attempt
     - spread at ss
     - cost
   * - tree built on estimates that foretell extraction
     - 0.410 ns
     - insertion 4.78 to 5.19 ns, 0.7 ns more
   * - each gate at the centre of its registers before the tree
     - 0.538 ns
     - every group came earlier, but their means stayed 0.30 ns apart and
       the compare group spread from 3.86 to 4.12 ns
   * - the routed tree evened by the router's own round
     - 0.342 to 0.380 ns
     - setup at the flow's finish fell from +0.13 to +0.08 ns

None reaches 0.25 ns, and the last costs the setup margin that this job
keeps, so none was kept. Setup and hold pass at every corner and mode with
the spread as it is.

Release 1.1
-----------

``make signoff`` with ``--record`` on a clean clone of commit bfead6c
rebuilt both revisions in 71 minutes and gave ``SIGNOFF PASS hpv: 28
passed`` and ``SIGNOFF PASS hpv_eco: 29 passed`` (138.06 mW, setup
+0.410 ns, hold +0.131 ns, 35 cells added by sign-off's count). The make
call itself ended with an error, because two own checks fail as listed in
``signoff/pending``. An earlier clone of the same commit was spoiled by a
``make loop-slack BUILD=build/hpv_eco`` call made in it during the run,
which rebuilt the ECO's folder from the base RTL, and was discarded. From
the base's whole sign-off (``runs/power/release-1.1.txt`` has the full report):

.. code-block:: text

   sign-off power 138.05 mW: the table's 93.05 mW and 45.00 mW added for 9 SRAMs
   SRAMs                9.95   10.7%
   flip-flops          35.83   38.5%
   clock tree          22.25   23.9%
   clock gates          0.31    0.3%
   other logic         24.72   26.6%
   figures: synth_cells=48457 cell_area_um2=8.3351e+05 power_mw=138.05 setup_slack_ns=0.4076 hold_slack_ns=0.13149

.. list-table::
   :header-rows: 1

   * - group
     - release 1.0
     - release 1.1
   * - SRAMs, view's power
     - 19.72 mW
     - 9.95 mW
   * - flip-flops
     - 44.83 mW
     - 35.83 mW
   * - clock tree and gates
     - 30.39 mW
     - 22.56 mW
   * - other logic
     - 23.61 mW
     - 24.72 mW
   * - SRAMs, added
     - 45.00 mW
     - 45.00 mW
   * - total
     - 163.55 mW
     - 138.05 mW

The camera, reference and record FIFOs fell from 22.58 to 7.60 mW with
their share of the tree, and their entries' clocks now run in 6% (camera),
24% (reference) and 4% (record) of the cycles. Other logic rose by 1.1 mW:
the FIFOs' own fell by 1.2 mW with their enable multiplexers, while that
of the colorants, descreen and compare rose by 2.0 mW. That rise was not
analysed; the layout differs from release 1.0's throughout, and it has
236 hold cells where release 1.0 had 434.

Timing margins, by the same sign-off and the flow's extraction of the same
layout:

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.0
     - release 1.1
   * - setup at ss (sign-off)
     - +0.508 ns
     - +0.408 ns
   * - hold at ff (sign-off)
     - +0.128 ns
     - +0.131 ns
   * - clock-pin slew at tt (sign-off)
     - 109 ps
     - 121 ps
   * - core clock insertion at ss, ff
     - 4.69 to 5.04 ns, not recorded
     - 4.04 to 4.51, 1.47 to 1.62 ns
   * - register spread at ss, ff
     - 0.354, 0.112 ns
     - 0.464, 0.147 ns
   * - SRAM clocks from the register mean at ss
     - -0.052 to +0.089 ns
     - -0.156 to +0.080 ns
   * - clock-gate setup at ss, hold at ff (flow)
     - 
     - at least +4.1 ns and +0.55 ns on every gate
   * - K loop at ss (``make loop-slack``): in-row, lane to lane, in-row
       weight
     - +0.689, +0.564, +0.755 ns
     - +0.504, +0.567, +0.505 ns

The K lanes keep more than the 0.3 ns that the late change was planned
with, and by the colorant trial of loop step 08 the change needs none of
it. The late change on the new base added 36 cells by its own count (35 by
sign-off's), removed the 4 spare
ties, resized and moved none, rerouted 94 nets by its own count, and took
8 ps of the K in-row slack (+0.504 to +0.496 ns by the flow's extraction;
``make eco-loop-slack``).

