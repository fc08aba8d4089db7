Reset trees, slews on extracted wires and RTL freeze
====================================================

On the layout of commit e865502 (the grid fed at every strap end) the slack
check failed on the core reset and the electrical check on six slews. This
run reads those paths, mends both, freezes the RTL and runs the whole
sign-off on the result.

Reset recovery
--------------

The core reset left synthesis as one ``buf_6`` behind the synchroniser's
bypass multiplexer, driving all 3,509 asynchronous set and reset pins of the
core domain. Slew repair at placement turned that net into a chain: in the
worst recovery path, 34 buffers stand in series between the multiplexer and
the ``SET_B`` pin, most of them with a fanout of one, and the path from the
multiplexer to the pin took 8.4 ns at ss. In shift mode the same chain
follows ``rst_n``, behind two hold cells that the removal check of the
synchroniser's first stage asks for in function, and its delay exceeded the
12.2 ns bound on reset paths:

.. code-block:: text

   fail recovery/func/ss_100C_1v60: -0.020611 ns (at least 0), u_core_reset.stage2$_DFF_PN0_/Q to ...thresh_active[23]$_DFFE_PP1P_/SET_B
   fail recovery/shift/ss_100C_1v60: -1.1135 ns (at least 0), rst_n to ...thresh_active[23]$_DFFE_PP1P_/SET_B; 15 of 3499 endpoints miss
   fail setup/shift/ss_100C_1v60: -0.95202 ns (at least 0), rst_n to load_slew37893/X; 2 of 26177 endpoints miss

After global placement the placement stage now removes the synthesis
buffers behind each reset synchroniser and builds a tree clustered by place,
as for the scan enable: ``buf_4`` leaves of at most 20 pins, ``buf_12``
above them. The core tree has two levels over 3,509 pins, and the fabric
reset's 11 pins stay on the multiplexer.

The repairs after the tree still buffer its nets. Counted from the
multiplexer, 4 to 11 buffers lead to each core reset pin after placement
and up to 41 after the eco stage, because slew repair lays repeaters along
the trunk nets and the setup repair of the clock tree stage rebuffers them.
The recovery margins are nevertheless positive, and the worst shift path
now arrives at 10.84 ns, against 13.65 ns before. A trunk of fanout four (``buf_16``, four trunk
levels) was tried in a separate build from the same commit: the repair at
the clock tree stage removed and re-inserted buffers on it all the same,
and the margins moved in opposite directions (by the flow's own timing at
ss: function +1.68 ns, shift +0.75 ns, against +0.91 and +1.67 ns with the
trunk of 20). It was not kept. A tree that the repairs may not touch is the
remaining step, and has not been tried.

Slews on extracted wires
------------------------

Two causes left pins over the 0.5 ns slew limit after the eco stage:

- The repair on extracted wires ran without the slew and capacitance margins
  of the earlier stages, so it repaired to the limit itself, and sign-off's
  extraction read up to 6% more. It now gets the 20% slew and 10%
  capacitance margins.
- The eco stage timed with ``dft_scan_en`` held at 0 by the functional
  constraints, so the scan enable tree carried no transition and its slews
  were not seen (the sign-off check reads them: seven pins up to 0.6126 ns
  once the reset tree had moved the placement). The stage now makes a
  second pass with the scan enable free, as the clock tree and routing
  stages do for slew and hold. Its setup repair rounds are undone by the
  repair itself, since with the enable free the paths into the fabric
  domain read -2.08 ns; only the limit repair is kept.

Own checks on the routed netlist
--------------------------------

The scan shift simulation had run on placed netlists only. On the routed
netlist the chain trace stopped at a ``clkdlybuf4s50`` hold cell, and took
the inverting ``bufinv_8`` and ``bufinv_16`` (168 in the layout) for plain
buffers, which gave chain 5 the wrong parity and 1,934 mismatches. With
both read right, ``scan-sim`` and ``reset-sim`` pass on the routed netlist
of commit 9e49a8b, and ``check-faults`` still fails every broken copy.
``check-routed`` (new) reads the clock arrivals and utilization of the
routed layout.

RTL freeze
----------

