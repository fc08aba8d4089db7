Biebrzan-HPV specification
==========================

Biebrzan-HPV is the halftone-domain page verifier of an inline inkjet-press
inspection ASIC. One instance serves one 2,048-pixel camera tile. It
re-screens the reference contone band with the press's multilevel
error-diffusion kernel, descreens that halftone and the camera scan with the
same 8x8 tent filter, compares the two per 4x4 cell and reports defects and
column streaks. Once per band it measures the edge balance of the
differences, moves the scan window and requests a row offset from the host
DMA.

The block is one flat sky130hd design (top module ``hpv_top``) of about
48,500 standard cells and nine ``sky130_sram_2kbyte_1rw1r_32x512_8`` macros.
The plan counted about 38,000 cells. Synthesis gives 48,457 with
``ROWS_IN_FLIGHT`` at 4, the only value that meets the throughput (run
record 01); it gave 52,295 before the FIFO entries were clock gated (run
record 09).
The core clock runs at 82 MHz (12.2 ns) and the AHB-Lite control port at
50 MHz on its own clock. A faster grade of the same block runs the core
clock at 90 MHz (section 90 MHz grade). Ports, registers and records are defined in the
interface specification (Biebrzan-HPV interface, all sections), which this
document does not repeat.

Pixels and bands
----------------

A band is four rows of 2,048 pixels in four colorants (C, M, Y, K, numbered
0 to 3). Every pixel is an 8-bit ink amount, 0 for no ink and 255 for full
ink, in the reference and in the scan alike. Each input stream carries one
band as 2,048 beats, one beat per pixel column ``x``. Byte ``4r + c`` of a
beat holds row ``r`` and colorant ``c``. Beat 2,047 carries ``tlast``, and
beat 0 of the first band of a page carries ``tuser``.

Bands flow back to back. The throughput requirement is one band every 2,060
core cycles at most, which at 82 MHz and 600 dpi is about 400 m/min of web.
Back to back, a band takes 2,048 cycles, which leaves 12 spare cycles per
band. No band-boundary event is allowed to stall the streams, so table
switches and SRAM address restarts follow a band-start marker that travels
with the data.

Bands are counted from 0 at the first band of each page. Band ``n`` of a page
holds page rows ``4n`` to ``4n + 3`` as delivered by the host DMA.

Data flow
---------

The reference stream enters on the left edge, passes a skid buffer and the
row skew, and reaches the sixteen error-diffusion lanes. Each lane screens
one row of one colorant at one pixel per cycle. The halftone levels are
deskewed, mapped to drop values and descreened. The scan stream enters on the
notch's lower inner edge, passes a skid buffer, a 16-beat FIFO, a delay line
that matches the screening latency and the nine-position window. Both
descreened images meet in the compare, which writes records to the record
FIFO and feeds the alignment.

.. list-table::
   :header-rows: 1

   * - unit
     - module
     - function
   * - reference ingress
     - ``hpv_ref_in``
     - skid buffer, beat counter, framing checks, page synchronisation
   * - row skew
     - ``hpv_row_skew``
     - delays row ``r`` by ``2r`` beats, with its valid and marker bits
   * - error-diffusion lane
     - ``hpv_ed_lane``
     - one row of one colorant, one pixel per cycle (16 instances)
   * - colorant cluster
     - ``hpv_ed_colorant``
     - four lanes, their down-error registers and the error-row store
   * - error-row store
     - ``hpv_err_store``
     - packs four errors per SRAM word and reads them back for the next band
   * - camera ingress
     - ``hpv_cam_in``
     - skid buffer, FIFO, beat counter, framing checks, page synchronisation
   * - camera window
     - ``hpv_cam_window``
     - latency-matching delay line and the nine-position window select
   * - descreen
     - ``hpv_descreen``
     - deskew, drop-value map, 8x8 tent for both images, partial-sum SRAMs
   * - compare
     - ``hpv_compare``
     - tolerances, defects, column-streak sums in SRAM, cell records
   * - alignment
     - ``hpv_align``
     - edge balance, window and row offset for the band after next
   * - record egress
     - ``hpv_rec_out``
     - record FIFO and the ``rec_*`` stream
   * - band control
     - ``hpv_band_ctrl``
     - advance enable, band pairing, drain
   * - register bank
     - ``hpv_regs``
     - staging and active tables, control, status, counters
   * - AHB bridge
     - ``hpv_ahb_bridge``
     - AHB-Lite slave in the fabric domain, handshake to the register bank
   * - wrappers
     - ``hpv_sram_512x32``, ``hpv_clock_gate``, ``hpv_sync``,
       ``hpv_reset_sync``, ``hpv_spare_tie``
     - the only instances of kit cells and macros

Advance enable
~~~~~~~~~~~~~~

