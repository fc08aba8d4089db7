Release 1.4: the 90 MHz grade
=============================

A faster press line wants the same block with the core clock at 90 MHz
(11.1 ns), a band every 22.9 us instead of 25.1 us, in the same place in
the ASIC. The grade (level ``hpv_90``) carries the ECO revision's function,
the counter fix and ``WEIGHT[3].RND`` included, and keeps the base
revision's outline, ports, pin shapes and pin order. Its limits are the
specification's at 11.1 ns (section 90 MHz grade). The 82 MHz levels stay
as released.

Sources and flow
----------------

The grade's sources are the ECO revision's patched copy with
``grade90/clock.patch`` on top, which sets the core clock to 11.1 ns in
``design.json`` and in the constraints, scales the core-clock port budgets
(``ref_*`` and ``dma_*`` 5.55 ns, ``cam_*`` 3.91 ns, ``rec_*`` 5.0 ns, the
other core ports 5.55 ns) and bounds the crossings and reset inputs by
11.1 ns. The RTL, bench and model are those of the ECO revision, text for
text. ``grade90/grade90.mk`` makes the copy in ``build/hpv_90/source`` and
runs the base's own stages in ``build/hpv_90`` with the grade's constraints
folder (``HPV_CONSTRAINTS``) and its settings (``grade90/settings.tcl``,
``HPV_SETTINGS``), which the flow reads after its own. The 82 MHz levels
run with the defaults, and their scripts behave as before: a rebuild of
``hpv``, ``hpv_fix`` and ``hpv_eco`` with these scripts gave the same final
DEF and synthesized netlists, byte for byte, as the scripts of release 1.3,
and the same GDS but for its write times (``make digests``).

Correlation
-----------

On ``hpv_fix``'s routed layout the flow read +0.143 ns of setup at ss where
sign-off reads +0.408 ns. ``make correlate`` times the flow's 100 worst
setup endpoints at ss and hold endpoints at ff (``scripts/slack_endpoints.tcl``)
and matches them with a sign-off run's reports (``scripts/slack_compare.py``,
which stops on a missing or cut-short report, seen on a truncated one).

.. list-table::
   :header-rows: 1

   * - layout, parasitics
     - setup worst, flow against sign-off
     - setup gap over 100 ends (mean, min, max)
     - hold worst, flow against sign-off
     - hold gap over 100 ends
   * - ``hpv_fix``, the router's extraction
     - +0.143 against +0.408 ns
     - +213, +85, +293 ps
     - +0.135 against +0.125 ns
     - +0.2, -20.4, +23.0 ps
   * - ``hpv_fix``, OpenRCX with the kit's cut resistances
     - +0.406 against +0.408 ns
     - +1.2, +0.1, +3.4 ps
     - +0.121 against +0.125 ns
     - +0.9, -0.7, +24.0 ps
   * - ``hpv_90``, OpenRCX (``make finish-timing``)
     - +0.455 against +0.456 ns
     - +1.4, -0.6, +17.1 ps
     - +0.130 against +0.130 ns
     - -0.0, -0.3, +0.4 ps

Almost all of the gap was extraction. The router's extractor reads 18% more
capacitance on data nets and 15% more on clock nets than OpenRCX with the
same calibre rules, which is what sign-off extracts with; on the worst path
of ``hpv_fix`` (``u_row_skew.g_tag[3].tag_line[3][3]`` to a K lane's
``base[8]``) the data path was 244 ps slower in the flow, and the launch and
capture latencies, 159 and 151 ps shorter, nearly cancelled. It also
misread hold on register paths by up to 20 ps on the unsafe side. The
platform's cut resistances (via3 0.377 ohm, via4 0.0058 ohm, against the
kit's 3.41 and 0.38) added 1.7 ps of setup. Derates, uncertainty, CRPR,
the SRAM view, the ports' driver and load and the constraints were found
equal. The flow loads both corners in one session, so the port helper
takes one reference pin for both, which leaves up to 24 ps of hold
pessimism on input paths, on the safe side.

``make finish-timing`` now extracts the final DEF with OpenRCX, the same
rules and the kit's cut resistances, replaces the router's parasitics with
them and reports on them. The grade runs it after its finish stage; the
82 MHz levels, whose ECO scripts read the router's parasitics of their
base, keep theirs. The repairs inside the flow still run on the router's
extraction, so they keep a setup guard band, which the review measured at
0.21 ns on the K loop, 0.33 ns on the C pre-stage and 0.35 ns on the commit
path. Closure is judged on ``make finish-timing`` and on sign-off alone.

Budget at 11.1 ns
-----------------

The present layout timed at 11.1 ns (``hpv_fix``, OpenRCX parasitics)
misses by 0.694 ns, worst on the Y pre-stage, and every loop group misses
by 0.08 to 0.55 ns. The delivered function was then synthesized at 11.1 ns
and placed on the present floorplan. ``make budget`` gives each group's
worst setup path at ss on placement estimates with ideal clocks, and splits
the loop and pre-stage paths into the arrival without wires (logic) and
what the wires of the placement add:

