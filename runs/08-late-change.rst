Late change: K in-row rounding on the routed base (draft)
=========================================================

The late change adds ``WEIGHT[3].RND`` to the signed-off layout without a
new placement. ``flow/late_change.tcl`` reads the base's final database and
parasitics, makes the netlist edits by query, places only the new cells,
routes only the nets whose pins changed, repairs slew, capacitance and hold
on those nets alone, fills and extracts both corners. ``make eco-layout``
runs it into ``build/hpv_eco``, which has the base's folder layout, and
``signoff/hpv_eco.toml`` judges the result against the patched RTL.

The figures below are to be taken again if the base is rebuilt from a later
``main``.

.. list-table::
   :header-rows: 1

   * - item
     - source
   * - base
     - ``main`` a647870 (spare ties, registered in-row weight, ties timed
       as switching), built by ``make finish``; the stage stamps of
       ``build/hpv`` match that commit's inputs
   * - patch
     - ``eco/rtl.patch`` of ``k-round-rtl`` 67d20ac
   * - stage
     - ``k-round-eco`` b1d5cf1 (the stage as run, rebased onto 5919dff), ``make eco-layout``

Netlist edits
-------------

Every object is found by register name or by connectivity. The stage
stops with ``late: FAIL`` when a register, net, tie or load it expects is
missing, or when a load would feed both sides of a split. On the base of
5f2929f, which has no spare ties, it stops at the first lane:
``late: FAIL lane 0 has 0 tie cells``.