The whole pipeline moves on one advance enable. Band control computes it one
cycle ahead from registered state and distributes it through a registered
fan-out tree to the clock gate of each unit. In mid-band, the pipeline
advances when a reference beat and a camera beat are both held at the
ingress and the record FIFO has room for every record that the stages behind
the compare can still produce. Otherwise it stalls, and no state changes.

At a band boundary, the pipeline advances into the next band when both
streams hold beat 0 of it. Whenever the next reference and camera beats are
not both available at a boundary, the pipeline advances with invalid beats
until the tail of the band has left the compare, and then waits. Invalid
beats change no lane state, SRAM, streak sum, balance or record.

Every beat carries a valid bit, a band-start marker, a page-start marker and
its column through the skew, the lanes, the deskew, the camera window and the
later stages. Each stage loads its active table and restarts its SRAM
addresses when the band-start marker reaches it. Two bands are in the
pipeline at once around every boundary.

Latency
~~~~~~~

While ``rec_tready`` stays high and no band gives more records than it has
beats, the ports follow fixed cycles, counted in core cycles:

.. list-table::
   :header-rows: 1

   * - event
     - cycle
   * - last beat of a band
     - 2,047 cycles after its first beat on the later stream, when both
       streams offer every beat and the band's first beats come right
       behind the band before or more than 40 cycles after it; 2,048 for
       the first band after a core reset
   * - band record (kind 2) of band ``n``
     - 34 cycles after the later of the band's last beats is taken, or in
       the cycle after the record ahead of it is taken if that is later
   * - ``dma_row_offset_valid`` for band ``n``
     - 33 cycles after the later of band ``n``'s last beats is taken
   * - abandoned-band record (kind 3)
     - 36 to 40 cycles after the failing column is complete at the ports,
       that is after the later of the failing beat and the other stream's
       beat of the column before it (for ``tuser``, the later of the two
       first beats), or in the cycle after the record ahead of it is taken
       if that is later
   * - ``ref_tready`` and ``cam_tready`` after a core reset
     - low at the first three core edges after ``rst_n`` rises and high at
       the fourth; with ``dft_test_mode``
       high, low at the first and high at the second

Once the next band's first beats are taken, the pipeline advances only in
cycles with a beat on both streams, and not in the cycle in which a framing
error is found. A band record, pulse or kind 3 record still in the pipeline
then comes one cycle later for each cycle without an advance.

Cell records, bands whose first beats come 1 to 40 cycles after the band
before, and the first band after an abandoned band have no fixed cycle.
With ``ROWS_IN_FLIGHT`` at 2, only the row for ``ref_tready`` and
``cam_tready`` after a core reset holds.

Page synchronisation and framing
--------------------------------

After a core reset, and after a framing error, each ingress discards beats
until it holds a beat with ``tuser`` set, which is taken as beat 0 of a
page's first band. Processing starts when both streams hold such a beat.
Pairing by page start keeps the two streams from settling one whole band
apart after a reset or an error.

While a page is processed, each ingress counts beats. A framing error is any
of these:

- ``tlast`` on a beat other than 2,047 of a band, or no ``tlast`` on beat
  2,047;
- a band start at which one stream has ``tuser`` and the other has not.

A framing error sets ``STATUS.FRAME_ERR`` and abandons the band in progress.
No more beats of it are accepted, the pipeline drains it with invalid beats,
and an abandoned-band record (kind 3) ends its records. The cell records of an
abandoned band that precede that record are not specified. The failing
column's beats are discarded on both streams, ``tuser`` or not. Both
ingresses then discard to their next ``tuser`` beat. ``tuser`` on a beat
other than beat 0 of a band is ignored.

Error diffusion
---------------

Each lane screens pixel ``p = P(r, x)`` of its row ``r`` and colorant ``c``.
The errors ``e`` are saturated signed 8-bit values (-128 to 127). With the
colorant's weights in sixteenths (``wr``, ``wur``, ``wu``, ``wul``, 0 to 16),
the sum is::

   v = p + fl(wr * e(r, x-1)) + fl(wur * e(r-1, x+1))
         + fl(wu * e(r-1, x)) + fl(wul * e(r-1, x-1))

where ``fl(a) = floor(a / 16)`` (an arithmetic shift by four). The sum lies in
-512 to 763. The level is the number of thresholds that the sum reaches::

   L = (v >= t1) + (v >= t2) + (v >= t3)

with the colorant's unsigned 8-bit thresholds ``t1``, ``t2`` and ``t3``, which
need not be ordered. The lane's output is ``L`` (2 bits) and its new error
``e(r, x) = sat8(v - d[L])``, where ``d[0]`` to ``d[3]`` are the colorant's
unsigned 8-bit drop values and ``sat8`` clamps to -128 to 127.