.. list-table::
   :header-rows: 1

   * - group
     - synthesis at 12.2 ns, placed (frozen base)
     - synthesis at 11.1 ns, placed
     - logic, placement
     - routed, sign-off's extraction
   * - loop C, in-row / lane to lane / weight
     - -0.853 / -0.844 / -0.880 ns
     - +0.548 / +0.630 / +0.532 ns
     - 8.68 to 8.80, 0.86 to 1.06 ns
     - +0.625 / +0.628 / +0.782 ns
   * - loop M
     - -0.867 / -0.857 / -0.836 ns
     - +0.559 / +0.559 / +0.605 ns
     - 8.87 to 8.99, 0.74 to 0.98 ns
     - +0.800 / +0.700 / +0.779 ns
   * - loop Y
     - -0.866 / -0.811 / -0.850 ns
     - +0.616 / +0.687 / +0.646 ns
     - 8.76 to 8.94, 0.70 to 0.92 ns
     - +0.721 / +0.778 / +0.837 ns
   * - loop K
     - -0.869 / -0.846 / -0.805 ns
     - +0.602 / +0.257 / +0.567 ns
     - 8.77 to 8.82, 0.89 to 1.22 ns
     - +0.656 / +0.455 / +0.722 ns
   * - pre-stage C / M / Y / K
     - -0.868 / -0.862 / -0.858 / -0.877 ns
     - +0.365 / +0.340 / +0.405 / +0.230 ns
     - 9.15 to 9.36, 0.59 to 0.89 ns
     - +0.482 / +0.567 / +0.576 / +0.733 ns
   * - commit (staging into the lanes' active registers)
     - 
     - +0.711 ns
     - 
     - +0.468 ns
   * - stream inputs
     - +2.818 ns
     - +2.204 ns
     - 
     - +1.377 ns
   * - outputs
     - 
     - +2.947 ns
     - 
     - +2.679 ns
   * - SRAM inputs / outputs (est.)
     - 
     - +1.743 / +1.277 ns
     - 
     - +1.538 / +2.314 ns
   * - crossings, to fabric / to core
     - 
     - +7.898 / +1.201 ns
     - 
     - +7.907 / +1.357 ns

The frozen base's netlist, placed for 12.2 ns, takes 9.7 to 10.3 ns of
logic on these paths at 11.1 ns and its placement adds 0.9 to 1.5 ns.
Synthesized for 11.1 ns the same RTL takes 8.7 to 9.4 ns, a nanosecond
less, and its placement adds 0.6 to 1.2 ns. The logic's share decides the
loop, so the budget was met by synthesis at the grade's period, with the
82 MHz floorplan, lane regions and layer assignment unchanged, and no
restructuring of the loop or retiming of the pre-stage was needed (loop
step 09). Utilization over the L is 47.15% at placement (45.75% at the
floorplan) and 48.02% routed; the lane regions are 48.3%, 47.6%, 47.8% and
44.5% full at placement and 50.0%, 49.8%, 49.5% and 46.4% routed (C, M, Y,
K), against 54.1%, 54.5%, 54.3% and 50.2% in ``hpv_fix``. The grade's
synthesis has 50,121 cells (12,982 registers) and 796,144 um2 of
standard cells routed, against 831,451 um2 in ``hpv_fix``.

Review
------

A review made apart from the plan worked the modes through it and
checked the budget group by group (design review, section Speed grade,
findings G1 to G15). The function cannot differ from the ECO revision. The
``bal_lim`` run cannot place its writes at 11.1 ns (G1), the commit path
was missing from the budget (G5), hold at ff has 0.03 ns over the aim (G8),
and the SRAM read paths rest on a typical view (G10). The budget gained a
commit group, the reset check now runs the grade at 11.1 ns, and the
documents describe the grade.

Attempts
--------

Attempt 0 is the base flow at 11.1 ns: synthesis at the grade's period,
the 82 MHz floorplan, the tree built anew. It met 11.1 ns at sign-off with
+0.456 ns of setup and +0.130 ns of hold, with 3 tracks of overflow in the
flow's own layer assignment (met1 2, met3 1) and none in sign-off's routing
check, so no layout attempt for timing followed.

The tree was the open item. The routed register spread at ss is 0.496 ns
on the router's extraction (4.598 to 5.094 ns) and 0.610 ns on OpenRCX's
(4.682 to 5.291 ns), against the 0.25 ns aim; at ff it is 0.141 and
0.180 ns. By clock gate, the four colorants' groups arrive last (means
4.83 to 5.00 ns), the descreen and compare groups first (4.63 and
4.65 ns), and the registers on no gate span 4.46 to 4.92 ns.

