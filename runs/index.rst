Runs
====

Each row is one run of the flow. WNS and TNS are setup figures at
ss 1.60 V 100 C in functional mode, hold at ff -40 C 1.95 V, in ns.
Overflow is the global router's, in tracks. Area is standard-cell area in
um2. Figures resting on the SRAMs' typical-only view are estimates. A run
with a record of its own names it.

.. list-table::
   :header-rows: 1

   * - run
     - commit
     - stage reached
     - WNS
     - TNS
     - hold
     - overflow
     - DRC
     - area
   * - 01 first synthesis (``01-first-synthesis``)
     - 0223a9d
     - synthesis
     - 
     - 
     - 
     - 
     - 
     - 571,608
   * - 02 first placement
     - f1386fd
     - detailed placement
     - -0.05
     - -0.08
     - not run
     - 
     - 
     - 730,202 with scan
   * - 03 placement after the descreen fix (``02-placement``)
     - 972d614
     - detailed placement
     - +0.39
     - 0.00
     - not run
     - 
     - 
     - 756,084 with scan
   * - 04 placement with the enable tree by place (``02-placement``)
     - 3c08748
     - detailed placement, global route estimate
     - -0.49 (-1.08 on global-route parasitics)
     - -4.86
     - not run
     - 1,860
     - 
     - 
   * - 05 first clock tree and route (``03-first-route``)
     - 3c08748
     - detailed route, ``--only timing,electrical``
     - +0.349
     - 
     - +0.108
     - 1,453
     - 132 markers at the notch
     - 
   * - 06 ``make gds`` (``03-first-route``)
     - 04f4c84
     - GDS, ``--only timing,electrical``
     - +0.160
     - 
     - +0.123
     - 5,113
     - 132 markers at the notch
     - 
   * - 07 first whole sign-off (``03-first-route``)
     - d7b220f
     - GDS, whole sign-off (25 checks passed)
     - +0.14
     - 0.00
     - +0.135
     - 
     - 132 markers at the notch
     - 
   * - 08 grid fed at every strap end (``03-first-route``)
     - e865502
     - GDS, ``--only ir,electrical,slack``
     - -0.021 (recovery; -1.11 in shift)
     - 
     - +0.137
     - 
     - 132 markers at the notch
     - 
   * - 09 reset trees, RTL freeze (``04-reset-tree``)
     - 9e49a8b
     - GDS, whole sign-off
     - +0.289
     - 0.00
     - +0.138
     - 4,986
     - 132 markers at the notch
     - 877,558
   * - 10 regions with the lanes' gates, layer assignment to met4 and
       met5 (``05-overflow-and-notch``)
     - 1bca306
     - GDS, ``--only slack,electrical,clocks,routing``
     - +0.409
     - 0.00
     - +0.131
     - 5
     - 132 markers at the notch
     - 821,943
   * - 11 held reset trees, evened clock tree (``06-clock-and-reset``)
     - 2dd7a7f
     - GDS, ``--only slack,electrical,clocks,exceptions,crossings``
     - +0.048
     - 0.00
     - +0.113
     - 
     - 132 markers at the notch
     - 
   * - 12 runs 10 and 11 joined with loop step 07 (``07-closed-base``)
     - 5919dff
     - GDS, flow extraction
     - -0.525
     - -23.70
     - +0.13
     - 3
     - 132 markers at the notch
     - 838,469
   * - 13 registered up-right weight, eco stage's second pass without
       setup repair, no evened tree (``07-closed-base``)
     - 5d359fe
     - GDS, whole sign-off (29 passed, record failed)
     - +0.508
     - 0.00
     - +0.128
     - 0
     - 132 markers at the notch
     - 832,018
   * - 14 late change on run 13 (``08-late-change``)
     - 5d359fe
     - GDS, flow extraction; whole sign-off stopped out of memory
     - +0.381
     - 0.00
     - +0.134
     - 
     - 
     - 34 cells added
   * - 15 release run, both revisions (``07-closed-base``,
       ``08-late-change``)
     - 3c842f9
     - ``make signoff`` on a clean clone, ``--record``: SIGNOFF PASS hpv
       (28 passed) and hpv_eco (29 passed)
     - +0.508
     - 0.00
     - +0.128
     - 0
     - 0 (sign-off); 132 router markers at the notch
     - 832,018; ECO 832,289
   * - 16 finer clock gating, slew aim 0.17 ns, power recovery after the
       tree at 0.6 ns (``09-power``)
     - 67f48d5 with the record's settings
     - GDS, sign-off power and slack: 137.92 mW
     - +0.335
     - 0.00
     - +0.103
     - 
     - not run
     - 828,319
   * - 17 as 16 without power recovery (``09-power``)
     - 67f48d5 with the record's settings
     - GDS, sign-off power and slack: 138.02 mW
     - +0.403
     - 0.00
     - +0.098
     - 
     - not run
     - 830,176
   * - 18 as 16 with the slew aim of 0.15 ns, no power recovery
       (``09-power``)
     - 67f48d5 with the record's settings
     - GDS, sign-off power and slack: 139.93 mW
     - +0.419
     - 0.00
     - +0.092
     - 
     - not run
     - 851,572
   * - 19 as 17, routed hold margin 0.16 ns (``09-power``)
     - 2716d42
     - GDS, whole sign-off: 28 passed, DRC (ct.1_b, 28 merged contacts) and
       record failed; 138.06 mW
     - +0.403
     - 0.00
     - +0.131
     - 0
     - 28 ct.1_b; 132 router markers at the notch
     - 833,467
   * - 20 release 1.1, both revisions (``09-power``)
     - bfead6c
     - ``make signoff`` on a clean clone, ``--record``: SIGNOFF PASS hpv
       (28 passed) and hpv_eco (29 passed); 138.05 mW
     - +0.408
     - 0.00
     - +0.131
     - 0
     - 0 (sign-off); 132 router markers at the notch
     - 833,506; ECO 833,772
   * - 21 release 1.2, both revisions (``10-verification``)
     - 3ab16ed
     - ``make signoff`` on a clean clone, ``--record``: SIGNOFF PASS hpv
       (28 passed) and hpv_eco (29 passed); 138.05 mW
     - +0.408
     - 0.00
     - +0.131
     - 0
     - 0 (sign-off); 132 router markers at the notch
     - 833,506; ECO 833,772
   * - 22 release 1.3, frozen base and both delivered revisions
       (``11-counter-fix``)
     - a532422
     - ``make signoff`` on a clean clone, ``--record``: SIGNOFF OPEN hpv
       (24 passed, the erratum alone), SIGNOFF PASS hpv_fix (29 passed)
       and hpv_eco (29 passed); 137.92 mW
     - +0.408
     - 0.00
     - +0.125
     - 0
     - 0 (sign-off); 132 router markers at the notch
     - 831,451; ECO 831,720
   * - 23 90 MHz grade, attempt 0 (``12-speed-grade``)
     - dc8f796; the same DEF rebuilt at 67df7b9
     - GDS, whole sign-off (own output folder): 26 passed; bench,
       coverage, mutants and gatesim on the ``bal_lim`` run and record
       failed (no row yet); 144.36 mW at 90 MHz
     - +0.456
     - 0.00
     - +0.130
     - 3 (flow's layer assignment); sign-off's routing passed
     - 0 (sign-off); 132 router markers at the notch
     - 796,144
   * - 24 90 MHz grade, routed tree evened to 0.25 ns (``12-speed-grade``)
     - 34f610a with ``routed_tree_skew`` 0.25
     - finish, flow timing on sign-off's extraction; not kept
     - +0.42
     - 0.00
     - +0.08
     - 
     - 132 router markers at the notch
     - 791,993
   * - 25 release 1.4, the four levels (``12-speed-grade``)
     - 791e63e
     - ``make signoff`` on a clean clone, ``--record``: SIGNOFF OPEN hpv
       (24 passed, the erratum alone), SIGNOFF PASS hpv_fix and hpv_eco
       (29 passed), SIGNOFF OPEN hpv_90 (25 passed, the ``bal_lim`` run
       alone); 144.36 mW at 90 MHz
     - +0.456 (hpv_90); +0.408, +0.410
     - 0.00
     - +0.130 (hpv_90); +0.125
     - sign-off's routing passed
     - 0 (sign-off); 132 router markers at the notch
     - 796,144 (hpv_90)
   * - 26 90 MHz grade routed with the overflow relief (``13-grade-signed-off``)
     - b92966e
     - GDS, whole sign-off (own output folder) on the changed bench:
       SIGNOFF PASS hpv_90 (31 passed); 144.37 mW at 90 MHz
     - +0.359
     - 0.00
     - +0.134
     - 0 (was 3 in the flow's layer assignment)
     - 0 (sign-off); 132 router markers at the notch
     - 795,877
   * - 27 release 1.5, the four levels (``13-grade-signed-off``)
     - 61cf298
     - ``make signoff`` on a clean clone, ``--record``: SIGNOFF OPEN hpv
       (24 passed, the erratum alone), SIGNOFF PASS hpv_fix, hpv_eco and
       hpv_90 (29 passed each); 144.37 mW at 90 MHz
     - +0.359 (hpv_90); +0.408, +0.410
     - 0.00
     - +0.134 (hpv_90); +0.125
     - 0 (hpv_90's flow and sign-off's routing)
     - 0 (sign-off); 132 router markers at the notch
     - 795,877 (hpv_90)
   * - 28 the grade's base revision with spare cells (``14-spare-cells``)
     - d782211
     - whole sign-off of ``hpv_90_fix`` (own output folder): every check
       passed but the record (no row yet), SIGNOFF FAIL on that alone;
       row then written by an ``--only`` run with ``--record``; 144.09 mW;
       the metal-only change does not close
     - +0.427 (hpv_90_fix)
     - 0.00
     - +0.136
     - 0 after the relief (2 after the route repair)
     - 0 (sign-off)
     - 812,364 (hpv_90_fix, 2,014 spares)
   * - 29 the metal-only change to ``hpv_90`` (``14-spare-cells``)
     - ae0ef04
     - ``make g90-spare-change`` on ``hpv_90_fix``'s routed database: 54
       spares used, 0 cells added, removed, resized or moved, 130 nets
       rerouted by sign-off's count; a whole sign-off at 9c9f4a7 failed on
       goals and record alone (a renamed spare); at ae0ef04 ``--only
       frozen,goals,equiv,rtl,gatesim,structure,crossings,slack`` passed
       all it ran; base layers equal
     - +0.427 (hpv_90); +1.514 through the changed cells
     - 0.00
     - +0.136; +0.330 through the changed cells
     - 0 in each of the change's three global routes
     - 0 router markers on changed nets; 132 at the notch (held nets)
     - 812,364 (no cell changed)
   * - 30 release 1.6, the five levels (``14-spare-cells``)
     - 8f07661
     - ``make signoff`` on a clean clone, ``--record`` (238 min): SIGNOFF
       OPEN hpv (24 passed, the erratum alone), SIGNOFF PASS hpv_fix,
       hpv_eco, hpv_90 and hpv_90_fix (29 passed each); 144.10 mW
       (hpv_90), 144.09 mW (hpv_90_fix) at 90 MHz
     - +0.427 (hpv_90, hpv_90_fix); +0.408, +0.410
     - 0.00
     - +0.136 (hpv_90, hpv_90_fix); +0.125
     - 0 (both grade revisions)
     - 0 (sign-off); 132 router markers at the notch
     - 812,364 (hpv_90, hpv_90_fix)
   * - 31 the base revision laid out anew with the five fixes, the
       rounding change on it, the grade's base revision anew and its
       metal-only change (``15-five-faults``)
     - a607914
     - ``make fix-layout eco-layout g90f-gds g90-gds``; the metal-only
       change first stopped on a missing spare within 150 um, then on an
       unbuffered net of 350 to 400 um; quick sign-off groups (frozen,
       slack, electrical, routing, antenna) passed on ``hpv_fix`` and
       ``hpv_eco``, and failed on ``hpv_90``'s slew (0.526 ns against
       0.5 ns on a spare aoi21), mended at d5e9b26
     - +0.392 (``hpv_fix``, ``hpv_eco``), +0.406 (``hpv_90_fix``,
       ``hpv_90``), sign-off's extraction
     - 0.00
     - +0.139, +0.130
     - 5 (``hpv_fix``), 8 after the relief (``hpv_90_fix``)
     - 132 router markers at the notch; sign-off routing passed
     - 809,538 (``hpv_fix``), 814,549 (``hpv_90_fix``)
   * - 32 release 1.7, the five levels (``15-five-faults``)
     - d5e9b26
     - ``make signoff`` on a clean clone, ``--record`` (248 min):
       SIGNOFF OPEN hpv (24 passed, the counter erratum alone), SIGNOFF
       PASS hpv_fix, hpv_eco and hpv_90 (29 passed each), SIGNOFF PASS hpv_90_fix (29 passed)
     - +0.392 (``hpv_fix``, ``hpv_eco``), +0.406 (``hpv_90``), +0.407
       (``hpv_90_fix``)
     - 0.00
     - +0.139, +0.130
     - 5 (``hpv_fix``), 8 after the relief (``hpv_90_fix``)
     - 0 (sign-off); 132 router markers at the notch
     - 809,538 (``hpv_fix``), 814,549 (``hpv_90``, ``hpv_90_fix``)
   * - 33 the four delivered levels laid out again with the two first-beat
       fixes (``16-first-beats``)
     - 962ba67
     - ``make fix-layout eco-layout g90f-gds g90-gds``; the metal-only
       change first stopped on 2 slew misses at the bridge's
       ``req_addr[2]`` flop, mended in the same commit; quick sign-off
       groups (frozen, slack, electrical, routing, antenna) passed on
       ``hpv_fix``
     - +0.509 (``hpv_fix``), +0.432 (``hpv_90_fix``, flow)
     - 0.00
     - +0.122, +0.129
     - 1 (``hpv_fix``), 7 after the relief (``hpv_90_fix``)
     - 132 router markers at the notch; sign-off routing passed
     - 816,927 (``hpv_fix``), 809,734 (``hpv_90_fix``)
   * - 34 the grade's base revision laid out again with the test-mode
       select repaired, and the metal-only change on it
       (``16-first-beats``)
     - 8cfffcd
     - ``make g90f-gds g90-gds``, after the first ``hpv_90`` sign-off
       failed electrical (0.72 ns on the test-mode select) and frozen (the
       RND spare's name); quick sign-off groups (electrical, slack,
       frozen) passed on both grade revisions
     - +0.604 (``hpv_90_fix``, sign-off)
     - 0.00
     - +0.131
     - 4 after the relief and repair
     - 132 router markers at the notch
     - 813,396
   * - 35 release 1.8, the four delivered levels (``16-first-beats``)
     - 8cfffcd
     - ``signoff run --record`` on each level in turn, not a clean clone:
       SIGNOFF PASS hpv_fix, hpv_eco and hpv_90_fix (30 passed each),
       SIGNOFF PASS hpv_90 (30 passed)
     - +0.509 (``hpv_fix``, ``hpv_eco``), +0.604 (``hpv_90_fix``),
       +0.604 (``hpv_90``)
     - 0.00
     - +0.122, +0.131
     - 1 (``hpv_fix``), 4 (``hpv_90_fix``)
     - 0 (sign-off); 132 router markers at the notch
     - 816,927 (``hpv_fix``), 813,396 (``hpv_90_fix``)
   * - 36 ``make ci`` on a clean clone with an empty HOME
     - 0bdf207
     - 7 of 7 steps in 1,182 s (bd04f0b: 7 of 7 in 1,171 s)
     - 
     - 
     - 
     - 
     - 
     - 
   * - 37 the four delivered levels laid out again with the held
       first-beat fix (``17-held-first-beats``)
     - 7a9f141
     - ``make fix-gds eco-gds g90-gds``, the grade's recorded base
       digests written once ``hpv_90_fix`` was laid out; quick sign-off
       groups (timing, frozen, equiv) passed on ``hpv_90``; the first
       ``hpv_fix`` sign-off failed electrical on the test-mode select
       (0.68 ns) and was stopped
     - +0.497 (``hpv_fix``), +0.298 (``hpv_90_fix``, flow)
     - 0.00
     - +0.128, +0.123
     - 1 (``hpv_fix``), 3 after the relief and repair (``hpv_90_fix``)
     - 132 router markers at the notch
     - 818,724 (``hpv_fix``), 843,737 (``hpv_90_fix``)
   * - 38 the base revision and the rounding change laid out again with
       the test-mode select repaired (``17-held-first-beats``)
     - a3fb675
     - ``make fix-gds eco-gds``; the rounding change's stage counted 44
       cells added, resized or moved and 114 nets rerouted
     - +0.751 (``hpv_fix``, flow)
     - 0.00
     - +0.132
     - 10 after layer assignment (met1 6, met3 2, met5 2)
     - 132 router markers at the notch
     - 803,043
   * - 39 release 1.9, the four delivered levels (``17-held-first-beats``)
     - 7c8eb4c
     - ``signoff run --record`` on each level in turn, not a clean clone:
       SIGNOFF PASS hpv_fix, hpv_eco, hpv_90_fix and hpv_90 (30
       passed each); the first ``hpv_eco`` sign-off had failed clocks (171
       ps on RND's far leaf at tt), mended in the same commit
     - +0.752 (``hpv_fix``), +0.751 (``hpv_eco``), +0.299
       (``hpv_90_fix``, ``hpv_90``)
     - 0.00
     - +0.132, +0.119
     - 10 (``hpv_fix``), 3 (``hpv_90_fix``)
     - 0 (sign-off); 132 router markers at the notch
     - 803,043 (``hpv_fix``), 843,737 (``hpv_90_fix``)
   * - 40 ``make ci`` on a clean clone with an empty HOME
     - a3fb675
     - 7 of 7 steps in 1,451 s, beside a sign-off run
     - 
     - 
     - 
     - 
     - 
     - 