Errors outside the band are zero: ``e(r, -1)``, ``e(r-1, -1)`` and
``e(r-1, 2048)``. The row above row 0 is row 3 of the previous band of the
same page, read from the error-row store. On the first band of a page it is
zero.

Row ``r`` is delayed by ``2r`` beats, so lane ``r`` works on column ``x - 2r``
while lane 0 works on ``x``. Lane ``r`` then needs ``e(r-1, x+1)``, which lane
``r-1`` computed in the previous cycle, and ``e(r, x-1)``, which it computed
itself in the previous cycle. Neither can take a register. The other two
terms come from two delay registers in lane ``r``. The loop is therefore one
cycle long and must sit within one colorant cluster.

The error-row store of each colorant holds row 3's errors of the band, four
columns per word (column ``4w + i`` in bits ``8i + 7`` to ``8i``, word
``w``). Lane 3 writes word ``w`` once it has screened column ``4w + 3``, and
lane 0 of the next band reads word ``w`` before it needs column ``4w``. Each
four-beat slot has one read and one write. Because lane 3 trails lane 0 by
six columns, the read of a word always comes before its overwrite.

Rounding on K
~~~~~~~~~~~~~

The second revision of the block (the ECO revision) adds a rounding rule for
the K colorant's in-row term. When ``WEIGHT[3].RND`` is 1, the K lanes form
the sum with::

   v = p + fr(wr * e(r, x-1)) + fl(wur * e(r-1, x+1))
         + fl(wu * e(r-1, x)) + fl(wul * e(r-1, x-1))

where ``fr(a) = floor((a + 8) / 16)``, which equals ``fl(a)`` plus bit 3 of
``a`` in two's complement. A tie rounds up, toward positive values, for
negative products too: ``wr = 8`` and ``e = -1`` give 0, not -1. The other three terms, the
level, the drop and ``sat8`` are unchanged. Because ``|wr * e|`` is at most
2,048, ``fr`` lies in -128 to 127 and ``v`` stays within -512 to 763. With
``wr`` at 0 or 16 the product has bit 3 clear, so rounding changes nothing.
At column 0 the in-row error is zero, so the in-row term is zero under both
rules. With ``RND`` at 0, its reset value, and in the base revision, which
has no such bit, every lane uses ``fl`` as above. C, M and Y never round.

``RND`` is a staged field like the weights. It is written to the staging
copy, committed by ``CTRL.COMMIT`` and loaded by each K lane, with the rest
of the K table, when the band-start marker of the first band after the
commit reaches that lane. A band already in the lanes keeps the rule it
started with, so no band is screened with two rules, and a write to the
staging copy alone changes no band. ``COMMIT_PEND`` stays set until the
marker has passed the compare, long after lane 3 has loaded, so a staging
write cannot reach the K lanes between lane 0's load and lane 3's. A core
reset restores truncation at once. A fabric reset alone leaves ``RND``, like
the rest of the register bank, as it was.

The bit is one flip-flop in the register bank, in the ``core_clk`` domain,
clocked by the K weight staging register's clock gate. The staging bus
carries it to the K lanes in the codes of ``wr`` that no weight uses: for
``RND`` at 1 and ``wr`` of 1 to 15, the K lanes receive ``16 + wr``. Each K
lane decodes its active code into the weight and the rounding flag, and adds
the flag and bit 3 of the in-row product into the least significant column
of its sums. In the base revision that column already takes a carry from a
tie cell (``hpv_spare_tie``), held at 0, so that the ECO only rewires it.

Rows in flight
~~~~~~~~~~~~~~

``ROWS_IN_FLIGHT`` on ``hpv_top`` sets the number of lanes per colorant. The
built and signed-off value is 4. With 2, each colorant has two lanes, each of
which serves two rows in alternate cycles (lane 0 rows 0 and 2, lane 1 rows 1
and 3). The pipeline then takes at most one beat every two cycles, the
throughput halves, and every record, offset and register value is the same as
with 4. The value 3 is not legal because it does not divide a band.

Halftone map and deskew
-----------------------

The 2-bit levels leave lane ``r`` at column ``x - 2r``. The deskew delays row
``r`` by ``6 - 2r`` beats (48, 32 and 16 bits for rows 0 to 2), so that the
four rows of a column are together. Each level is then mapped to its ink
amount ``h = d[L]`` with the colorant's drop values of the band.

Scan window
-----------

The window offset ``w`` (-4 to +4) aligns scan column ``x + w`` with
reference column ``x``. The scan image used for band ``n`` is::

   s(r, x) = S(r, x + w)      if 0 <= x + w <= 2047
   s(r, x) = 0                otherwise, and column x is not valid

where ``S`` is the camera beat of the same band. A scan column is never
taken from a neighbouring band.

Descreen
--------

