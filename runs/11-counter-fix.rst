Release 1.3: the counter fix
============================

Release 1.2 signed off with a fault in its RTL. The compare unit kept an
abandoned band's cell-record counts in two 16-bit carry registers and gave
them to the register bank only with the next band record, because the bank
added counts on ``band_done``, a pulse for kind 2 records alone. After a
kind 3 record ``DEFECT_COUNT`` and ``STREAK_COUNT`` therefore read short,
and a page that ends on an abandoned band left them short until another
band completed, while the register table promises the records since reset.
Release 1.2 wrote the behaviour into the interface specification instead of
fixing it. It is now an erratum of the frozen base (``hpv``), which make
still rebuilds from release 1.2's RTL and scripts, and both delivered
revisions carry the fix.

Change
------

The interface specification's section on registers states that a band's
cell records are added with that band's own record, kind 2 or kind 3, that
an abandoned-band record with no band begun adds nothing, and the edge at
which a read first sees the new counts. The RTL patch (``eco/counts.patch``)
removes the carry registers, loads ``band_defects`` and ``band_streaks`` at
every band end, kind 2 or 3, adds ``rec_b_counts`` beside ``rec_b_valid``
and ``count_done`` beside ``band_done``, opens the counter gate on
``count_done`` and counts bands on ``band_done`` alone.

The rounding change is made after the counter fix, on the fixed revision's
routed database. Both delivered revisions need the fix, and a single base
for the rounding keeps its script, its proofs and its base rule as they
were, with the fixed revision in the frozen base's place; the rounding's
cells then come on top of a layout that is itself signed off.

