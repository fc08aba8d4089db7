Loop step 00: the plain loop
============================

The first lane is the plain loop of the specification, kept unchanged as
``hpv_ed_lane_golden``. Its pre-stage registers the pixel plus the two
row-above terms that come from registers (``base``), the tag and the delayed
row-above error. The loop stage multiplies the in-row error and the up-right
error by their weights, adds them to ``base``, counts the thresholds reached,
selects the drop value, subtracts it and saturates. ``hpv_ed_lane`` starts as
the same arithmetic, with the per-slot registers that the two-row setting
needs.

Method
------

Every step is measured the same way. The colorant is synthesized alone at
ss_100C_1v60 with the technology LEF, registers kept as written and every
port 2.0 ns from its register (``tools/lane_equiv.sh timing``). OpenSTA then
times it with a 5% derate (0.95 early, 1.05 late), 0.35 ns uncertainty, ideal
clocks and no wire parasitics. The loop path runs from a lane's error register
to its own error register or to that of the lane below. Two figures are kept:

- the loop slack of the build at 12.2 ns, which is what the flow would get
  before placement (synthesis spends spare time on area, so this figure moves
  by a few tenths between builds of equal logic);
- the loop arrival time of a build at an 8.0 ns clock, which shows the depth
  of the loop itself.

The register cells here are plain flip-flops. The scan flip-flops that the
layout swaps in have a setup of about 0.47 ns against 0.29 ns, so about
0.2 ns comes off every slack below. The budget is a slack of at least 0.3 ns
on the K lanes after routing, with about 1 ns of the cycle left for wires.

Equivalence is proved by ``tools/lane_equiv.sh equiv``, the golden lane's RTL
against the synthesized netlist of ``hpv_ed_lane``, with registers free.

Results
-------

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - proof against the golden lane
     - equivalent (from any power-up)
   * - unit bench, 9 cases, both rows-in-flight settings
     - 9 passed, 0 failed
   * - loop arrival at 12.2 ns
     - 9.375 ns
   * - loop slack at 12.2 ns
     - 2.187 ns
   * - loop arrival at 8.0 ns
     - 7.952 ns
   * - colorant cells at 12.2 ns
     - 5,589 (569 registers)

The worst path at 12.2 ns::

   Startpoint: gen_four_rows.gen_lane[2].u_lane.error_q[0][1]$_DFFE_PP_
   Endpoint: gen_four_rows.gen_lane[2].u_lane.error_q[0][5]$_DFFE_PP_
                                        9.375   data arrival time
                              -0.288   11.562   library setup time
                                        2.187   slack (MET)

The plain loop already meets the cycle before wires, well inside the 13 ns
that the plan feared, because synthesis merges the products and the sum into
one tree. The restructuring steps therefore aim at the margin that placement
and the late change will need.

The unit bench was shown to fail once on a deliberately wrong input: with
``+wrong=3000`` one pixel bit of row 0 is flipped on its way to the colorant
and not in the model, and the run ends with six level mismatches and
``LANE FAIL`` (``make -C tests/lane wrong`` repeats it). A copy of the
error-row store that drops a deferred read was also caught, by three of six
seeds.

Placed loop slack is recorded from the full flow.