Cell column ``j`` (0 to 511) of band ``n`` is descreened with an 8x8 tent
that covers columns ``4j - 2`` to ``4j + 5`` and the rows of bands ``n - 1``
and ``n``. The horizontal weights are 1, 2, 3, 4, 4, 3, 2, 1. The previous
band's rows 0 to 3 take vertical weights 1, 2, 3, 4, and the current band's
rows 0 to 3 take 4, 3, 2, 1. Columns outside 0 to 2,047 contribute zero.

For each image ``I`` (the halftone ink ``h`` or the scan ``s``), colorant and
cell column, two half sums are formed::

   C(j) = sum over r = 0..3, i = 0..7 of (4 - r) * k(i) * I(r, 4j - 2 + i)
   N(j) = sum over r = 0..3, i = 0..7 of (r + 1) * k(i) * I(r, 4j - 2 + i)

with ``k = (1, 2, 3, 4, 4, 3, 2, 1)``. Each half sum is at most
255 x 10 x 20 = 51,000 and is scaled before use::

   q(H) = floor((H + 8) / 16)

which is at most 3,188 and fits 12 bits. The descreened value of the cell is
``q(C(j))`` of the current band plus ``q(N(j))`` kept from the previous band.
The three descreen SRAMs hold ``q(N(j))`` of both images and four colorants
(8 x 12 = 96 bits) at word ``j``. On the first band of a page the kept value
is zero. The scan's kept value is taken with the window of the band that
wrote it.

Compare
-------

For each cell column ``j`` and colorant ``c`` of a band the compare forms:

- the tone ``T = q(C_h(j)) + q(N_h(j))``, 0 to 6,376 (13 bits);
- the scan value ``U = q(C_s(j)) + q(N_s(j))``;
- the difference ``D = U - T`` (14-bit signed);
- the tolerance ``tol = TOL[c][T >> 11]``, where ``T >> 11`` is 0 to 3.

A cell is valid when every column of its tent that lies within 0 to 2,047 is
a valid scan column under the band's window. Cells that are not valid give
no record, leave their streak sums as they were and take no part in the
balance. A valid cell is a defect when ``|D| > tol``.

Column streaks
~~~~~~~~~~~~~~

For each cell column and colorant the streak sum ``Z`` (16-bit signed) adds
up the differences of the page's bands. For a valid cell::

   Z' = sat16(Z + D)

where ``Z`` is zero on the first band of a page. When ``|Z'| > STREAK_LIM[c]``
the cell is a streak and ``Z`` is stored as zero, otherwise ``Z'`` is stored.
The two streak SRAMs hold ``Z`` of four colorants (4 x 16 = 64 bits) at word
``j``.

Records
~~~~~~~

A valid cell that is a defect or a streak gives one cell record. Records leave
in order of cell column, and of colorant within a column. After cell column
511 the band record ends the band, with ``rec_tlast`` set. Every band that
is not abandoned gets a band record.

Alignment
---------

The balances are taken from the band's own rows alone, so that each band
measures exactly the offsets it was screened and windowed with. For each
valid cell and colorant of band ``n`` the compare forms, from the half sums
of the current band:

- the band tone ``Tb = q(C_h(j)) + q(N_h(j))`` and the band scan value
  ``Ub = q(C_s(j)) + q(N_s(j))``, whose vertical weights add up to 5 on
  every row of the band;
- the band difference ``Db = Ub - Tb``;
- the horizontal gradient ``gx = Tb(j+1) - Tb(j-1)``, zero for cell columns
  0 and 511;
- the vertical gradient ``gy = q(N_h(j)) - q(C_h(j))``, positive where the
  tone rises toward the band's last row.

The balances of band ``n`` add up the band differences at edges, over all
valid cells and colorants::

   Bx = sum of Db where gx >= EDGE_MIN, minus sum of Db where gx <= -EDGE_MIN
   By = the same with gy

Each balance gives a correction of +1 when it is below ``-BAL_LIM``, -1 when
it is above ``BAL_LIM``, and 0 otherwise. A scan that lags the reference by
``s`` columns gives a negative ``Bx`` while the window is below ``s``, so the
window moves toward ``s``. The row offset follows the same rule with ``By``.
The kept sums of the previous band are left out of the balances because they
were taken with that band's offsets, which would make the loop overshoot
after every change. The sums are compared in full, over their whole range,
so every ``BAL_LIM`` up to its largest value can be crossed.

The reset values, ``EDGE_MIN`` at 128 and ``BAL_LIM`` at 16,000, come from
the balances that the press's own halftone gives. They were measured on the
reference model over 40 pages of 24 bands (``make align-sweep``), each
colorant made of blocks about 150 columns wide and 20 rows tall with one
tone each, drawn from 30 to 69 or from 190 to 249, the scan displaced by
-3 to +3 columns and 0 to 3 rows:

