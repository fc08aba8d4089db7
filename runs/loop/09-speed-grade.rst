Loop step 09: the K loop at 11.1 ns
===================================

The 90 MHz grade (level ``hpv_90``) keeps the loop of step 08 unchanged:
its lane and colorant RTL are those of ``eco/rtl.patch``, and the grade's
own patch (``grade90/clock.patch``) touches only the constraints and the
core clock's period. This step measures that loop at the grade's period
and records why no restructuring followed.

The colorant was built as in every earlier step, with
``tools/lane_equiv.sh timing`` on a copy of the committed tree with
``eco/counts.patch``, ``eco/rtl.patch``, ``eco/bench.patch`` and
``grade90/clock.patch`` applied, for the K colorant (``IN_ROW_CARRY=1``),
at ``PERIOD=11.1`` and at ``PERIOD=8.0`` (runs ``t9-11.1`` and ``t9-8.0``).

.. list-table::
   :header-rows: 1

   * - figure
     - step 08, K
     - step 09, K
   * - proof against the golden lane
     - equivalent, from the reset, in three steps (golden with
       ``ROUNDING = 1``)
     - the same three proofs on the grade's sources (``make
       g90-lane-equiv``): equivalent, in 16, 3 and 22 s
   * - loop slack at the grade's period
     - 2.270 ns at 12.2 ns
     - 1.827 ns at 11.1 ns (arrival 8.590 ns)
   * - loop arrival at 8.0 ns
     - 6.895 ns
     - 6.818 ns
   * - colorant cells at the grade's period
     - 5,676 (589 registers) at 12.2 ns
     - 6,308 (609 registers) at 11.1 ns

The register count of the step 09 build is 20 above the figure that step
08 recorded, and both are right for the RTL they built. Step 08 was built
on commit ad2aabf, before the lanes registered their up-right weight
(commit 6b416a4, step 07), and the grade's lanes have ``up_right_weight``,
five flip-flops in each of the four lanes. Built again, step 08's sources
give 5,676 cells with 589 registers at 12.2 ns, and the grade's sources
6,063 cells at 12.2 ns and 6,308 at 11.1 ns, with 609 registers. The
registers of the two netlists differ by the four lanes'
``gen_slot[0].up_right_weight[4:0]`` alone. Both counts are of the colorant
synthesized alone with every register kept, before scan. In the block's
netlists ``u_colorant_3`` holds 576 flip-flops at every level, synthesized
and routed, since the block's synthesis leaves out 15 ``stage_tag`` and 18
``level_tag_q`` bits of the colorant.

The worst loop path at 11.1 ns::

   Startpoint: gen_four_rows.gen_lane[1].u_lane.error_q[0][1]$_DFFE_PP_
   Endpoint: gen_four_rows.gen_lane[1].u_lane.error_q[0][4]$_DFFE_PP_
                                        8.590   data arrival time
                                        1.827   slack (MET)

Why the loop stays
------------------

Placed and routed in the block, every loop group meets 11.1 ns with room
(run record 12). At placement the worst loop group, K lane to lane, had
+0.257 ns, with 8.807 ns of logic and 1.223 ns added by placement, and the
worst group of all was the K pre-stage at +0.230 ns. The routed layout
met sign-off's setup at +0.456 ns. A restructured loop would need its own
proofs and a new placement for no slack that the grade lacks, so the golden
loop, the lane of step 08 and its proofs stand for the grade unchanged, and
no retiming of the pre-stage was made either.
