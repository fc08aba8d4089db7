Register clock spread and held reset trees
==========================================

On the layout of commit 9e49a8b the routed-layout check failed at ss
1.60 V 100 C: the ``core_clk`` register arrivals spread 0.557 ns against the
tree's skew aim of 0.25 ns. The core reset tree, built by place after global
placement, was rebuffered by every later repair to 451 buffers and 41 deep,
and the removal check of the reset synchronisers put hold cells on the reset
pins. This run evens out the clock tree on estimates that foretell
extraction, holds the reset trees and drops the synchronisers' removal
check. Unless a figure names another layout, it comes from commit 2dd7a7f
built by ``make gds``.

Register clock spread
---------------------

The tree builder balances the gated groups against the ungated registers on
the plain wire values of the platform. These underrate the clock wires in the
dense colorant clusters. Timed on estimates that foretell extraction, the
base layout's registers spread 0.477 ns (3.872 to 4.349 ns), close to the
0.557 ns of its extracted wires, while on the plain estimates the same tree
spreads 0.31 ns. Colorant 3's registers move from 3.91 to 4.02 ns on plain
estimates to 4.16 to 4.38 ns once extracted, the reference store's by 0.01 to
0.04 ns. The spread between the groups is therefore set at the clock tree
stage, and grows once the wires are real.

The clock tree stage now evens out the standing tree by skew alone, with the
same 0.25 ns bound, on estimates that foretell extraction, and then returns
to the plain estimates for its repairs. Two steps follow it on the same
estimates. The clock cells on each SRAM's own branch are sized up until its
``clk0`` lies within 0.1 ns of the register mean (``sram_clock_offset``),
since the evened tree left two SRAM pins 0.32 and 0.40 ns late. Every clock
cell whose net breaks the later repairs' slew aim of 0.4 ns is sized up,
since the evened tree drove long inner nets with small cells and sign-off
read clock pins up to 0.583 ns.

On the base placement (commit da8a9af) the evened tree brought the groups
level with the ungated registers and the spread down to 0.343 ns, with the
rest inside the colorant groups:

.. code-block:: text

   routed: core_clk at ss_100C_1v60, 12778 register clock pins, insertion 4.036 to 4.379 ns, mean 4.138, skew 0.343 ns
   check: FAIL core_clk: arrivals spread 0.343 ns, over 0.250
   check: FAIL u_colorant_0.u_err_store.u_sram.u_macro/clk0 arrives +0.276 ns from the register mean, bound 0.250

With the held reset trees the placement changes, and on it the builder's
own tree is three levels deeper (path depth 12 to 14, was 9 to 11) with a
latency of 4.01 to 4.38 ns and 372 ps of skew by its own count (281 ps
before). The latest registers are colorant 1's, behind long branches of its
gate. Held without the sizing, the trees gave the builder a tree of 546 ps
by its own count, so its result moves widely with small changes of the
placement. The same flow with the clock tree stage of 9e49a8b spreads
0.873 ns at ss and 0.258 ns at ff, so both corners fail. With the evened
tree:

.. code-block:: text

   routed: core_clk at ss_100C_1v60, 12778 register clock pins, insertion 4.428 to 5.147 ns, mean 4.616, skew 0.719 ns
   check: FAIL core_clk: arrivals spread 0.719 ns, over 0.250
   routed: core_clk at ff_n40C_1v95, 12778 register clock pins, insertion 1.583 to 1.787 ns, mean 1.661, skew 0.205 ns
   check: routed layout passes

The check still fails at ss. The mean arrival is 4.616 ns at ss, against
4.030 ns before and 4.487 ns without the evened tree, which costs setup slack
through the derates. The spread left is within the groups (colorant 1 spreads
0.473 ns, colorant 0 0.270 ns), which no shift of a whole group removes.

Reset trees
-----------

After the placement repair the reset trees are sized for their own slew and
load and held with ``dont_touch`` on their buffers and nets. The sizing runs
leaves first on estimates that foretell extraction, aiming at the later
repairs' slew margin (0.4 ns). Capacitance is not sized for, and sign-off
finds no pin over its limit. Sized on the plain
estimates, the core tree read 0.39 ns at placement and up to 0.62 ns on
extracted wires, since no later repair may mend it. The route stage
therefore sizes the held cells again on the global routes (11 cells in this
layout), and the worst slew on a held net is 0.415 ns at ss once extracted.
The bypass mux is sized with its tree. The repairs of the later stages and
the routing hooks leave the held cells and nets as they are: the core tree
has the same 294 buffers after the clock tree, route and eco stages.

The removal check on the synchronisers' own reset pins asked for two
``dlygate4sd3_1`` cells ahead of each core synchroniser flop on ``rst_n``
(0.97 to 1.03 ns each at ss) and one on ``ahb_hresetn`` ahead of its port
buffer, so in the fabric reset path. A synchroniser resolves its own
release: a first stage that goes metastable is given a cycle by the second,
whose D still holds the first stage's reset value as it is released. The
functional constraints drop the removal check on those four pins alone
(``set_false_path -hold`` from ``rst_n`` and ``ahb_hresetn`` to
``u_core_reset.stage*/RESET_B`` and ``u_fabric_reset.stage*/RESET_B``), and
their recovery is still timed. The shift constraints already drop the hold
relation of both reset ports. No hold cell is left on either port.