- With both offsets right the re-screened halftone equals the print, and
  both balances are 0.
- With the row offset right and the window wrong, the texture alone gives
  ``|By|`` up to 14,319 at ``EDGE_MIN`` 128. At 64 it gives up to 29,389,
  because most gradients between 64 and 128 come from the texture.
- With the row offset right, a window one column off gives ``|Bx|`` of
  17,676 or more, of the right sign (one page per error).

``BAL_LIM`` at 16,000 lies between the last two, so that the row offset
stays still while the window moves, and a window one column off is
corrected. With the row offset wrong, the texture reaches both balances
(``|Bx|`` up to 53,598 with the window right, and ``By`` of the wrong sign
on about a third of the bands with the row one short), so the window can
step away until the row offset is right. From random offsets, 38 of the 40
pages settle within 24 bands, against 12 of 40 at ``EDGE_MIN`` 64 and
``BAL_LIM`` 2,000. On 20 aligned pages that carry defects (three columns of one colorant without ink
and a 16 by 2 pixel blob of inverted ink) no offset moves at ``BAL_LIM``
10,000 or above, while at 2,000 the offsets move on 13 to 17 of them.

Alignment lags one band, because band ``n``'s balance is known about ten
cycles after its last beat, when band ``n + 1`` is already streaming. The
offsets for band ``n + 2`` are those that band ``n`` was measured with plus
band ``n``'s correction::

   w(n+2) = clamp(w(n) + cx(n), -4, +4)
   o(n+2) = clamp(o(n) + cy(n), 0, 3)

A correction is never added to the latest offsets, which would make both
loops oscillate on a steady scan. Bands 0 and 1 of a page use
``ALIGN_INIT`` as it stands when the page's first beats are taken. With its
``FREEZE`` set then, every correction of the page is zero. An abandoned band
gives no correction and the next page starts again from ``ALIGN_INIT``.

Each ingress entry keeps ``ALIGN_INIT`` as it stood when its beat was taken
at the port, so a page's first beats carry it through any stall that holds
them in the ingress. A page takes the value of its later first beat, which
is the one taken while the other stream already held a taken ``tuser`` beat.
When both or neither were, the page takes the camera beat's value.

``o(n+2)`` is driven on ``dma_row_offset`` with a one-cycle
``dma_row_offset_valid`` pulse during band ``n + 1``, for the host DMA to
apply to band ``n + 2``. Band ``n``'s row offset ``o(n)`` is the number of
rows by which the DMA delays the page for that band: band ``n`` carries page
rows ``4n - o(n)`` to ``4n + 3 - o(n)``, rows above the page being blank.
The window ``w(n + 2)`` applies from band ``n + 2``'s first scan column.

Register access
---------------

The register bank lies in the core domain. The AHB bridge captures each
access, holds ``ahb_hreadyout`` low, and passes address, data and direction
to the core over a four-phase level handshake on two ``hpv_sync``
synchronisers. Read data returns the same way. The held address, data and
direction have no reset. Each side acts only on a rise of the other's level
that it has seen low since its own reset, and the bridge raises a request only
while the synchronised acknowledge is low. A reset of one domain alone can
therefore neither repeat an access nor invent one.

Screening tables are double-buffered. Writes go to a staging copy, and
``CTRL.COMMIT`` loads the staging copy into each stage when the next
band-start marker reaches it. From the commit until the marker has passed the
last stage that loads a table (the compare), ``STATUS.COMMIT_PEND`` is set and
staging writes are answered with ERROR. Every band is therefore screened,
mapped and compared with one table.

Clocks, resets and modes
------------------------

.. list-table::
   :header-rows: 1

   * - clock
     - port
     - functional
     - scan shift
     - setup / hold uncertainty
   * - ``core_clk``
     - ``clk``
     - 12.2 ns
     - 50 ns
     - 0.35 / 0.05 ns
   * - ``fabric_clk``
     - ``ahb_hclk``
     - 20 ns, asynchronous to the core
     - 50 ns
     - 0.6 / 0.05 ns

Each domain has an active-low reset (``rst_n``, ``ahb_hresetn``), asserted
asynchronously and released through ``hpv_reset_sync``. The crossings are the
request and acknowledge levels, the interrupt level, and the two resets.
Every crossing is bounded by ``set_max_delay -ignore_clock_latency`` of at
most 12.2 ns with ``set_false_path -hold``.

A core reset alone empties the pipeline and the record FIFO, restores the
register bank to its reset values, and drops ``ref_tready``, ``cam_tready``
and ``rec_tvalid``. The bridge sees a copy of it that is synchronised again
in the fabric domain, so that its state and request level see one value of
it at each ``ahb_hclk`` edge. An access in flight when it is asserted ends
with ERROR, except one that the core has already performed and whose
acknowledge reaches the bridge before the reset does, which may end OKAY.
Every later access is answered with ERROR until the reset has ended. After
it the ingresses wait for a page start.