.. list-table::
   :header-rows: 1

   * - place
     - edit
     - cells
   * - register bank
     - ``u_regs.weight_round$_DFF_PP0_`` (``sdfrtp_1``, the scan twin of
       the patched netlist's register) with D from the copy of
       ``req_wdata[7]`` nearest the K weight flops, CLK on their leaf net
       ``clknet_leaf_1__000596_``, their reset, and the scan enable and
       chain position of ``g_ink[3].weight_q[0]``
     - 1
   * - register bank
     - K ``wr[4]`` to the lanes becomes ``wr[4] | RND & |wr[3:0]``
       (``or4``, ``a21o``); 4 loads move, the read-back and scan loads stay
     - 2
   * - register bank
     - ``ack_rdata[7]`` takes ``old | RND & (req_addr == 0x168)``: the
       decode stands by the address flops, the ``a21o`` by the flop
     - 5
   * - each K lane
     - ``round`` and the decoded weight bit from ``weight_active[4:0]``
       in two-input stages (two ``nor2``, ``a21boi``, ``and3``); the tie's
       carry load moves to ``round``, the tie goes; the load of
       ``weight_active[4]`` ahead of the in-row weight register moves to
       the decoded bit, its own hold and scan loads stay
     - 16
   * - repair
     - slew and capacitance on the new nets, every other net held by
       ``dont_touch``: 72 slew misses and one capacitance miss in the first
       round, none in the second
     - 27

The stage's own count and sign-off's ``frozen`` figures agree:

.. code-block:: text

   late: cells added 51
   late: cells resized 0
   late: cells moved 0
   late: cells removed 7
   late: nets rerouted 132
   late: cells added, resized or moved 51 of 250

The seven removed cells are the four ties and three buffers left without
loads after the split. Sign-off counts 277 nets rerouted against the
stage's 132, since it also counts the neighbours that the router moved.
No antenna repair was needed (``late: antenna round 1, 0 nets over the
ratio``), and no hold end through the new cells came under the 0.12 ns
margin. The K lane cells and the repair buffers on K lane nets belong to
``cluster_3`` and lie inside its region, whose free sites fall from 44,008
to 43,863 (71.0% to 70.7%).

Timing
------

The stage reads the base on its own parasitics and the change on its own
extraction; sign-off's slack check ran on both layouts.

.. list-table::
   :header-rows: 1

   * - figure
     - base
     - late change
   * - setup at ss (stage)
     - +0.088 ns
     - +0.089 ns
   * - TNS at ss (stage)
     - 0
     - 0
   * - hold at ss (stage)
     - +0.447 ns
     - +0.447 ns
   * - setup at ff (stage)
     - +3.726 ns
     - +3.726 ns
   * - hold at ff (stage)
     - +0.141 ns
     - +0.141 ns
   * - setup at ss (sign-off, function)
     - +0.212 ns
     - +0.213 ns
   * - hold at ff (sign-off, function)
     - +0.130 ns
     - +0.130 ns
   * - K in-row loop at ss (own error to own error and level)
     - +0.109 ns
     - +0.105 ns
   * - K in-row weight at ss (in-row weight register to own error and
       level)
     - +0.099 ns
     - +0.103 ns
   * - through the new cells at ss, setup and hold
     - 
     - +0.471 ns, +0.881 ns
   * - through the new cells at ff, setup and hold
     - 
     - +8.357 ns, +0.230 ns

``make loop-slack`` gives the K lanes' in-row slack lane by lane:

.. list-table::
   :header-rows: 1

   * - K lane
     - base
     - late change
   * - 0
     - +0.109 ns
     - +0.105 ns
   * - 1
     - +0.177 ns
     - +0.182 ns
   * - 2
     - +0.276 ns
     - +0.271 ns
   * - 3
     - +0.375 ns
     - +0.367 ns

The decode sits ahead of the in-row weight register, so the loop itself
carries only the carry's ``round`` input, which arrives from the active
table early in the cycle.

On the base of main 5919dff
---------------------------

The cluster regions of 5919dff move the placement, and its base misses
setup by itself: sign-off reads -0.380 ns at ss (42 ends, in colorants 1
and 2), and the K lanes' loop report shows -0.393 ns lane to lane in K lane
1 and -0.042 ns on the in-row weight of K lane 2. The stage ran on that
base too (``k-round-eco`` 5f57b80, after it lifted the reset tree's
``dont_touch`` for the new flop's reset pin):

.. code-block:: text

   late: cells added 43
   late: cells removed 7
   late: cells added, resized or moved 43 of 250
   late: before ss_100C_1v60 setup -0.609 ns, tns -23.754 ns, hold 0.560 ns
   late: after ss_100C_1v60 setup -0.609 ns, tns -23.889 ns, hold 0.560 ns
   late: after ss_100C_1v60 through the new cells setup 0.964 ns, hold 0.965 ns

Sign-off's slack is -0.380 ns at ss before and after. The K lanes lose 3
to 11 ps (K lane 1: in-row +0.070 to +0.059 ns, lane to lane -0.393 to
-0.404 ns). The proof is EQUIVALENT, scan and reset simulation pass,
``check-macros`` passes, and frozen, placement, routing and antenna pass
(43 cells added, 104 nets rerouted). The routed-layout check still fails on
the core clock spread at ss (0.420 ns).

Spare carry left constant
-------------------------

A first scratch base, built before the ties were timed as switching,
showed why that step matters. The tie's output is a constant to synthesis
and to every timer, so the carry path from product bit 3 through a ripple of
full adders was never timed. Made live by the change, it took the K in-row
loop from 0.000 to -2.727 ns at ss (design -3.304 ns), through five
``fa`` ``COUT`` stages. The base step's ``set_case_analysis rising`` on
the ties' outputs removed this. The patch drops that line from
``constraints/func.sdc``, since the ties are gone after the change, and the
stage times the change with the patched constraints.

Checks
------

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - ``make eco-equiv``, the layout's netlist against the patched RTL
     - EQUIVALENT; the base's netlist against the same RTL is
       NOT-EQUIVALENT
   * - ``make eco-checks``: scan shift and four-state reset on the routed
       netlist
     - PASS, 12,948 flops on 9 chains, one more than the base
   * - ``make eco-checks``: routed-layout check
     - FAIL at ss on the core clock spread, 0.917 ns against 0.916 ns on
       the base (the base's open item); PASS at ff
   * - ``make check-macros`` and ``check-macros-faults``
     - PASS, and FAIL on the copy with one SRAM moved by a site
   * - ``signoff run signoff/hpv_eco.toml --only
       frozen,goals,placement,routing,antenna,slack``
     - frozen, placement, routing, antenna and slack PASS;
       ``late_change_cells`` = 51 of 250; goals ERROR on
       ``bench_band_cycles``, which only the bench measures
   * - ``signoff run signoff/hpv_eco.toml --only
       crossings,sdc,constrained,exceptions,clocks``
     - PASS, 7, 23, 19, 3 and 16 items
   * - ``signoff run signoff/hpv.toml --only lock`` and ``--only
       crossings``, with the entries moved to ``signoff/hpv.common.toml``
     - PASS

Not checked
-----------

- The whole sign-off of the late change, and its bench, gatesim, drc, lvs,
  electrical, grid, ir and power checks.
- The hold and antenna repairs of the stage, which this change did not
  need.
- The hand-off views read the project's ``constraints/func.sdc``, not the
  patched copy.
