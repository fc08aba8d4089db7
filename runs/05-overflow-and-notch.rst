Global route overflow and the notch markers
===========================================

The layout of commit 9e49a8b was detailed-routed over a global route that
overflowed by 4,986 tracks, and detailed routing left 132 markers where the
camera pins meet the notch. This run finds the cause of both. The overflow
is mended in the floorplan, the placement and the layer assignment, down to
5 tracks, and the layout passes the slack, electrical, clocks and routing
checks of sign-off. The markers are explained, but the one fix that clears
them without breaking sign-off changes the pins' shapes, so it has not been
made. The outline, the pins and the SRAM placement are unchanged. Unless a
row says otherwise, the figures come from ``make gds`` on commit 1bca306.

Overflow
--------

Nearly all of the overflow lay in the band of the colorant clusters under
the notch's lower-left vertex: horizontal edges in two columns at the outer
ends of the cluster row (x 900 to 950 um and 1,930 to 2,020 um), and
vertical edges along its lower edge (y 1,250 to 1,310 um). Inside the
regions the cells filled only 26 to 33% of the area. The regions were built
from the cell names, and synthesis names registers after the RTL but not
gates, so each region held its colorant's 545 registers and none of its
5,000 gates (35,000 of 51,500 um2). The placer keeps other cells out of a
region, so the lanes' logic lay around the regions and every lane path left
its region and came back. Of the 7,679 nets over the congested edges, 3,129
joined a colorant's registers to gates, 126 to 186 um long on average.

Each region now holds the colorant's registers and every gate in their
fan-in that feeds no other colorant (two gates feed more than one), about
51,000 um2 a colorant, and the placement density went from 0.50 to 0.45.
The camera pins' start and the error stores' slots, which had followed the
region size, are now fixed figures of the floorplan.

The layer assignment moved transport and loop nets to met3 to met5 and kept
a batch while the total overflow grew by less than 2%. That total moves by
several tracks between routes of nearly the same nets, so the choice was
noise. The nets now go to met4 and met5 in the order of the reference's
initial priority (0.001 times the length in um plus the number of sinks),
and a batch stays up while met4 and met5 take it without overflow, read
from the router's final table of each route. The scan enable and reset
trees reach the transport units and have the most sinks, and they are no
longer transport nets, since they came first and took met5's few tracks.

Three attempts were judged at placement and global route, on the routing
stage's own capacities:

.. list-table::
   :header-rows: 1

   * - attempt
     - overflow, tracks
   * - 1: regions with the lanes' gates, 360 um square (400 um for K),
       density 0.50
     - 7 with every net on met1 to met5, 4 after the layer assignment of
       the time
   * - 2: as 1, density 0.45 (0.40 was no better), layer assignment to met4
       and met5
     - 1 with every net on met1 to met5, 3 after the layer assignment, 3
       after the repair's incremental route
   * - 3: as 2, with the router's capacity adjustments given to the placer
     - 5 after the layer assignment and after the repair; the placer did
       not spread cells for them, and it was taken back

The second attempt's layout broke two sign-off checks, and the regions'
shape and gaps were changed for them:

.. list-table::
   :header-rows: 1

   * - regions
     - overflow after layers, after repair
     - sign-off
   * - 360 um square, 12 um apart (attempt 2)
     - 3, 3
     - clock pin slew at tt 158.72 ps on 14 pins, over 150
   * - 360 um square, 40 um apart
     - 7, 5
     - recovery in shift mode at ss -0.121 ns
   * - as above, row moved 80 um right
     - 3, 3
     - recovery in shift mode at ss -1.132 ns
   * - 250 x 500 um (280 x 500 um for K), 40 um apart, K where it was
     - 5, 2
     - slack, electrical, clocks and routing pass

In 12 um gaps the placer strung the row skew's ungated registers in lines
up to 380 um long, and one clock leaf along them drove 14 clock pins at
0.256 ns at ss. Three changes to the clock tree stage, a cap on the span
of a leaf, buffers on long clock wires and a cut of wide leaves after the
tree, made the tree deeper or were undone by the later repairs, and were
taken back. With the square regions K lay up to 420 um further left, and
the reset path in shift mode, which the repairs build of 35 to 45 buffers
in series, grew past its 12.2 ns bound. Regions 500 um deep keep K at 913
to 1,193 um across the core, as before.

The tracks left lie in two places: just under the lower edge of clusters
1 and 2, over the nets of the register bank's staging copies
(``u_regs.g_ink[*]``), which feed every lane of their colorant and enter
the regions across that edge, and at the upper end of colorant 2's region,
over the nets of its error store in the short arm. The tightest area is at
92% of what detailed routing can fill. Placing each colorant's staging
registers in its region is the next step, and has not been tried.

.. code-block:: text

   route: overflow met1 3, met2 0, met3 1, met4 0, met5 0, total 4 tracks with every net on met1 to met5
   route: 429 nets on met4-met5, overflow met1 2, met2 0, met3 3, met4 0, met5 0, total 5 tracks, global route and layers took 9 s
   [INFO GRT-9010] 2 gcell edges exceed the adjusted capacity by 2 tracks; all have free tracks.

Markers at the notch
--------------------

