Design review
=============

The plan was reviewed against the requirements before design work began, and
a second reading of the plan followed. Each finding below was worked through
a concrete case. The table gives the fix and the test or run that covers it.
Bench runs are named by their plusargs (``+test=NAME``).

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 6 40 8 30 16

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - R1
     - Band ``n``'s edge balance is known about ten cycles after its last
       beat, when band ``n + 1`` has passed the window and the DMA has
       fetched it. Holding the streams would cost more than the 12 spare
       cycles.
     - high
     - Alignment lags one band: band ``n`` sets the window from band
       ``n + 2`` and drives the row offset during band ``n + 1``.
     - ``align``: window and row offset change exactly at band ``n + 2``;
       ``workload``: band_cycles at most 2,060
   * - R2
     - One band-start cycle serves a pipeline that holds two bands, so a
       commit would screen the last pixels of rows 1 to 3 with the new table
       and send lane 3's last error word to word 0.
     - high
     - A band-start marker travels with the data; each stage switches table
       and restarts its addresses when the marker reaches it.
     - ``commit``: mid-band commit compared with the model, cell columns 510
       and 511 and the last error-row word
   * - R3
     - With no beat after ``tlast`` the band's tail never leaves the skew,
       lanes and compare, so its last records and alignment never appear.
     - high
     - Every beat carries a valid bit; band control advances with invalid
       beats until the tail has left the compare.
     - ``gaps``: a single band alone, gaps of 1 to 100 cycles
   * - R4
     - Row skews of 32, 64 and 96 bits delay rows by one beat each, so lane 1
       would need lane 0's error from the same cycle.
     - medium
     - Row ``r`` is delayed ``2r`` beats; the deskew delays row ``r`` by
       ``6 - 2r`` beats.
     - the model comparison of every record in every run; the colorant unit
       bench on every level
   * - R5
     - A reset of one domain alone repeats or invents a register access
       (toggle handshake; fields cleared while the core samples them).
     - high
     - Four-phase level handshake, held fields without reset, act only on a
       rise seen low since reset, request only while the acknowledge is low.
     - ``ahb_reset`` and ``core_reset``; the control-plane unit bench (each
       reset at every phase of a write and a read)
   * - R6
     - SRAM read data is lost when the pipeline stalls in the cycle after a
       read.
     - high
     - Each SRAM's ``clk0`` and its read register share the clock gate of
       the stage that drives it.
     - ``stalls``: one-cycle stalls of each stream in each slot phase
   * - R7
     - At a window of +4 or -4 the tile-edge cells take the neighbouring
       band's pixels and report false defects and streaks.
     - high
     - A column-valid bit travels with each scan beat; cells that reach
       outside the tile are left out.
     - ``align``: window at +4 and -4 with different content at the two
       tile edges
   * - R8
     - A core reset in mid-band, or one dropped camera beat, pairs the
       streams at a lasting column offset.
     - high
     - Framing checks on ``tlast`` at beat 2,047, discard to the next page
       start.
     - ``core_reset`` and ``framing``
   * - R9
     - A size ceiling of 76,000 cells let synthesis reach 114,000 cells.
     - high
     - The specification's planned size is 50,700 cells, so the ceiling is
       76,050.
     - the sign-off size check on every synthesis
   * - R10
     - The slow corner was not fixed, so a faster corner could pass a loop
       that fails at ss 1.60 V 100 C.
     - high
     - The three corners are fixed in the specification's limits.
     - the sign-off corners check
   * - R11
     - Eight full-adder levels do not fit the loop's 10.0 ns (9.7 ns on the
       K lanes).
     - medium
     - The loop is planned at seven levels, about 8.7 ns.
     - the loop restructuring records, with each step's loop slack
   * - R12
     - SRAM edges with pins were to sit flush with the core edge, although
       port 0 has pins on the left edge and port 1's tie-offs are on the
       right and top edges.
     - medium
     - Channels of at least 60 um on every edge with pins, tie cells beside
       port 1's pins, the lowest descreen SRAM mirrored.
     - the floorplan check and the global route's overflow

Second reading
--------------