The change on the frozen base's routed database is scripted
(``make fix-layout``). The patched RTL is synthesized with the base's
script, and ``scripts/eco_cones.py`` compares its netlist with the routed
one. It copies the fan-in cones of the end points in ``eco/counts.cones``
(``band_defects``, ``band_streaks``, ``band_count``, the two new flops and
the counter gate's enable), stopping at flops, ports and SRAM pins, which
match by name, and reuses a routed gate of the same function on the same
nets. It also checks that the registers only the routed netlist has are the
32 carry flops and the new ones are the two listed. ``flow/counts_change.tcl``
makes the edits, puts ``rec_b_counts`` on ``rec_b_valid``'s leaf of the
compare unit's gated clock and ``count_done`` on ``band_done``'s core clock
leaf, each just ahead of its neighbour on the chain, removes the carry
flops one at a time with each successor taking the removed flop's scan
input, and sweeps every cell left without a load. New cells are placed at
the centre of what they connect to with every other cell locked, and only
changed nets are routed again, followed by antenna and slew and hold
rounds, fill and extraction.

::

   cones: added 115
   cones: reused 7
   late: dead cells swept 252, registers removed 32
   late: repair round 1, 103 slew and 3 capacitance misses over the base's, 0 hold ends through the new cells under 0.12 ns
   late: repair round 2, 0 slew and 0 capacitance misses over the base's, 0 hold ends through the new cells under 0.12 ns
   late: cells added 153
   late: cells removed 284
   late: nets rerouted 363

The first layout copied the counter gate's whole enable cone and hung a new
inverter on the root of the core reset tree. The cone copy now looks
through ``bufbuf`` cells and reads clock inverters as inverters, so the new
OR gate takes the existing reset inverter, and 115 cells are copied where
116 were. The repair's buffers (36) serve the new gates, whose synthesized
sizes drive the flops' routed loads.

The rounding change then ran unchanged on the fixed revision's database:
36 cells added, none resized or moved, 4 removed, 96 nets rerouted.

Review
------

A review made apart from the change worked the modes through the plan
with probes in the bench (``doc/design_review.rst``, section Counter fix).
The patched RTL counted as specified in every mode simulated. The findings
were the update edge's first wording in the interface specification
(counts can come one edge before the band record at the port), the ECO
revision's register-bank proof still taken against the frozen bank, the
carry flops' place on chain 2, the restitched scan inputs' hold, the bench
reading counters only at run ends, the reset inverter above, the counters'
wrap, and a masked proof of the two RTLs. Each went into the review table
with the run that covers it.

Checks
------

The ``ahb_reset`` run now ends a page on an abandoned band and abandons a
band in mid-page, and reads the three counters after each kind 3 record and
after the band record that follows. On the frozen base it fails at four
reads::

   ERROR at core cycle 10454: DEFECT_COUNT after the abandoned-band record that ends a page reads 0, expected 511
   ERROR at core cycle 10469: STREAK_COUNT after the abandoned-band record that ends a page reads 0, expected 3
   ERROR at core cycle 14731: DEFECT_COUNT after an abandoned-band record in mid-page reads 1022, expected 1536
   ERROR at core cycle 14746: STREAK_COUNT after an abandoned-band record in mid-page reads 3, expected 9

``make counts-compare`` runs every bench run on the frozen and the patched
RTL with every output traced: 11 runs are identical and ``ahb_reset`` is
equal but for those four reads (fabric cycles 6376, 6385, 8985 and 8994).
The proof of the two RTLs with the counters' read data set to 0
(``make counts-equiv``) was undecided after 888 s: ``band_count`` needs the
invariant that ``band_done`` implies ``count_done``, which the checker does
not find. Its fault target is shown to differ in 105 s.

Release run
-----------

.. image:: ../doc/layout_r16.png
   :width: 480

The base revision's routed layout (``make layout-picture`` on the release
run's ``build/hpv_fix``). The change's cells lie among the compare and
register-bank logic and do not show at this scale.

``make signoff SIGNOFF_ARGS=--record`` on a clean clone of commit a532422,
with nothing else running, 108 minutes::

   SIGNOFF OPEN hpv (not signed off): 24 passed; open: bench, coverage, mutants, gatesim
   SIGNOFF PASS hpv_fix: 29 passed; not applicable: lock, rebuilt, levels, faults, record
   SIGNOFF PASS hpv_eco: 29 passed; not applicable: lock, rebuilt, levels, faults, record
   PASS  frozen       6 of 6 items passed (hpv_fix: clock_tree 0 changes, 34 allowed by frozen.except)
   PASS  goals        counter_change_cells 152 (at most 215)
   PASS  mutants      28 of 30 caught, 18 of 20 in control (hpv_fix)

.. list-table::
   :header-rows: 1

   * - figure
     - frozen base (release 1.2's layout)
     - ``hpv_fix``
     - ``hpv_eco``
   * - verdict
     - OPEN, the erratum alone
     - PASS, 29 passed
     - PASS, 29 passed
   * - setup, worst at every corner and mode
     - +0.408 ns
     - +0.408 ns
     - +0.410 ns
   * - hold
     - +0.131 ns
     - +0.125 ns
     - +0.125 ns
   * - power on the workload
     - 138.05 mW
     - 137.92 mW
     - 137.92 mW
   * - instances added, resized, moved against the frozen base
     - 
     - 152, 0, 0 (284 removed, 692 nets rerouted)
     - 188, 0, 0
   * - register clock spread at ss
     - 0.464 ns
     - 0.463 ns
     - 0.464 ns
   * - scan flops, core chain 2
     - 13,011, 1,614
     - 12,981, 1,584
     - 12,982, 1,585

The change script's log counts 153 cells added and sign-off 152. The one
cell between them is an antenna diode, ``ANTENNA_167``
(``sky130_fd_sc_hd__diode_2`` on ``net541``), which the router put in
during the first reroute after the edits (``GRT-0015 Inserted 1 diodes``);
the script's own antenna rounds found no net over the ratio. The script
leaves only fill cells out of its count, and sign-off's lists of the two
layouts give 153 new cells of which the diode is the only physical-only
one, so sign-off leaves such cells out of the cells added (its help says so
for fill, decap and taps; for diodes this is read off its lists). The 152
of sign-off is the count of logic cells added against the frozen base, and
it is the one the goal reads.

The two also differ on nets rerouted, 363 by the script and 692 by
sign-off, and sign-off's figure is the right one for the layout. It equals
the number of nets whose wires differ between the frozen base's final DEF
and this one, which ``scripts/rerouted_nets.py`` finds to be 692 as well. The script instead adds up the sizes of its reroute lists, 267 nets at
the first reroute and 96 after the first repair round (read off a rerun that
printed each list and wrote the same final DEF). That sum counts twice the
59 nets that the repair's 35 buffers and 14 resized gates touched again, and
it counts the supplies ``VDD`` and ``VSS``, so the script listed 302 signal
nets. It leaves out the nets it deletes and every net that the router wired
again on its own.

.. list-table::
   :header-rows: 1

   * - nets whose wires differ from the frozen base
     - nets
     - in the script's lists
   * - new, driven by the change's 117 cells and the repair's 35 buffers
     - 152
     - 152
   * - pins edited by the change
     - 150
     - 150
   * - deleted with the 284 removed cells
     - 308
     - 0
   * - lost the clock, reset or scan enable pin of a removed carry flop
     - 25
     - 0
   * - ``net541``, which gained the antenna diode
     - 1
     - 0
   * - same pins, wires moved within 1.5 um of the change's new wires
     - 37
     - 0
   * - same pins, wires moved 18 to 639 um from any change
     - 19
     - 0
   * - total
     - 692
     - 302

The 25 are 7 clock leaves, 7 core reset nets and 11 scan enable nets,
whose pins go when a carry flop is removed without the script listing the
net. The router's incremental global route removed the wires of 25 nets
whose pins had changed (the first named is ``scan_enable_0_182``), and its
detailed route wired them again. The 37 nets beside the change were pushed
aside while the router cleared the shorts and spacing faults of the
reroutes (97 in the first and 45 in the second, gone after one more
iteration). The 19 farther nets lie in two groups, one near the antenna
diode and the die notch's markers (x 2,127 to 2,504 um, y 1,269 to
1,565 um) and one at x 622 to 862 um, y 950 to 1,212 um. The router's
antenna repair (7 and then 2 violations, mended with jumpers, the diode and
5 nets moved to other layers) and its repair windows around markers move
wires there, and its log does not name the nets. No supply net changed.

Power falls by 0.13 mW with the 32 carry flops and their adders gone. The
worst hold path is now a restitched scan path, from ``band_streaks[12]``
to the scan input of ``u_align.term_x[19]``, at +0.125 ns at ff in both
modes (+0.131 ns on the frozen base), above the 0.10 ns target. The own checks and proofs of the
run are listed in the verification checks (section Results). Two stay
open: the register clock spread, as before, and ``counts-equiv``,
undecided after 867 s.

Not done
--------

The bench does not pin the core edge at which the counters change, nor
read them while a kind 3 record is held at the port. Core chain 2 is 30
flops shorter than the others. The masked proof of the two RTLs is not
decided. ``make ci`` ran on commit 31d1561, which differs from the release
commit only in ``tools/README.rst`` (7 of 7 steps, 1,510 s), and on the
record commit 938e208 (7 of 7, 1,643 s), both on clean clones with an empty
HOME.
