Loop step 07: a spare carry input and a registered in-row weight
================================================================

The late change adds bit 3 of the in-row product to the in-row term of the
K lanes. It has to be made as an ECO of at most 250 instances on the routed
layout, and the loop logic of one lane is about a thousand cells, so the
loop cannot be built again then. The K lanes therefore carry the input now.
With ``IN_ROW_CARRY = 1`` a lane adds ``carry = spare & in_row_product[3]``
into the least significant column of its seven three-input sums (three
compares and four residuals), as one more input. ``spare`` is the low output
of a tie cell in ``hpv_spare_tie``, which synthesis keeps under
``dont_touch`` together with the gate and the sums' extra input. The change
then replaces that tie in each lane by the rounding decode. Only
``u_colorant_3`` sets the parameter.

A tie's output is a constant to the timer, so the first build (commit
db22c3d) left every path through the carry untimed, and synthesis put the
carry wherever it cost least area. With the ties made switching in a copy of
that netlist, the K loop arrived at 10.92 ns in the colorant alone and at
12.71 ns in the full synthesis, a slack of -1.16 ns before any wire. The
constraints now set case analysis ``rising`` on the ties' outputs
(``constraints/func.sdc``, and the lane script's own builds). The timer then
treats the carry as a switching signal, synthesis builds its paths like the
others, and the layout and sign-off time them, so the routed slack of the
base already includes the carry. Each timing run warns once for each of the
four pins that the case value differs from the propagated constant.

The rounding decode must also reach the in-row weight. On the signed-off
layout the column-0 clear (``stage_tag[3]`` through the weight multiplexer
into the multiplier) was the block's worst setup path at +0.113 ns, and the
K lanes' in-row weight paths had +0.16 to +0.54 ns, so no decode fits on that
side of the multiplier. Every lane now registers its in-row weight with the
clear ahead of the register (``in_row_weight``, one per slot, loaded on each
advance), and the multiplier takes the weight straight from it. This is
exact because a table is only loaded with column 0, where the weight is
cleared anyway, so the active weight from before the load serves. The reset
value is the reset table's weight of 7. The change's decode goes before this
register, off the loop.

Results
-------

The colorant figures come from ``tools/lane_equiv.sh timing`` on commit
447f835 (runs ``t7-*``), with ``LANE_PARAMS=IN_ROW_CARRY=1`` for K, by the
method of step 00. The proofs were built without the synthesis rewrites
that are hardest to prove, since the K lane's proof did not end within its
30 minutes otherwise.

.. list-table::
   :header-rows: 1

   * - figure
     - step 06
     - step 07, C, M and Y
     - step 07, K
   * - proof against the golden lane, from the reset and from any power-up
     - equivalent
     - equivalent
     - equivalent
   * - unit bench, 9 cases, both rows-in-flight settings
     - 9 passed
     - 9 passed
     - 9 passed
   * - loop arrival at 12.2 ns
     - 9.075 ns
     - 9.196 ns
     - 9.032 ns
   * - loop slack at 12.2 ns
     - 2.482 ns
     - 2.319 ns
     - 2.483 ns
   * - loop arrival at 8.0 ns
     - 6.978 ns
     - 7.330 ns
     - 6.900 ns
   * - colorant cells at 12.2 ns
     - 5,224 (569 registers)
     - 5,429 (589 registers)
     - 5,846 (589 registers)

The worst loop path of the K colorant at 12.2 ns::

   Startpoint: gen_four_rows.gen_lane[1].u_lane.error_q[0][3]$_DFFE_PP_
   Endpoint: gen_four_rows.gen_lane[1].u_lane.error_q[0][0]$_DFFE_PP_
                                        9.032   data arrival time
                              -0.334   11.516   library setup time
                                        2.483   slack (MET)

The worst path through a carry gate arrives at 8.71 ns. The builds at
8.0 ns miss that clock by about 1 ns on their port paths, so their loop
figures move by a few tenths between builds of equal depth (the colorant
without the carry came out 0.43 ns deeper than the K colorant). With the
scan flip-flops' 0.2 ns and the 0.3 ns reserve, about 1.5 ns is left for
wires.

The paths from the table registers now end at the same depth as the loop:
from ``in_row_weight`` the worst reaches 9.23 ns in the K colorant and
9.40 ns in the other. The worst of them start at the up-right side,
``stage_tag[0]`` (the last-column clear) at 9.34 and 9.61 ns and the
up-right weight at 9.41 and 9.63 ns, which this step leaves as it was.

The full synthesis (``make synth``, commit 447f835) has 51,353 cells against
the base's 51,548 (commit 9e49a8b), 12,947 registers against 12,879 (80 new
weight bits, while 12 ``stage_tag[3]`` bits of rows 0 to 2 that only the
clear read are gone), and 574,137 um2 of cell area against 571,143 um2. Each
of ``u_colorant_3``'s four lanes keeps its tie cell, and the tie's output
reaches the lane's eight error and two level registers through 206 to 292
cells. The netlist is equivalent to the RTL (``make equiv``), and the whole
testbench passes (``signoff run signoff/hpv.toml --only design,bench``: 16 of
16 bench runs, 2,049 cycles a band).

The checks were seen to fail on wrong lanes. With the spare taken from the
tie's high output, the unit bench of the K colorant reports level
mismatches from the first band. A K lane with the spare inverted, and a lane
whose in-row weight register skips the column-0 clear, are both not
equivalent to the golden lane, and the unit bench fails on the second.

Registered up-right weight
--------------------------

The first layout with this step (regions of run record 05, held reset trees
of run record 06) missed setup at 101 endpoints, worst -0.525 ns with the
flow's extraction at ss. Half of them started at the up-right side, as the
colorant builds foretold: 50 at ``stage_tag`` (the last-column clear) or at
``weight_active[9:5]``. The up-right weight now has its own register with
the clear ahead of it, ``up_right_weight``, loaded on every advance like
``in_row_weight``. A table load comes with column 0, which is never the last
column, so the register takes the staging bus on a load beat. After every
advance it therefore equals ``stage_tag[0] ? 0 : weight_active[9:5]``, and
its reset value is the reset table's 3 (commit 6b416a4, in every lane).

Both lanes were proved again against the golden lane from the reset
(``tools/lane_equiv.sh equiv``, runs ``uw-cmy`` and ``uw-k`` with
``IN_ROW_CARRY=1``): equivalent. The unit bench passes 9 of 9, and the whole
testbench 16 of 16 runs (``--only design,bench``, 2,049 cycles a band).

Routed loop slack
-----------------

``make loop-slack`` on the layout of commit 5d359fe, with the flow's
extraction at ss 1.60 V 100 C (worst of each lane's paths into its error
and level registers):

.. list-table::
   :header-rows: 1

   * - colorant
     - in-row
     - lane to lane
     - from the in-row weight
   * - C
     - +0.801 ns
     - +0.776 ns
     - +0.779 ns
   * - M
     - +0.674 ns
     - +0.712 ns
     - +0.631 ns
   * - Y
     - +0.591 ns
     - +0.556 ns
     - +0.609 ns
   * - K
     - +0.689 ns
     - +0.564 ns
     - +0.755 ns

The K region (``cluster_3``) has 111,264 placement sites, of which 61,652
(55.4%) hold no cell other than fill.