.. list-table::
   :header-rows: 1
   :widths: 6 40 8 30 16

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - S1
     - With the camera a few beats into band ``n + 1``, a core reset makes
       the reference restart at ``n + 1`` and the camera at ``n + 2``; both
       ``tlast`` checks still pass, so every later band is compared with the
       wrong scan band.
     - high
     - After a reset or framing error both streams are discarded to a beat
       with ``tuser``; a ``tuser`` disagreement at a band start is a framing
       error.
     - ``core_reset`` (camera into the next band), ``framing`` (``tuser`` on
       one stream only)
   * - S2
     - Spares and their tie nets in the grade's fullest edges bring back
       overflow, and the change cannot route with other nets held.
     - high
     - No grid cluster lies by the full edges. The base's global route
       ends with 0 tracks on every layer after the relief (2 after the
       route stage's repair, at the top of colorant cluster 2, where no
       spare lies). In one earlier build the relief's final route read 30
       tracks on met5 after a trial of 0, so the relief's trial and final
       routes can differ. Holding other nets in the change is not done
       (S9).
     - the route log of ``make g90f-layout``; the change: open
   * - S3
     - With the camera stopped and the next reference beat already offered,
       the drain never starts and normal advance never happens.
     - high
     - The drain runs whenever the next reference and camera beats are not
       both available at a boundary.
     - ``gaps``: the last band drained with only the reference waiting
   * - S4
     - Staging writes between a commit and the marker's last stage give the
       lanes of one band different tables.
     - high
     - Staging writes get ERROR while ``COMMIT_PEND`` is set, from the
       commit until the marker has passed the compare.
     - ``commit``: a camera pause with the marker inside the lanes and a
       staging write
   * - S5
     - A half-band tent sum of full tone is 51,000 and needs 16 bits, but the
       descreen SRAMs hold 12 bits a value.
     - medium
     - Each half sum is scaled by ``floor((H + 8) / 16)`` before storage and
       use, at most 3,188.
     - ``defects``: a full-tone area compared with the model
   * - S6
     - The balance of the first band under a new window still holds the kept
       scan sums of the band before, taken with the old window. On a sharp
       edge a one-column lag then moves the window past its target before it
       comes back (seen in a directed case with the RTL and in the model).
     - medium
     - The balances use the band's own half sums only, so each band measures
       the offsets it was processed with.
     - ``steady`` at the reset balance limit; ``align``

Late change
-----------

The plan of the K in-row rounding (the specification's section on rounding
on K) was reviewed against the requirements before its RTL patch was
written. The review worked every (``wr``, ``e``) pair with both values of
``RND``, all 32 weight codes, and the ranges of the product, term and sum,
and found no arithmetic fault. The findings are about what the plan left
unsaid or unbudgeted.

.. list-table::
   :header-rows: 1
   :widths: 6 40 8 30 16

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - E1
     - "To nearest" leaves ties open: with ``wr = 8`` and ``e = -1`` the
       product is -8, which half up rounds to 0 and half away from zero to
       -1. The two rules differ on 256 of the 4,352 pairs, all with
       ``e < 0``.
     - medium
     - The specification states half up, ``floor((a + 8) / 16)``, as the
       plan gives it, for negative products too.
     - ECO revision bench, ``+test=steady,rounding``: ties (``wr = 8``)
       in every row, half with negative errors
   * - E2
     - The weight decode sits on the path from the active weight register
       through the multiplier to the error register, a single-cycle path
       two gate levels longer than in the base, and the 0.3 ns reserve was
       given only from the colorant synthesized alone.
     - medium
     - The routed K in-row slack of the base is measured at ss, and the
       slack the change needs is taken from a synthesis trial of the
       patched K colorant. No timing exception is added.
     - loop records, steps 07 and 08 (routed K slack +0.56 ns or more
       before and after the ECO); run record 08
   * - E3
     - A combinational proof of the ECO netlist with ``RND`` at 0 against
       the base netlist fails: a K active weight code of 17, which the base
       never loads, rounds in one and not in the other.
     - low
     - That proof starts from the reset, and every base bench run is shown
       identical cycle for cycle on the patched RTL.
     - ``make eco-base-rule-units`` (register bank; K lane fed the codes 0
       to 16 that the base bank sends; C, M and Y lane). The whole-design
       proof, ``make eco-base-rule``, passes in three steps: the K codes stay
       at 16 or below from the reset in each routed netlist, and copies that
       read them through a clamp to 16 are equal (release 1.2 run, 200 s). ``make eco-compare``: every base bench run's trace is
       identical on the base and the patched RTL
   * - E4
     - If ``COMMIT_PEND`` cleared as soon as lane 0 loaded, a staging write
       could reach lanes 2 and 3 before they load, and one band would be
       screened with two rules.
     - low
     - None needed: ``COMMIT_PEND`` clears only when the marker has passed
       the compare. The specification now says so next to ``RND``.
     - ECO revision bench, ``+test=ahb_reset,round_commit``: staging
       writes after the commit, commits swept across a band start
   * - E5
     - The plan did not say what a fabric reset alone does to ``RND``.
     - low
     - It keeps its value, like the whole register bank; an access in
       flight may or may not take effect, as for every register.
     - ECO revision bench, ``+test=ahb_reset,round_commit``: ``WEIGHT[3]``
       read after a core reset and after a fabric reset; a write still in
       the crossing at a fabric reset is not tested
   * - E6
     - The lane proof against the golden lane does not cover the encoder in
       the register bank: an encoder written as ``16 + wr`` for every
       ``wr`` would turn 16 into code 0, and the proof would still pass.
     - low
     - The encoder sends ``16 + wr`` only for ``wr`` of 1 to 15.
     - ECO revision bench, ``+test=steady,rounding``: written ``wr`` of
       0, 1, 2, 4, 8, 15, 16 and 31 with ``RND`` at 0 and 1