The outline is fixed in the flow's settings at the derived figures (core
box 3,423.32 x 2,611.20 um, short arm 1,729.14 um, 46.01% over the L), so
the late change keeps it. The rebuilt floorplan is the same as the derived
one.

Results
-------

.. list-table::
   :header-rows: 1

   * - figure
     - e865502
     - 9e49a8b
   * - recovery, function, ss (sign-off)
     - -0.021 ns
     - +0.78 ns
   * - recovery, shift, ss (sign-off)
     - -1.1135 ns
     - +1.66 ns
   * - setup WNS, all modes and corners (sign-off)
     - -1.1135 ns
     - +0.289 ns
   * - hold WNS, all modes and corners (sign-off)
     - +0.137 ns
     - +0.138 ns
   * - slew, pins over 0.5 ns at ss
     - 6
     - 0
   * - scan shift simulation, routed netlist
     - not run
     - PASS, 9 chains, 12,879 flops

Whole sign-off
--------------

The layout of commit 9e49a8b was built by ``make gds`` and signed off
with ``signoff run signoff/hpv.toml -j 8 --record`` (36 minutes,
most of it DRC and LVS):

.. code-block:: text

   PASS  slack        45 of 45 items passed, 389 s
   PASS  electrical   19 of 19 items passed, 386 s
   PASS  ir           2 of 2 items passed, 610 s
   PASS  lvs          10 of 10 items passed, 1043 s
   PASS  drc          3 of 3 items passed, 1824 s
   figures: bench_band_cycles=2049 synth_cells=51548 ... power_mw=163.16 period_ns=12.2 setup_slack_ns=0.28917 hold_slack_ns=0.13842
   SIGNOFF PASS hpv: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

``make signoff`` on a clean clone of commit a30bfd1, whose flow equals that
of 9e49a8b, then rebuilt the layout from nothing and ran the sign-off and
the own checks in 33 minutes. Every figure came out the same, and the
record check passed against ``runs/signoff.csv``:

.. code-block:: text

   PASS  record       16 of 16 items passed, 0 s
   SIGNOFF PASS hpv: 30 passed; not applicable: frozen, rebuilt, levels, faults

The IR drop is 1.3231% on VDD and 1.3353% on VSS, both worst at the
top descreen SRAM (``u_descreen.u_sram_2``). The own checks on the
same layout:

.. code-block:: text

   scan-sim: PASS chains of 1597, 1597, 1597, 1598, 1597, 1597, 1597, 1598, 101 flops, 9 chains, 1854 shift cycles, 12879 flops compared
   reset-sim: PASS netlist PASS 319 core cycles, none of 9 outputs unknown, RTL PASS 319 core cycles, none of 9 outputs unknown
   routed: core_clk at ss_100C_1v60, 12778 register clock pins, insertion 3.820 to 4.377 ns, mean 4.030, skew 0.557 ns
   check: FAIL core_clk: arrivals spread 0.557 ns, over 0.250
   routed: core_clk at ff_n40C_1v95, 12778 register clock pins, insertion 1.387 to 1.559 ns, mean 1.461, skew 0.173 ns

The SRAMs' ``clk0`` lie -0.032 to +0.200 ns from the register mean at ss
and -0.042 to +0.051 ns at ff. The register spread at ss is over the
tree's aim and stands in ``signoff/pending``. The latest registers sit
behind colorant 3's clock gate and the earliest are the reference store's,
which no gate drives. The tree builder counts 281 ps of skew in its own
tree and 657 ps by the timer over all edges with derates. Two trees were
built from the same commit in a separate build to the clock tree stage:
with the tree's skew bound at 0.12 ns the builder's own count rose to
306 ps (latency 4.71 to 5.02 ns), and forbidding skew on purpose gave the
same tree as before. A third tree, with copies of the clock gates allowed,
had 389 ps by the builder's count. None was kept. Within each large gated
group the registers spread 0.07 to 0.23 ns, the colorants' groups the
most, and the groups themselves sit at different heights: the camera
window's registers at 3.87 to 3.94 ns, colorant 3's at 4.16 to 4.38 ns.