A fabric reset alone clears the bridge's control and leaves the core running.
An access in flight may or may not take effect in the core. The first access
after it waits until any handshake that the core is still completing has
ended.

The modes are ``func`` and ``shift``. Full scan puts every flip-flop on one of
eight core chains or the fabric chain. ``dft_test_mode`` bypasses the reset
synchronisers and ``dft_scan_en`` enables every clock gate during shift.
``func`` holds both at 0 by case analysis and ``shift`` at 1.

Memories
--------

.. list-table::
   :header-rows: 1

   * - SRAMs
     - content
     - word
     - accesses per four beats
   * - 4 error-row stores
     - row 3's saturated errors of one colorant
     - four columns
     - one write, one read
   * - 3 descreen stores
     - ``q(N)`` of both images and four colorants, 12 bits each
     - one cell column
     - one read, one write
   * - 2 streak stores
     - ``Z`` of four colorants, 16 bits each
     - one cell column
     - one read, one write

Only port 0 is used. Port 1 is tied off (``csb1`` high, ``clk1`` low). An
SRAM's read data is registered at the next rising edge, whatever the advance
enable does in that cycle. Each SRAM has a clock gate of its own on the core
clock, enabled by its stage's advance with ``csb0`` low, so ``clk0`` has an
edge only in a stage cycle that reads or writes it. Its read data then holds
through the cycles without an edge, and is never read later than the cycle
after the read. Timing figures that rest on the SRAM's typical-only Liberty
are estimates.

The entries of the camera and reference FIFOs and of the record FIFO are
clocked only when they are written: each entry has a clock gate enabled by
its write. Pointers, fill counts and port registers run on the core clock.

Floorplan
---------

The core is an L: a long arm across the full width at the bottom and a short
arm at the left above it. The top-right corner of the bounding box is the
camera front end's notch. Utilization is the area of standard cells, taps
and SRAMs over the area of the L, taken at the placement of the synthesized
netlist with scan flops, before the clock tree and repair. A starting
utilization of 46% fixes the L's area, the SRAM stacks fix the arms' heights,
and the notch takes 20% of the core box.

The RTL is frozen. The outline below is fixed in the flow's settings
(``frozen_outline``), so the late change keeps it, and its figures are those
that ``make floorplan`` prints.

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - die
     - 3,443.56 x 2,632.96 um
   * - core box
     - 3,423.32 x 2,611.20 um, 10.12 um inside the die in x and 10.88 um in y
   * - notch
     - 1,694.18 x 1,055.36 um, from (1,749.38, 1,577.60) to the die's corner
   * - short arm width
     - 1,729.14 um
   * - L area
     - 7,151,003 um2
   * - cells with scan flops, taps
     - 729,672 um2
   * - SRAMs
     - 2,560,846 um2
   * - starting utilization
     - 46.01% over the L

.. list-table::
   :header-rows: 1

   * - region
     - holds
   * - long arm, right end under the notch
     - the three descreen SRAMs stacked, the lowest mirrored so that every
       port 0 faces the corner
   * - long arm, under the notch's lower-left vertex
     - the four colorant clusters side by side, K nearest the compare, and
       the descreen and scan window to their right under the camera pins
   * - long arm, left part
     - the two streak SRAMs near the bottom edge, the compare, the record
       egress, the register bank and the bridge
   * - short arm
     - the four error-row SRAMs in two rows, port 0 facing down
   * - notch
     - nothing: a placement blockage and a routing obstruction on met1 to
       met5

Every SRAM edge with pins has a channel of at least 60 um, with soft
blockages over it, and each SRAM's top edge sits 0.8 um above a multiple of
6.9 um. Each colorant cluster is a placement region 250 um wide and 500 um
deep (280 um wide for K, which keeps room for the late change). It holds the
colorant's registers and the gates that feed that colorant alone, about
51,000 um2 at the floorplan, which fills 41% of the region (36% for K), so
that the lanes' paths stay inside it. The regions stand 40 um apart and 40
um below the long arm's top edge, and the row ends 334 um right of the
notch's lower-left vertex, so that K lies 913 to 1,193 um from the core's
left edge, which keeps the shift-mode reset paths to its lanes within their
12.2 ns bound. The gaps keep the row skew's registers, which serve every
colorant, from lining up in single file between the regions. Pins on
horizontal edges are on met2 and on vertical edges on met3. The grid is met1
rails, met4 vertical straps every 54.4 um and met5 horizontal straps every
27.2 um, crossing the SRAMs on met5. The leftmost met5 strap of each track
runs to the die's left edge, where its end is a pin, and the lowest strap is
a pin along the bottom edge.