Finer clock gating
------------------

The plan of the finer clock gating (the specification's section on memories)
was reviewed before its RTL was written. It put a clock gate in front of each
SRAM's ``clk0``, in series behind the stage's gate and enabled by ``csb0``
low, and one in front of every entry of ``u_cam_in``, ``u_ref_in`` and
``u_rec_out``, enabled by the entry's write. Each mode was worked through
with the change, cycle by cycle, and every reader of SRAM read data was
traced back to its read. The power figures of the plan were recomputed from
the views. The testbench was locked for this change, so no finding could be
given a new bench test.

.. list-table::
   :header-rows: 1
   :widths: 6 40 8 30 16

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - G1
     - A gate in series puts each macro's ``clk0`` one gate delay (0.25 to
       0.4 ns at ss) behind its read register's clock, and one tree of the
       release already left an SRAM clock pin 0.276 ns from the register
       mean, over the 0.25 ns bound.
     - medium
     - Each SRAM's gate sits on the core clock, enabled by the stage's
       advance with ``csb0`` low, so ``clk0`` is one gate deep like its read
       register and still has an edge only on a stage edge. The
       specification says so.
     - ``make check-routed`` (nine ``clk0`` pins against the register mean);
       sign-off timing at every corner
   * - G2
     - Clock-gate hold at an SRAM gate: the enable of
       ``u_compare.u_sram_0``'s gate comes partly from ``col_3`` in the
       descreen's gated group, while the gate's clock pin sits in the
       compare's. An enable that changes before the latch closes drops a
       read's edge, and ``read_z0`` then loads a stale word with no unknown
       anywhere.
     - medium
     - None in the RTL. The clock-gating setup and hold of every gate are
       timed at sign-off in ``func``.
     - sign-off timing, ``func``, every corner; no simulation can see it,
       since the gate models have no delay
   * - G3
     - Hold from ungated to gated registers: ``port_beat`` loads on every
       edge and feeds 2,600 entry flops behind 20 new gates. An entry
       clocked later than ``port_beat`` by more than its clock-to-output
       less hold takes the next beat. Scan chains, stitched by location,
       hop between such flops in shift.
     - medium
     - The tree balances the new groups against the port registers, and
       hold repair covers these endpoints.
     - sign-off hold at every corner in ``func`` and ``shift``;
       ``make scan-sim`` cannot see it
   * - G4
     - The equivalence proof cannot show the SRAM gating: ``clk0`` differs
       at the macro's pins, and an enable taken from another macro or of
       the wrong polarity would pass a proof that leaves ``clk0`` out. With
       ``dft_scan_en`` held at 0, no gate's test enable is proved either.
       The argument rests on each SRAM's read data being read only in the
       cycle after its read, which was checked by hand for all four readers
       (``word_next``, ``read_z0``, ``read_z1``, ``kept_raw``), at band
       edges and in drains too.
     - medium
     - A check in every bench run compares each macro's ``clk0``, one
       nanosecond after each core edge, with its stage's gated clock and
       its ``csb`` at the edge.
     - ``make power-compare``: the SRAM clock check in all 12 runs (the
       release RTL fails it, ``make power-compare-faults``). ``make
       sram-gate-proof`` proves on the RTL, and ``make sram-gate-netlist``
       on both routed netlists, that each ``clk0`` rises exactly at the
       core edges that end a cycle of its stage's advance with ``csb0``
       low. ``make check-gates`` traces every gate's test enable, the nine
       SRAM gates' included, to ``dft_scan_en``, and ``make scan-capture``
       compares every gate's clock with the pre-scan netlist at capture
   * - G5
     - Registers are paired by name: entries rewritten as blocks of their
       own would rename ``store[i]`` and leave them unpaired. The released
       units also lack the new ``dft_scan_en`` ports.
     - low
     - ``store`` and ``flags`` stay arrays under their names, written from
       per-entry clocks. The proof gives the released units the port as an
       unused input and holds it at 0 on both sides.
     - ``make power-equiv``: each FIFO equivalent to release 1.0's,
       registers paired by name, clock gates read as enables
   * - G6
     - The saving follows from the figures, but about half of it is the
       SRAM view's. The view charges 13.8 pJ on each edge of ``clk0``
       whatever ``csb0`` is, so a gated SRAM saves in the figure what the
       macro may only partly save in silicon. The three stores hold 3,120
       flops, and the stores alone would reach about 153.7 mW.
     - low
     - The run record states the SRAM part as the sign-off figure's, with
       this arithmetic and the store flop count.
     - ``make power-report`` on the changed layout; the sign-off power goal