The floorplan of the polygon die stores obstructions over the notch on all
13 layers, flush with its edges. They are not written to the DEF, and the
flow's own obstructions, one met2 pitch (0.46 um) off the edges, lie inside
them. The camera pins end on the notch's lower edge, so each met2 pin
touches the flush obstruction, and the router counts a zero-area short.
Sign-off's export from the DEF builds the same flush obstructions, but its
checker does not count the touch, and 9e49a8b passed the routing check.
The track offset and the placement blockage play no part:

.. list-table::
   :header-rows: 1

   * - change, on the routed layout of 9e49a8b or in a new route
     - router
     - sign-off routing check
   * - none
     - 132 shorts
     - passes
   * - placement blockage removed
     - 132 shorts
     - not run
   * - pins moved 90 nm onto the met2 tracks
     - 132 shorts and 132 opens
     - not run
   * - pins 5 nm lower, or 5 nm shorter at the top
     - 132 met2 spacing
     - not run
   * - flush obstructions replaced by the flow's, met2 0.28 um off (commit
       76750d0)
     - 0
     - 266 met2 spacing markers

With met2 0.28 um off the edge, the router laid the pins' wires up to the
wide-metal spacing of the obstruction it saw, which sign-off, seeing the
flush one, counts as too close (``Metal Spacing/met2: cam_tdata[0] and
obstruction: at 2139.690 1577.465 um``), so commit acd089a took it back.
The router and sign-off agree only if the pins clear the flush obstruction
by met2's spacing to wide metal: each camera pin would keep its x and layer
and end 0.28 um below the notch edge (0.14 x 0.49 um, from 1,576.83 to
1,577.32 um in y). That was not made. The block's abstract covers every occupied layer with an
obstruction, so a pin set 0.28 um inside the edge would leave the chip
level a strip of obstruction to cross before it reaches the pin, which the
camera front end in the notch cannot do. The 132 markers are zero-area
touches of the pins with the edge they must reach. They stay, and the
sign-off routing and DRC checks, which read the same edge, pass.

.. code-block:: text

   [WARNING DRT-9950] 132 violations lie between ports or fixed metal and a notch of the die, which counts as an obstruction (first: cam_tdata[0]). No wire mends them.
   [WARNING DRT-9910] 132 violations are left after 8 rounds; this layout does not close.

Results
-------

Route-stage figures are the flow's own at ss 1.60 V 100 C (hold at both
corners), after the repair on the global route. Overflow is the routing
stage's global route after layer assignment, against its adjusted
capacities.

.. list-table::
   :header-rows: 1

   * - figure
     - 9e49a8b
     - 1bca306
   * - overflow met1
     - 1,940
     - 2
   * - overflow met2
     - 2,421
     - 0
   * - overflow met3
     - 457
     - 3
   * - overflow met4
     - 83
     - 0
   * - overflow met5
     - 85
     - 0
   * - overflow, total (every net on met1 to met5)
     - 4,986 (4,996)
     - 5 (4)
   * - overflow after the repair's incremental route
     - 4,871
     - 2
   * - route-stage WNS, TNS
     - -0.02 ns, -0.02 ns
     - +0.38 ns, 0.00 ns
   * - route-stage hold WNS
     - +0.12 ns
     - +0.12 ns
   * - detailed route markers
     - 132
     - 132
   * - standard-cell area (finish)
     - 877,558 um2
     - 821,943 um2
   * - K region at the end: cells, fill
     - 22,696 um2 (29%), 54,570 um2
     - 60,004 um2 (43%), 78,166 um2, about 62,000 sites
   * - setup and hold WNS, sign-off slack check
     - +0.289 ns, +0.138 ns
     - +0.409 ns, +0.131 ns
   * - register clock spread at ss and ff (``make check-routed``)
     - 0.557 ns, 0.173 ns
     - 0.358 ns, 0.115 ns

Sign-off and checks
-------------------

``make gds``, ``make check-routed`` and ``signoff run signoff/hpv.toml
--only slack,electrical,clocks,routing --out build/signoff/route-check`` on
the layout of commit 1bca306:

.. code-block:: text

   gds: wrote build/hpv/gds/hpv_top.gds
   routed: core_clk at ss_100C_1v60, 12778 register clock pins, insertion 4.004 to 4.363 ns, mean 4.158, skew 0.358 ns
   check: FAIL core_clk: arrivals spread 0.358 ns, over 0.250
   routed: core_clk at ff_n40C_1v95, 12778 register clock pins, insertion 1.457 to 1.572 ns, mean 1.519, skew 0.115 ns
   check: routed layout passes
   PASS  electrical   19 of 19 items passed, 307 s
   PASS  slack        45 of 45 items passed, 308 s
   PASS  clocks       16 of 16 items passed, 495 s
   PASS  routing      6 of 6 items passed, 600 s
   figures: wire_length_um=3.7407e+06 period_ns=12.2 setup_slack_ns=0.40889 hold_slack_ns=0.13135
   SIGNOFF PARTIAL hpv (not signed off): 4 passed; not run: lock, design, bench, coverage, ...

The register clock spread at ss still exceeds the tree's 0.25 ns aim, as
on 9e49a8b, and stays in ``signoff/pending``. DRC, LVS, IR drop, power, the
antenna and frozen checks, equivalence and the scan and reset simulations
were not run on this layout.

The layout of this run was not kept as it is. Merged with the held reset
trees and the lanes' registered weights (run records 06 and 07), the same
floorplan and layer assignment reach zero overflow after layer assignment;
run record 07 has the figures.