Results
-------

.. list-table::
   :header-rows: 1

   * - figure
     - 9e49a8b
     - 2dd7a7f
   * - ``core_clk`` register arrivals, ss
     - 3.820 to 4.377 ns, spread 0.557 ns
     - 4.428 to 5.147 ns, spread 0.719 ns
   * - ``core_clk`` register arrivals, ff
     - 1.387 to 1.559 ns, spread 0.173 ns
     - 1.583 to 1.787 ns, spread 0.205 ns
   * - SRAM ``clk0`` from the register mean, ss and ff
     - -0.032 to +0.200 ns, -0.042 to +0.051 ns
     - -0.013 to +0.069 ns, -0.029 to +0.017 ns
   * - core reset tree after placement
     - 294 buffers, 11 deep
     - 294 buffers, 11 deep
   * - core reset tree in the final layout
     - 451 buffers, 41 deep
     - 294 buffers, 11 deep
   * - hold cells on the reset ports
     - 4 on ``rst_n``, 1 on ``ahb_hresetn``
     - none
   * - recovery, function, ss
     - +0.782 ns
     - +5.380 ns (``rst_n`` to ``u_core_reset.stage1``)
   * - removal, function, ss
     - +0.476 ns
     - +0.513 ns
   * - removal, function, ff
     - +0.168 ns
     - +0.164 ns
   * - recovery, shift, ss
     - +1.662 ns
     - +7.210 ns
   * - recovery, shift, ff
     - +8.296 ns
     - +10.471 ns
   * - setup WNS, all modes and corners
     - +0.289 ns
     - +0.048 ns
   * - hold WNS, all modes and corners
     - +0.138 ns
     - +0.113 ns

The recovery and removal figures and WNS are sign-off's. In shift mode the
reset ports carry no hold relation, so no removal is timed there. The worst
recovery in function now ends at the core synchroniser, and every path of
the core tree has more. In shift mode the recovery slack is that of the
12.2 ns bound on the reset ports' delay.

The figures of 9e49a8b are those of its whole sign-off and ``make
check-routed``. The flow of that commit, run again on the present synthesis
netlist, gives the same arrivals (0.557 ns at ss, 0.173 ns at ff). On the
base placement, the evened tree alone (commit da8a9af) passed the slack
check with setup at +0.197 ns and hold at +0.130 ns.

Final runs
----------

On commit 2dd7a7f:

.. code-block:: text

   make gds (the last build; run again, it had nothing to do)
   gds: 646 pin shapes copied to drawing
   gds: wrote build/hpv/gds/hpv_top.gds

   make check-routed
   check: FAIL core_clk: arrivals spread 0.719 ns, over 0.250
   check: routed layout passes

   signoff run signoff/hpv.toml --only slack,electrical,clocks,exceptions,crossings --out build/signoff/clock-check
   PASS  crossings    7 of 7 items passed, 80 s
   PASS  electrical   19 of 19 items passed, 283 s
   PASS  slack        45 of 45 items passed, 284 s
   PASS  exceptions   3 of 3 items passed, 472 s
   PASS  clocks       16 of 16 items passed, 472 s
   figures: period_ns=12.2 setup_slack_ns=0.047548 hold_slack_ns=0.1133 exceptions=11 excepted_endpoints=9948 max_delays_ns=12.2
   SIGNOFF PARTIAL hpv (not signed off): 5 passed; not run: ...

Open and unchecked
------------------

- ``make check-routed`` fails at ss with 0.719 ns, more than the 0.557 ns
  of 9e49a8b. The builder's own tree changed with the placement of the held
  reset trees, and what in the placement makes it deeper is not known.
- Setup keeps 0.048 ns at ss, against 0.289 ns before.
- Only the sign-off groups above ran. The whole sign-off, the record check
  (11 exceptions over 9,948 endpoints, were 10 over 9,944) and the rest of ``make ci`` did
  not run on this layout. ``make ci-flow`` passes, with the equivalence
  proof of its placed netlist, and on the routed netlist of 2dd7a7f:

  .. code-block:: text

     reset-sim: PASS netlist PASS 319 core cycles, none of 9 outputs unknown, RTL PASS 319 core cycles, none of 9 outputs unknown (0 s)
     scan-sim: PASS chains of 1597, 1597, 1597, 1598, 1597, 1597, 1597, 1598, 101 flops, 9 chains, 1854 shift cycles, 12879 flops compared (4 s)

Outcome on the combined base
----------------------------

On the base that also holds the new cluster regions and the lanes'
registered weights (run record 07), the evened tree moved the mean
insertion later and the setup worst down to -0.261 ns (flow extraction),
against +0.088 ns without it, while the spread stayed over the aim. The
evening and the two sizing passes that it needed were taken out again, so
the one attempt at the spread between the gated groups stands here as
tried and not kept. The held reset trees and the synchronisers' exception
stay. Sign-off's constrained check then failed both reset ports as timed
for setup against a clock with their hold cut, so the functional
constraints now bound them as asynchronous inputs into their own
synchronisers (``set_max_delay 12.2 -ignore_clock_latency`` to the four
reset pins, with no hold relation there), as the shift constraints already
did for every register.