No fault was found in scan shift (every new gate is open while
``dft_scan_en`` is 1), in either reset, at band edges, in stalls on either
input stream or on the record output, with both records pushed in one
cycle, in a read followed by a write or a deselected cycle, in a table
commit or in the enables, which are latched while the clock is low. Capture
was not checked when the change was made. ``make scan-capture`` now loads
random states through the chains of each routed netlist, gives one
functional edge and compares the captured state with the pre-scan netlist,
over patterns that open every gate.

Counter fix
-----------

The plan of the counter fix (the RTL patch and the steps of the change on
the frozen base's routed database) was reviewed apart from its making.
The review worked the modes through the patched RTL with a probe
on every core edge in copies of the bench, and used a scratch test that
reads the counters right after each abandoned-band record under four kinds
of abandon, with ``rec_tready`` high, random and held low. The patched RTL
counted as specified in every mode simulated: resets alone in mid-band
(the core reset clears the counts, the new flops and the counters, the
fabric reset leaves them), bands back to back and with a gap (203 count
pulses, each adding its own record's counts, ``BAND_COUNT`` on kind 2
alone), abandons at a page start, at a page end and with no band begun,
input stalls, back-pressure across a kind 3 record and a table commit
around an abandon. The frozen RTL failed 10 of the scratch test's reads.

.. list-table::
   :header-rows: 1
   :widths: 6 40 8 30 16

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - C1
     - In the steady run a band whose cells are all defects pushes its
       band record behind a cell record, so the counters and
       ``BAND_DONE`` move one edge before the record reaches the port
       with ``rec_tready`` high. The first wording of the update edge
       (the edge at which ``rec_tvalid`` rises with the record) was
       wrong there. The RTL timing is the frozen base's.
     - medium
     - The interface specification names the edge at which the record
       leaves the compare unit (the edge that sets ``BAND_DONE``) and
       states that the record reaches the port then or later.
     - reading only; the bench reads the counters 12 to 42 cycles after
       the record and does not pin the edge (open)
   * - C2
     - The ECO revision's register-bank proof still took the frozen bank
       as its base, and was rejected on the new ``count_done`` port, so
       its fault copy would have failed for the wrong reason.
     - medium
     - Both the proof and its fault copy take the fixed revision's bank.
     - ``make eco-base-rule-units`` and ``make eco-proofs-faults``
   * - C3
     - 31 of the 32 carry flops sit on core chain 2, up to 11 in a row,
       so the chain has to be restitched one removed flop at a time.
       Chain 2 ends 30 flops shorter than the others (1,584 against
       1,613 and 1,614), which the placed design's balance rule would
       not allow. The longest chain, and so the shift length, is
       unchanged.
     - low
     - The change restitches each removed flop's successor to its scan
       input on the updated database. The imbalance is kept and listed:
       moving chain tails between chains would reroute long scan nets for
       no gain in shift length.
     - ``make fix-checks`` and ``make eco-checks`` (scan shift through
       every chain of the routed netlists); the sign-off's shift mode
   * - C4
     - The restitched scan inputs (about 14 nets) lie outside a hold
       repair limited to the new cells' nets.
     - low
     - The change script checks hold through the new cells and every
       moved pin, restitched scan inputs included, at both corners.
     - the change's repair rounds; the sign-off's slack in mode ``shift``
   * - C5
     - The bench read the counters only at the end of each run, after a
       good band, so it gave the same reads on both RTLs.
     - high
     - The ahb_reset run reads the three counters right after two
       abandoned-band records (one ending a page, one in mid-page) and
       after the band record that follows.
     - ``+test=ahb_reset``: fails on the frozen base at four reads, passes
       on both delivered revisions; ``make counts-compare``
   * - C6
     - The first layout of the change copied the counter gate's whole
       enable cone and hung a new inverter on the root of the core reset
       tree; only the band-done input of the existing OR gate had to
       change. An equivalence proof would not see the reset term lost,
       since the counters also have an asynchronous reset.
     - low
     - The cone copy looks through every buffer kind and takes clock
       inverters for inverters, so the new OR gate reuses the existing
       inverter on the reset tree's leaf, as the base's does.
     - ``make fix-layout`` (its edit list); the sign-off's recovery and
       removal slack
   * - C7
     - The counters wrap modulo 2^32, which the interface did not say.
     - low
     - The interface specification states it.
     - reading only
   * - C8
     - A proof of the frozen against the patched RTL cannot pair registers
       that differ only under a condition (the carry registers,
       ``band_defects`` and the counters).
     - low
     - The proof reads the two counters' read data as 0 in copies of
       both RTLs, so that those registers drop out of every output's cone.
     - ``make counts-equiv`` (undecided on the whole top, listed);
       ``make counts-compare`` stands for it

Not simulated by the review: a band abandoned at beat 1 right after a band
record, a no-band abandon at a page start taken by ``tlast`` on beat 0, and
kind 3 records under back-pressure together with input stalls. The bench
does not read the counters while a kind 3 record is held at the port.

Speed grade
-----------

The plan of the 90 MHz grade (the delivered function with the core clock at
11.1 ns, the constraints scaled to the grade's limits, synthesis, placement
and routing made anew inside the same outline, and the loop kept) was
reviewed apart from its making, with the first layout's sign-off timing at
hand. The review compared the grade's sources with the ECO
revision's, worked the modes through the RTL and the constraints, ran all
twelve bench runs at 11.1 and 12.2 ns on a copy of the bench, and checked
the plan's slack budget group by group against the sign-off paths. Nothing
in the function can differ from the ECO revision: the RTL, bench and model
are the same text, and every sequence is counted in core cycles. Eleven of
the twelve runs pass at 11.1 ns, with the same record, band and abandon
counts as at 12.2 ns.

.. list-table::
   :header-rows: 1
   :widths: 6 40 8 30 16

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - G1
     - The ``bal_lim`` run fails at 11.1 ns (``writes placed at edges
       0000011111111111 before BAND_DONE and 0000000000000011 around the
       balance check``) for seeds 1 to 8, and passes at 12.2 ns. It sends
       14 bands for 14 write placements, one a band, and at 1.80 core
       cycles a fabric cycle no fabric edge reaches the last target edge
       (one before ``BAND_DONE``) in band 13. A copy with nine more bands
       passed at both periods. At 16 ns the run hangs, since 1.25 core
       cycles a fabric cycle give the fabric edges four phases and the
       fourth commit write's fifth of the core period is never reached.
     - high
     - None in the design. When no fabric edge reaches a placement not
       yet made, the run stretches one low phase of the fabric clock so
       that an edge reaches the first of them, and a commit write whose
       fifth is not reached within 16 fabric edges is placed the same
       way. All 14 placements and the five fifths are then reached in the
       14 bands at 10, 11.1, 12.2, 13.3, 16 and 20 ns (one stretch at
       11.1 and at 16 ns, none at 12.2 ns, where the run is unchanged).
     - the grade's sign-off (bench, gatesim, coverage, mutants);
       ``make bal-lim-periods`` and ``bal-lim-periods-netlists`` (every
       level at 11.1, 12.2 and 16 ns), ``bal-lim-periods-faults`` and
       ``g90-bench-faults`` (its faults caught at each period);
       ``make g90-compare`` (the same outputs on both RTLs in every cycle)
   * - G2
     - Scan shift, each reset alone in mid-band, ``RND`` and the tables
       committed between bands, bands back to back and with gaps,
       abandoned bands and stalls on every stream were worked through.
       Only events timed by the fabric clock move: in ``round_commit``
       six of twelve commits are taken with the next band instead of
       five, and the ``ahb_reset`` counter reads land at other core
       cycles, still reading right.
     - low
     - None needed.
     - the bench at 11.1 ns; ``make g90-compare``
   * - G3
     - The band-cycle figure is counted in core clock edges and the
       workload has no AHB traffic during bands, so it does not depend on
       the period: 2,049 at 11.1 and at 12.2 ns.
     - low
     - None needed.
     - sign-off's bench (workload run)
   * - G4
     - The request's held fields (``req_addr``, ``req_write``,
       ``req_wdata``) load on the fabric edge that raises the request, not
       before it as the crossing's reason said. The core reads them at
       least two core periods after it captures the request, so the
       11.1 ns bound keeps a period in hand; the synchronisers' first
       stages settle with +9.36 ns at ss, and the bridge's hold limit
       needs 93.3 ns of its 100 ns.
     - low
     - The reason in the crossing list was corrected.
     - sign-off's timing and crossings; runs ``ahb_reset``, ``commit``,
       ``core_reset``
   * - G5
     - The commit path from the register bank's staging registers into
       the lanes' active registers was in no group of the budget, though
       it is the worst routed path on the router's extraction and 13 ps
       from the worst at sign-off (+0.469 ns).
     - medium
     - ``make budget`` has a commit group (+0.711 ns placed, +0.468 ns
       routed on sign-off's extraction).
     - ``make g90-budget``; sign-off's setup at ss
   * - G6
     - The constraints are scaled as the limits say. ``dft_scan_in[8]``
       and ``dft_scan_out[8]`` keep 6.1 ns on the fabric clock, which is
       unchanged and tighter than the 5.55 ns that the limits ask of core
       ports.
     - low
     - None needed.
     - sign-off's sdc and exceptions
   * - G7
     - Every reset bound has a large margin: the reset pins into their
       synchronisers +11.2 ns at ss, the core reset tree's recovery
       +6.09 ns, removal +0.154 ns at ff, and recovery in shift mode
       +7.16 ns.
     - low
     - None needed.
     - sign-off's slack (recovery and removal, both modes)
   * - G8
     - Hold at ff is +0.130 ns in both modes, on a scan path of the
       register bank, 0.03 ns over the +0.10 ns aim, and the plan had no
       hold by group. Evening the routed tree took it to +0.08 ns.
     - medium
     - The routed hold margin stays at 0.16 ns, the tree evening was not
       kept, and run record 12 gives hold by group.
     - sign-off's hold at ff; ``make g90-path-groups``
   * - G9
     - The grade's register spread at ss fails the routed-layout check
       (0.496 ns on the router's extraction), and the pending row gave
       only the 82 MHz figures.
     - medium
     - The pending row gives the grade's figures (0.610 ns on sign-off's
       extraction) and what was tried on its tree.
     - ``make g90-checks`` (routed-layout check, open)
   * - G10
     - The SRAMs launch read data on the falling edge, so their read
       paths lose the whole 1.1 ns of the shorter period, and their timing
       comes from the typical view with a 10% derate. Sign-off reads
       +2.31 ns out of and +1.54 ns into them, as estimates.
     - medium
     - Stated in the integration notes and the README.
     - none (open)
   * - G11
     - The router's extraction reads setup 0.21 ns (K loop), 0.33 ns
       (C pre-stage) and 0.35 ns (commit path) below sign-off, so its
       margin depends on the path.
     - low
     - Closure is judged on the sign-off-like extraction of ``make
       finish-timing`` and on sign-off alone.
     - ``make g90-correlate``
   * - G12
     - The stream input group loses 0.8 ns from placement to sign-off
       (``rec_tready`` to ``u_rec_out.skid_data[31]``, a net of high
       fanout) and keeps +1.4 ns.
     - low
     - None needed.
     - sign-off's setup at ss
   * - G13
     - The four-state reset bench fixed the core half period at 6.1 ns,
       so it ran the grade's netlist at 12.2 ns.
     - low
     - The bench takes ``CORE_HALF_NS``, 5.55 for the grade.
     - ``make g90-checks`` (four-state reset)
   * - G14
     - The own checks, the netlist proof, power and the whole sign-off
       had not yet been run on the grade's layout.
     - medium
     - All run in the release run.
     - ``make signoff``
   * - G15
     - No document described the grade: the specification, the interface
       and the integration notes gave the 82 MHz clock and budgets alone.
     - medium
     - The specification has a section on the 90 MHz grade, and the
       interface and integration notes give its clock and budgets.
     - reading only
   * - G16
     - Another run could depend on the core period as ``bal_lim`` did.
       Only ``bal_lim`` computes which core edge a fabric edge reaches
       (``core_phase``, ``fabric_edge_for``); the other runs count core
       cycles or wait on fabric edges.
     - low
     - None needed. All twelve runs pass on the grade's RTL at 10, 11.1,
       12.2, 13.3, 16 and 20 ns, and the eleven others are unchanged at
       11.1 and 12.2 ns by the ``bal_lim`` fix.
     - the bench at those periods (run record 13)

The review found every group of the plan's budget positive at placement
and at sign-off, with about 0.36 ns of setup over the +0.10 ns aim, and
asked for the commit path, clock-gate enables, reset recovery and removal,
shift mode and hold by group to be shown as well (run record 12).

Spare cells and the metal-only change
-------------------------------------

The plan of the grade's two revisions (the specification's section on the
90 MHz grade, two revisions and spare cells) was read for faults before its
making. Rows S1 to S8 are that reading; S9 onwards were found while the plan
was carried out. "Open" in the last column means that no test or run covers
the row yet.