Budgets
-------

Throughput
~~~~~~~~~~

At 600 dpi a four-row band is 0.169 mm of web. At 82 MHz and 2,060 cycles a
band, 39,800 bands a second give 6.74 m/s, or 404 m/min. Back-to-back bands
take 2,048 cycles, so the 12 spare cycles cover the pipeline's only
per-band cost, which is none while both streams keep up: table switches,
SRAM address restarts and the drain happen under the band-start marker and
never stop the streams.

Error-diffusion loop
~~~~~~~~~~~~~~~~~~~~

At ss 1.60 V 100 C the loop has 12.2 ns less 0.35 ns of uncertainty, about
0.47 ns of setup and 0.87 ns of clock-to-output of ``sdfxtp_1``. The 5%
late derate on the path takes another 0.5 ns, which leaves about 10.0 ns of
logic and wire. The K lanes keep 0.3 ns of that for the late change, so
their budget is 9.7 ns. A full adder (A to SUM) takes 1.24 ns and a 4:1
multiplexer from its select 1.35 ns there, so the loop is planned at seven
such levels (about 8.7 ns) with about 1 ns for wire, including the link from
the lane above. The plain loop (multiply, add, three compares, select,
subtract, saturate) needs about 13 ns and is kept only as the golden
version.

SRAM slots
~~~~~~~~~~

Every SRAM is used through its single read-write port. Each store needs
exactly one read and one write per cell column or per four-column error word,
so each four-beat slot holds two accesses and leaves two cycles free. A read
is issued at a fixed phase of the slot and its data registered at the next
advance edge.

Power and IR drop
~~~~~~~~~~~~~~~~~

The nine SRAMs are taken at 5 mW each, as the requirements fix, so 45 mW.
The logic's power comes from the workload run of the testbench, at 82 MHz
and the typical corner, and the whole block must stay at or under 150 mW
with the SRAMs' 45 mW included. The SRAM clock gates and the FIFO entry
gates (section on memories) keep clock edges off the SRAMs and registers
that a cycle leaves unchanged. The block is
fed from the ends of its met5 straps on the left and bottom edges, and the
static drop of each rail must stay under 3% of the supply. The block is one
level, so the whole 3% is its own.

90 MHz grade
------------

The 90 MHz grade serves a faster press line. It has the function of the
ECO revision, the outline, ports, pin shapes and pin order of the base
revision and the same SRAMs, and differs only in its core clock and what
follows from it.

.. list-table::
   :header-rows: 1

   * - figure
     - 82 MHz
     - 90 MHz grade
   * - core clock, functional
     - 12.2 ns
     - 11.1 ns
   * - a band at 2,060 cycles
     - 25.1 us, 404 m/min of web
     - 22.9 us, 443 m/min of web
   * - ``ref_*`` and ``dma_*``, other core ports
     - 6.1 ns
     - 5.55 ns
   * - ``cam_*``
     - 4.3 ns
     - 3.91 ns
   * - ``rec_*``
     - 5.5 ns
     - 5.0 ns
   * - crossings and reset inputs, ``set_max_delay``
     - 12.2 ns
     - 11.1 ns
   * - power on the workload at tt, SRAMs at 5 mW each
     - at most 150 mW
     - at most 164 mW, the same energy per band

The fabric clock, scan shift at 50 ns, the uncertainties and the ports'
driver and load are those of the 82 MHz grade. Every sequence of the block
is counted in core cycles, so a band still takes 2,048 cycles back to back
and the 12 spare cycles stay.

At ss 1.60 V 100 C the loop has 11.1 ns less 0.35 ns of uncertainty and
about 0.47 ns of the scan flop's setup, so a loop path must arrive within
about 10.3 ns of its clock edge, clock-to-output and the 5% late derate
included, against 11.4 ns at 82 MHz. The loop of the ECO revision is kept.
Synthesized for 11.1 ns and placed on the 82 MHz floorplan, its worst paths
arrive 8.7 to 9.0 ns after the edge without wires, and the lanes'
pre-stage 9.2 to 9.4 ns; placement adds 0.6 to 1.2 ns (run record 12).

Two revisions and spare cells
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The grade is made in two revisions that share one set of base layers
(every layer up to and including li1, with the cells' own drawing), like
the 82 MHz grade's, so that a change found after the base masks are made
needs new metal masks only:

- ``hpv_90_fix``, the base revision: the base revision's function (its
  fixes, the in-row term truncated, the spare tie in each K lane) at
  11.1 ns, synthesized, placed and routed anew on the grade's floorplan with
  the spare cells below.
- ``hpv_90``, the delivered grade: the ECO revision's function, made from
  ``hpv_90_fix``'s routed layout by a metal-only change. The rounding of
  section Rounding on K is built from spare cells; no cell is added,
  removed, moved or resized, fill, decap, tap and diode included.