.. list-table::
   :header-rows: 1

   * - try
     - cause read from the layout
     - result
   * - the tree built with the slow corner alone loaded
     - the untried idea of the pending row: the builder might balance on
       the fast corner's delays
     - the same ``core_clk`` tree, cell for cell and place for place, as
       with both corners loaded, slow first (one fabric-clock leaf buffer
       stands 16 um away); with the fast corner first it builds another
       tree (4,059 cells against 3,677), so it already balances on the
       slow corner
   * - a tighter skew limit (0.15 ns), and the tree built without timing
     - the builder reports 274 ps of skew on its own estimates at the
       0.25 ns limit, and that about 0.475 ns would leave room
       (``CTS-0911``, ``CTS-0912``)
     - 292 ps at 0.15 ns with 0.5 ns more insertion, 579 ps without
       timing; neither was laid out
   * - the routed tree evened out on extracted wires, to 0.25 ns
       (``routed_tree_skew``)
     - the groups' means lie apart after extraction, which the builder
       cannot see on its estimates
     - 0.447 ns at ss, but the colorants' SRAM clocks 0.30 to 0.33 ns after
       the register mean (the routed check's bound is 0.25 ns), insertion
       0.26 ns later and hold at +0.08 ns; not kept

The spread stays open in ``signoff/pending``. Setup and hold pass at every
corner and mode with it.

Release run
-----------

.. image:: ../doc/layout_90_r14.png
   :width: 480

The grade's routed layout (``make g90-picture``, drawn from the release
run's ``build/hpv_90``). Floorplan, SRAM places and lane regions are the
82 MHz grade's.

``make signoff SIGNOFF_ARGS=--record`` on a clean clone of commit 791e63e,
with nothing else running, took 143 minutes. It exited non-zero on the
listed own-check misses alone (the register spread on all four layouts and
``counts-equiv``, undecided after 867 s)::

   SIGNOFF OPEN hpv (not signed off): 24 passed; open: bench, coverage, mutants, gatesim
   SIGNOFF PASS hpv_fix: 29 passed; not applicable: lock, rebuilt, levels, faults, record
   SIGNOFF PASS hpv_eco: 29 passed; not applicable: lock, rebuilt, levels, faults, record
   SIGNOFF OPEN hpv_90 (not signed off): 25 passed; open: bench, coverage, mutants, gatesim; not applicable: lock, rebuilt, levels, faults, record
   hpv_90: figures: bench_band_cycles=2049 synth_cells=50121 cell_area_um2=7.9614e+05 power_mw=144.36 period_ns=11.1 setup_slack_ns=0.456 hold_slack_ns=0.13016
   hpv_90: OPEN  bench  fail run/test=bal_lim,seed=12: ERROR at core cycle 29312: writes placed at edges 0000011111111111 before BAND_DONE and 0000000000000011 around the balance check

.. list-table::
   :header-rows: 1

   * - figure
     - ``hpv_fix`` (82 MHz)
     - ``hpv_eco`` (82 MHz)
     - ``hpv_90``
   * - verdict
     - PASS, 29 passed
     - PASS, 29 passed
     - OPEN, 25 passed, on the ``bal_lim`` run alone
   * - period
     - 12.2 ns
     - 12.2 ns
     - 11.1 ns
   * - setup, worst at every corner and mode
     - +0.408 ns
     - +0.410 ns
     - +0.456 ns
   * - hold
     - +0.125 ns
     - +0.125 ns
     - +0.130 ns
   * - power on the workload, SRAMs at 5 mW each
     - 137.92 mW (limit 150)
     - 137.92 mW (limit 150)
     - 144.36 mW at 90 MHz (limit 164)
   * - static IR drop, worst rail
     - 1.12%
     - 1.12%
     - 1.18% (21 mV)
   * - standard-cell area
     - 831,451 um2
     - 831,720 um2
     - 796,144 um2
   * - cells in synthesis
     - 47,963
     - 48,272
     - 50,121
   * - utilization over the L, routed (fill left out)
     - 48.51%
     - 48.52%
     - 48.02%
   * - register spread at ss (routed check)
     - 0.463 ns
     - 0.464 ns
     - 0.610 ns on sign-off's extraction
   * - sign-off's clock skew figure
     - 0.496 ns
     - 0.497 ns
     - 0.580 ns

The grade needs 6.44 mW (4.7%) more than the 82 MHz revisions for a clock
9.9% faster: 45 mW of the total is the SRAMs' fixed share, and its
standard cells are 4% smaller. Every own check and
proof passed but the two listed (verification checks, section Results).
The 82 MHz levels' DEF and GDS digests (``make digests``, GDS write times
left out) equal those of a rebuild with release 1.3's scripts on the same
machine, and their sign-off figures are those of release 1.3; the files of
release 1.3's own run were not kept, so they could not be compared. The
grade's DEF equals that of attempt 0.

``make g90-correlate`` against the release run gives the same gap as
attempt 0: +1.4 ps of setup at the worst endpoint (+0.455 against
+0.456 ns) and 0.0 ps of hold.

Not done
--------

The grade's bench, gatesim, coverage and mutant checks are open on the
``bal_lim`` run, which the released testbench cannot place at 11.1 ns; the
testbench was held as released, so the grade is not signed off in full.
The register spread at ss stays over the 0.25 ns aim. The repairs inside
the flow still run on the router's extraction, and the 82 MHz levels' ECO
scripts still report on it, since changing them would change their
layouts. The shift mode and the typical corner were not part of the
correlation. The loop was not restructured and the pre-stage not retimed,
so no restructured loop was proved.