.. list-table::
   :header-rows: 1
   :widths: 6 40 8 30 16

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - S1
     - The router inserts an antenna diode by itself (it did in the
       counter change), which the cell counts leave out.
     - high
     - Seen again: the first metal-only run added a diode and two fill
       cells changed (``ANT-9401 ... and 1 diodes``; cells added 3,
       removed 2). The stage now routes with ``-bridge_antennas`` (metal
       bridges alone), counts every cell by object, fill included, and
       stops on any count above 0; the make rule also stops on a log line
       of the tools that reports an inserted, resized or moved cell.
     - ``make g90-spare-change`` (cells added, removed, resized, moved 0
       in the run with held nets and bridges, 0 antenna misses); the
       frozen check's ``base_layers`` and the goal ``metal_only_cells`` in
       ``hpv_90``'s sign-off
   * - S2
     - Spares and their tie nets in the grade's fullest edges bring back
       overflow, and the change cannot route with other nets held.
     - high
     - No grid cluster lies by the full edges. The base still ends its
       global route with 1 to 2 tracks of overflow at the top of colorant
       cluster 2 (tightest area (1297, 1490) to (1325, 1518) um, no spare
       within it), where release 1.5's layout had none; the route-stage
       repair adds the first track. The change routes with every other
       net held (S9): 74,530 nets held and 107 routed in its first round,
       none over the antenna ratio, and the router's only markers are the
       base's 132 at the notch, between port nets and the blockage.
     - ``make g90-spare-change`` (held and routed counts, router markers);
       the two final DEFs differ in the changed nets alone (130 nets, all
       others' wires identical)
   * - S3
     - An ``except`` pattern for the new clock sink would also stop the
       frozen check from judging every unused spare.
     - medium
     - ``except`` names the one spare whose clock pin joins the tree by its
       exact name (``spare_kstage_ff_0``), never a ``spare_*`` pattern;
       without it the frozen check failed on that flop alone (with the
       rename of S14, on its two names).
     - ``signoff run signoff/hpv_90.toml --only frozen`` before the
       ``except`` (clock_tree: 2 changes), then ``hpv_90``'s sign-off
   * - S4
     - The frozen start is rebuilt in every run, so nothing ties
       ``hpv_90`` to the base masks that were made.
     - high
     - The change refuses a base whose final DEF digest is not the one in
       ``grade90/hpv_90_fix.sha256``.
     - the make rule's digest check; ``make g90-spare-change-faults``
       (a wrong recorded digest is refused)
   * - S5
     - The scan stitcher takes every scan flop by cell name, so spare
       flops created before it would break the chains.
     - high
     - Spares are made after stitching and placement repair; the chain
       lengths are release 1.5's (8 of 1,610 and one of 101).
     - the placement log's chain lengths
   * - S6
     - Spares created after placement join no region group and are
       legalised outside the lane clusters.
     - medium
     - A spare whose place lies in a lane region joins that region's group
       before legalisation; the placement log names the region of each
       cluster.
     - the placement log (``spares: cluster ... in cluster_N``)
   * - S7
     - Spare types and counts not sized for the known change leave a
       cluster short, found only after the base is fixed.
     - high
     - Seen: the K staging code flops lie up to some 300 um apart, and
       the first change found no buffer near ``weight_q[3]``; each code
       flop and ``ack_rdata[7]`` now have clusters of their own. The grid
       bound of 220 um could not hold with a Manhattan distance on a 300 um
       pitch; the pitch is 250 um and the bound 260 um.
     - the spare check on the placed layout, in ``make ci`` as ``make
       g90f-spare-check-listed`` (every bound but the grid's, which is
       missed and listed)
   * - S8
     - A spare flop far from the K staging leaf lengthens the leaf, adds
       skew and eats the 0.13 ns hold margin.
     - medium
     - The kstage flops sit at the staging flops' mean; in the change run
       RND was 15 um from it and its clock arrived 0.053 ns after the
       leaf's mean at ss.
     - the change log (``RND clock arrival``)
   * - S9
     - The change's reroute leaves nets over the antenna ratio that it
       does not touch (seven, port nets among them; the base's own check
       finds none), and the nearest spare diode to one of them lies more
       than 400 um away.
     - high
     - The detailed router alone caused it: on the routed base with no
       edit at all, an incremental global route and a detailed route with
       ``-bridge_antennas`` left six nets over the ratio (net558, net567,
       net685, net704, net16433, net18464), where the base has none; the
       router reworked nets it did not route in that call. The stage now
       holds every net that the change does not touch: for the routing
       each is made special, with its shapes copied as special wires and
       its own wire detached, so that both routers see it as fixed metal;
       afterwards the special wires go and the wire is attached again
       unchanged. A probe on the base with 20 nets destroyed and routed
       again so (7 s) changed those 20 nets alone in the written DEF.
     - ``make g90-spare-change`` (0 nets over the antenna ratio in every
       round)
   * - S10
     - The change's first routing left seven changed nets over the slew
       or load limit: the RND net ran 1,262 um to the read-back gate, and
       the code flops' nets grew from 12 to 44 um to 114 to 340 um.
     - high
     - Spare buffers by the driver for a base net's new branch (the
       nearest of either drive within 60 um, else a buf4 within 200 um),
       and for a new net toward its farthest loads: one buffer up to
       150 um along the way, or for a span over 350 um a chain of buffers
       about every 300 um. With held nets, the first chain that took the
       mean of all far loads sent RND's net both ways and crept one spare
       at a time; taken toward the farthest load's group, 10 nets fell to
       1 and 0 in three rounds (RND's read-back net got three buf4 and
       one more by its driver).
     - ``make g90-spare-change`` (0 slew and 0 load misses over the base's)
   * - S11
     - With the grade's reset bypass mux mapped inverted (``mux2i`` and an
       inverter), timing-driven placement buried the inverter in its own
       buffers, and the placement's reset trees did not find the mux.
     - medium
     - The base revision's synthesis bars ``mux2i``; every other level's
       synthesis is unchanged.
     - the placement log (core reset tree over 3,596 pins)
   * - S12
     - A clock gate far from its tree's root: the colorant 2 gate drove a
       527 um net into the root buffer, 0.52 ns of slew at ss in sign-off.
     - medium
     - The grade's base revision puts one clock buffer halfway along that
       net (buffering every clock net over 250 um took setup to
       -0.033 ns).
     - the base revision's sign-off, electrical
   * - S13
     - The grade's base revision's tree, rebuilt with the spares, spreads
       the register arrivals wider than release 1.5's grade and leaves two
       SRAMs early.
     - medium
     - Seen in ``make check-routed`` on ``hpv_90_fix`` (the same on
       ``hpv_90``): ``core_clk`` registers spread 0.747 ns at ss (release
       1.5's grade 0.579 ns) and 0.259 ns at ff, against the tree's aim of
       0.25 ns; ``u_descreen.u_sram_0`` and ``u_sram_1`` arrive 0.273 ns
       before the register mean at ss (bound 0.25 ns), 0.131 ns at ff.
       Setup and hold pass at every corner in sign-off with these
       arrivals. No attempt was made, as the register spread row asks.
     - open (``make g90f-checks``, ``make g90-checks`` fail on it)
   * - S14
     - A used spare renamed after the register it becomes counts in the
       frozen figures as one cell removed and one added, so a metal-only
       change misses its goal of 0 by name alone.
     - medium
     - Seen: ``hpv_90``'s first whole sign-off read ``metal_only_cells``
       2 (``spare_kstage_ff_0`` removed, ``u_regs.weight_round$_DFF_PP0_``
       added). The spare keeps its name; the change's listing
       (``change_objects.txt``) pairs it with the register for scan
       capture, and sign-off's equiv and rtl checks pair it by function.
     - ``signoff run signoff/hpv_90.toml --only frozen,goals,...``
       (``metal_only_cells`` 0, equiv and rtl pass); ``make g90-checks``
       (scan capture pairs 1 spare flop)
