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
08 recorded. The cause was not traced: the RTL of the lane and colorant is
the same text, and the proofs above hold on it.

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