Spare types. Each is a kit cell; one of each kind the known change needs
and the usual fixes call for:

.. list-table::
   :header-rows: 1

   * - type
     - cell
     - for
   * - ff
     - ``sdfrtp_1``
     - a new register: the design's scan flop with its reset
   * - inv2, inv4
     - ``inv_2``, ``inv_4``
     - inversion and polarity, two drives
   * - buf2, buf4
     - ``buf_2``, ``buf_4``
     - slew and load on a new net, and long new nets
   * - dly
     - ``dlygate4sd3_1``
     - hold on a new short path
   * - nand2, nor2
     - ``nand2_2``, ``nor2_2``
     - logic
   * - aoi21, oai21
     - ``a21oi_2``, ``o21ai_2``
     - and-or and or-and with inversion
   * - mux2, xor2
     - ``mux2_2``, ``xor2_2``
     - selection, compare and parity
   * - diode
     - ``diode_2``
     - antenna on a new long net

Sizing. The known change is the rounding on K: the RND register, the K
code's bit 4 as sent to the lanes (``wr[4] | RND & |wr[3:0]``), the
read-back of ``WEIGHT[3]`` bit 7 with its address decode, and in each K
lane the decode of the active code and the carry. Mapped onto the spare
types alone it needs one ff; by the K staging flops two nor2, a nand2, an
aoi21 and an inverter; by the address flops four nand2 and five nor2; by
``ack_rdata[7]`` an aoi21 and an inverter; and in each K lane three nor2,
a nand2, an inverter and an aoi21. Each cluster that the change touches
holds twice that demand, so that a second change of the same size fits,
and buffers, delay cells and a diode for the new nets. The K staging code
flops lie up to some 300 um apart, pulled by their loads, so each of the
five has buffers of its own for the branch that the change adds to its
output.

Clusters and places. The plan (``grade90/spare_plan.txt``) places 147
clusters, each at the mean place of the logic it serves, found by name
after placement:

- ``kstage``, at the K weight staging flops: two ff, four nor2, two nand2,
  two aoi21, four inv2 and one of each other type; ``kwr0`` to ``kwr4``,
  one at each K staging code flop: two buf4, a buf2, a delay cell and a
  diode each; ``addr``, at the AHB address flops: eight nand2, ten nor2
  and one or two of each other type; ``rdata7``, at ``ack_rdata[7]``: two
  aoi21, two inv2, two buf4, a buf2, a delay cell and a diode;
- ``klane0`` to ``klane3``, at each K lane's slot-0 code flops, inside the
  K cluster's region: six nor2, two nand2, two aoi21, four inv2 and one of
  each other type;
- one at the leaf of each other register-bank clock gate (23): one ff and
  an inverter, so that a new register on any register-bank leaf needs no
  clock buffer and joins a short leaf wire;
- a grid every 250 um over the rows (112 clusters), each with one of every
  type and two delay cells, two nand2 and two nor2, so that any logic has
  every type within 260 um. No grid cluster lies in an SRAM or its 20 um
  halo, in the 40 um channel in front of an SRAM's pins, or by the edges
  that were full in the grade's first global route (the tops of colorant
  clusters 2 and 3, below the gap between clusters 1 and 2); a grid point
  there moves just past the nearest edge of what blocks it.

The total is 2,014 spares and 391 tie cells, 19,915 um2, 2.47% of the
other standard cells' area (bound 3%). Named clusters must hold their counts
within 60 um of their place.

Rules. Spares are made after the scan chains are stitched and after
placement repair, so that no chain takes a spare and the chains stay as
they were; a spare inside a lane region joins that region's group before
only the spares are legalised. Every input is tied low through tie cells
of the cluster's own (at most 12 pins on each), the spare flops' clock and
reset included, so that a spare flop is held in reset and off the clock
tree; outputs stay open. Gates and ties are ``dont_touch``; flops are left
free, since a ``dont_touch`` flop stops the tree builder. Names are
``spare_CLUSTER_TYPE_N`` and ``spare_CLUSTER_tie_N``.

A used spare flop takes its clock from the existing leaf net of the
registers it joins (the K staging flops' leaf for RND), the reset net of
those registers and a place on their scan chain, between a register and the
next; it keeps its spare name, so that no cell is added or removed by name, and the change's listing pairs it with the register. A new long net meets the antenna rule
with metal bridges (layer hopping) or with a spare diode; a slew or load
miss on a changed net takes a spare buffer, or, where an existing net's
driver has no spare buffer within 60 um, a spare inverter by the new loads
fed from that net's own inverter; a setup miss on a changed path
has no repair, so the clusters' distance bound keeps the changed paths
short. Only the changed nets are routed again; every other net keeps its
wires.
