Biebrzan-HPV interface
======================

This document defines what is seen at the ports and registers of
``hpv_top``. The function behind them is defined in the specification
(Biebrzan-HPV specification, all sections).

Ports
-----

Every stream is AXI4-Stream. A transfer takes place on a rising edge of its
clock with ``tvalid`` and ``tready`` both high. Stream inputs are registered
at the port, and no input reaches deeper logic in the cycle it arrives.

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - clock
     - function
   * - ``clk``
     - in
     - 1
     - 
     - core clock, 82 MHz (90 MHz in the 90 MHz grade)
   * - ``rst_n``
     - in
     - 1
     - async
     - core reset, active low
   * - ``ref_tvalid``, ``ref_tready``
     - in, out
     - 1
     - ``clk``
     - reference stream handshake
   * - ``ref_tdata``
     - in
     - 128
     - ``clk``
     - one pixel column, byte ``4r + c`` for row ``r`` and colorant ``c``
   * - ``ref_tlast``
     - in
     - 1
     - ``clk``
     - beat 2,047 of a band
   * - ``ref_tuser``
     - in
     - 1
     - ``clk``
     - beat 0 of the first band of a page
   * - ``dma_row_offset``
     - out
     - 2
     - ``clk``
     - row offset requested for the band after next
   * - ``dma_row_offset_valid``
     - out
     - 1
     - ``clk``
     - one-cycle pulse for each completed band that is not abandoned, when
       ``dma_row_offset`` takes the value for the band after next
   * - ``cam_tvalid``, ``cam_tready``
     - in, out
     - 1
     - ``clk``
     - scan stream handshake
   * - ``cam_tdata``
     - in
     - 128
     - ``clk``
     - one scan column, same layout as ``ref_tdata``
   * - ``cam_tlast``, ``cam_tuser``
     - in
     - 1
     - ``clk``
     - as for the reference stream
   * - ``rec_tvalid``, ``rec_tready``
     - out, in
     - 1
     - ``clk``
     - record stream handshake
   * - ``rec_tdata``
     - out
     - 64
     - ``clk``
     - one record
   * - ``rec_tlast``
     - out
     - 1
     - ``clk``
     - last record of a band (kinds 2 and 3)
   * - ``ahb_hclk``
     - in
     - 1
     - 
     - fabric clock, 50 MHz
   * - ``ahb_hresetn``
     - in
     - 1
     - async
     - fabric reset, active low
   * - ``ahb_hsel``, ``ahb_haddr[11:0]``, ``ahb_htrans[1:0]``,
       ``ahb_hwrite``, ``ahb_hsize[2:0]``, ``ahb_hburst[2:0]``,
       ``ahb_hprot[3:0]``, ``ahb_hwdata[31:0]``, ``ahb_hready``
     - in
     - 
     - ``ahb_hclk``
     - AHB-Lite slave inputs
   * - ``ahb_hreadyout``, ``ahb_hrdata[31:0]``, ``ahb_hresp``
     - out
     - 
     - ``ahb_hclk``
     - AHB-Lite slave outputs
   * - ``ahb_irq``
     - out
     - 1
     - ``ahb_hclk``
     - interrupt, level, active high
   * - ``dft_scan_en``, ``dft_test_mode``
     - in
     - 1
     - 
     - scan enable and test mode, 0 in functional operation
   * - ``dft_scan_in``, ``dft_scan_out``
     - in, out
     - 9
     - 
     - scan chains; bit 8 is the fabric chain

Records
-------

Every record is 64 bits. Bits 63 and 62 give its kind.

.. list-table:: Cell record (kind 1)
   :header-rows: 1

   * - bits
     - field
   * - 63:62
     - 1
   * - 61
     - defect: ``|D| > tol``
   * - 60
     - streak: ``|Z'| > STREAK_LIM[c]``
   * - 59:58
     - colorant ``c``
   * - 57:49
     - cell column ``j``
   * - 48:45
     - zero
   * - 44:32
     - tone ``T``
   * - 31:16
     - difference ``D``, two's complement
   * - 15:0
     - ``Z'``, two's complement, before it is cleared by a streak

.. list-table:: Band record (kind 2) and abandoned-band record (kind 3)
   :header-rows: 1

   * - bits
     - field
   * - 63:62
     - 2, or 3 for an abandoned band
   * - 61
     - the band is the first of a page
   * - 60:57
     - window offset ``w(n)`` used for the band, two's complement
   * - 56:55
     - row offset ``o(n)`` of the band
   * - 54:53
     - horizontal correction ``cx(n)``, two's complement
   * - 52:51
     - vertical correction ``cy(n)``, two's complement
   * - 50:48
     - zero
   * - 47:32
     - band index within the page
   * - 31:16
     - number of cell records with the defect bit
   * - 15:0
     - number of cell records with the streak bit

An abandoned-band record has zero in bits 61 to 0 apart from the band index.
A band abandoned at its first beat has index 0 when both first beats carry
``tuser``, and otherwise the index it would have had in the page. When the
other stream's first beat is taken after the failing one, the index may also
be the one it would have had in the page.
Cell records leave in order of cell column, then colorant, and the band
record follows the band's last cell record.

Register map
------------

Registers are 32 bits wide at word addresses. Reserved bits read as zero and
ignore writes. Addresses not listed read as zero and ignore writes with an
OKAY response. Writes to RO registers are ignored with an OKAY response.
An access with ``ahb_hsize`` other than word, or with
``ahb_haddr[1:0]`` not zero, gets an ERROR response and has no effect.

.. list-table::
   :header-rows: 1

   * - address
     - name
     - access
     - reset
     - fields
   * - 0x000
     - ``ID``
     - RO
     - 0x4850_5601
     - identification
   * - 0x004
     - ``CTRL``
     - RW
     - 0
     - bit 0 ``COMMIT`` (write 1 to commit the staging copy, reads 0)
   * - 0x008
     - ``STATUS``
     - RO, W1C
     - 0
     - bit 0 ``FRAME_ERR`` (W1C), set by each framing error; bit 1
       ``COMMIT_PEND``; bit 2 ``BAND_DONE`` (W1C), set by each band record
       of kind 2, not by kind 3; bit 3 ``PAGE_ACTIVE``, set when both
       streams hold a page's first beat and cleared by a framing error or a
       core reset
   * - 0x00C
     - ``IRQ_EN``
     - RW
     - 0
     - bit 0 for ``FRAME_ERR``, bit 2 for ``BAND_DONE``
   * - 0x010
     - ``ALIGN_INIT``
     - RW
     - 0
     - bits 3:0 window offset (-4 to +4), bits 9:8 row offset, bit 16
       ``FREEZE``
   * - 0x014
     - ``ALIGN_STATE``
     - RO
     - 0
     - bits 3:0 ``w`` and bits 9:8 ``o`` for the band after next, as last
       computed
   * - 0x018
     - ``BAL_X``
     - RO
     - 0
     - ``Bx`` of the last completed band, saturated to 24 bits,
       sign-extended
   * - 0x01C
     - ``BAL_Y``
     - RO
     - 0
     - ``By`` of the last completed band, saturated to 24 bits,
       sign-extended
   * - 0x020
     - ``BAND_COUNT``
     - RO
     - 0
     - band records written since reset
   * - 0x024
     - ``DEFECT_COUNT``
     - RO
     - 0
     - cell records with the defect bit since reset
   * - 0x028
     - ``STREAK_COUNT``
     - RO
     - 0
     - cell records with the streak bit since reset
   * - 0x02C
     - ``EDGE_MIN``
     - staged
     - 128
     - bits 12:0
   * - 0x030
     - ``BAL_LIM``
     - staged
     - 16,000 (0x3E80)
     - bits 23:0
   * - 0x100 + 0x20c
     - ``THRESH[c]``
     - staged
     - 0x00C0_8040
     - ``t1`` bits 7:0, ``t2`` bits 15:8, ``t3`` bits 23:16
   * - 0x104 + 0x20c
     - ``DROP[c]``
     - staged
     - 0xFFAA_5500
     - ``d[0]`` bits 7:0 to ``d[3]`` bits 31:24
   * - 0x108 + 0x20c
     - ``WEIGHT[c]``
     - staged
     - 0x0105_0307
     - ``wr`` bits 4:0, ``wur`` bits 12:8, ``wu`` bits 20:16, ``wul`` bits
       28:24; a value above 16 is stored as 16. In the ECO revision bit 7 of
       ``WEIGHT[3]`` is ``RND`` (reset 0), the K in-row rounding; bit 7 of the
       other colorants, and of every colorant in the base revision, reads 0
       and ignores writes
   * - 0x10C + 0x20c
     - ``TOL01[c]``
     - staged
     - 0x0100_0100
     - ``TOL[c][0]`` bits 12:0, ``TOL[c][1]`` bits 28:16
   * - 0x110 + 0x20c
     - ``TOL23[c]``
     - staged
     - 0x0100_0100
     - ``TOL[c][2]`` bits 12:0, ``TOL[c][3]`` bits 28:16
   * - 0x114 + 0x20c
     - ``STREAK_LIM[c]``
     - staged
     - 0x0000_1000
     - bits 15:0

``c`` is the colorant, 0 to 3 (C, M, Y, K). Staged registers read back the
staging copy. ``ahb_irq`` is high while ``STATUS & IRQ_EN`` is not zero, and
follows it within one core cycle and three fabric cycles. ``ALIGN_STATE``,
``BAL_X`` and ``BAL_Y`` take a band's values by the edge that sets
``BAND_DONE``.

An ``ALIGN_INIT`` window value above +4 or below -4 is taken as the nearest
limit and reads back as that limit. ``ALIGN_INIT`` is meant to be written
between pages. A write while a page is processed takes effect at a page
start, all fields (``FREEZE`` among them) at once. Every page whose first
beats are taken after the write's response sees it. A page begun shortly
before may or may not.

``DEFECT_COUNT`` and ``STREAK_COUNT`` count every cell record written,
including those of an abandoned band. A band's cell records are added with
that band's own record: its band record (kind 2), or its abandoned-band
record (kind 3) when it is abandoned. An abandoned-band record written while
no band had begun adds nothing. ``BAND_COUNT`` counts band records of kind 2
only.

The three counters take a record's counts at one core edge, when the
record leaves the compare unit for the record FIFO. For a band record this
is the edge that sets ``BAND_DONE``. The record is on ``rec_tdata`` from
that edge on when the FIFO is empty and ``rec_tready`` has been high, and
later when records ahead of it (a band's last cell record, or records that
``rec_tready`` held back) are still to be taken, so the counts never come
after the record at the port. A read whose data the register bank takes at
a later core edge returns the new counts, and one taken at that edge or
before returns the old. The counters wrap modulo 2^32.

In the frozen base, release 1.2's RTL, the compare unit hands an abandoned
band's counts on to the next band record, so ``DEFECT_COUNT`` and
``STREAK_COUNT`` read short after a kind 3 record until a band completes.
This is an erratum of that RTL; both delivered revisions count as above.
The frozen base also keeps faults that both delivered revisions fix (run
records 15 to 17): ``EDGE_MIN`` and ``BAL_LIM`` reset to 64 and 256, a page
takes an ``ALIGN_INIT`` written after its first beats (its band 1 and
``FREEZE`` even one written in mid-page), no correction is given for a
``BAL_LIM`` of 8,388,607 or more, a page abandoned at its first beat takes
the previous page's next band index, and a core reset during an access can
leave the bridge waiting.

AHB-Lite transfers
------------------

The bridge answers IDLE and BUSY transfers with a zero-wait OKAY. Every
NONSEQ or SEQ transfer with ``ahb_hsel`` and ``ahb_hready`` high is one
access. Its data phase holds ``ahb_hreadyout`` low for the handshake, at
most 16 fabric cycles, and ends with OKAY or with the two-cycle ERROR
response. An access that starts while the bridge still sees a core reset
waits up to seven cycles more, and the first access after a fabric reset
takes at most 40 cycles in all.
``ahb_hburst`` and ``ahb_hprot`` are ignored. ``ahb_hrdata`` is zero except
in the last cycle of an OKAY read.

``ahb_hreadyout`` is low while the fabric reset is asserted and for one cycle
after the bridge's synchronised reset ends, about three fabric cycles after
``ahb_hresetn`` rises. A transfer started then is held, not lost.

Where requests meet
-------------------

.. list-table::
   :header-rows: 1

   * - case
     - outcome
   * - staging write while ``COMMIT_PEND`` is clear
     - updates the staging copy only; no band sees it until a commit
   * - commit, then the next band-start marker
     - each stage loads the staging copy when that marker reaches it, so the
       whole band uses the new table and the band in flight keeps the old
       one. Every band whose first beats are taken after the commit's
       response uses the new table. A band begun during the write uses it
       or not, as a whole
   * - staging write while ``COMMIT_PEND`` is set
     - ERROR response, no effect
   * - ``WEIGHT[3].RND`` changed in the staging copy while a band is in the
       lanes (ECO revision)
     - no band sees it until a commit; the bands after the commit's band
       start round, each K lane from that band's first column, and no band
       is screened with two rules
   * - ``WEIGHT[3]`` written with ``RND`` at 1 and ``wr`` at 0 or 16
     - reads back as written; the band is screened as with ``RND`` at 0,
       which gives the same sums
   * - commit while ``COMMIT_PEND`` is set
     - OKAY, no further effect; the pending commit stands
   * - ``FRAME_ERR`` or ``BAND_DONE`` write of 1 in the cycle the core sets
       it
     - the bit stays set
   * - record FIFO full (``rec_tready`` low)
     - the pipeline stalls; no record is lost; the input streams stall
   * - ``tlast`` one beat early or late, on either stream
     - framing error: ``FRAME_ERR`` set, the band is abandoned with a kind 3
       record, both streams are discarded to their next ``tuser`` beat
   * - ``tuser`` at a band start on one stream only
     - framing error, as above
   * - first band of a page
     - errors of the row above, kept descreen sums and streak sums taken as
       zero; offsets from ``ALIGN_INIT``; band index 0
   * - window at +4 or -4 and a correction beyond it
     - the window stays at the limit; cells that reach beyond the tile are
       not valid
   * - row offset at 0 or 3 and a correction beyond it
     - the row offset stays at the limit
   * - only one stream holds the next band's first beat
     - the band in flight drains with invalid beats; its records and
       corrections appear without waiting for the other stream
   * - core reset alone, at any time
     - pipeline, FIFOs and registers reset; ``ref_tready``, ``cam_tready``
       and ``rec_tvalid`` low; an AHB access in flight ends with ERROR, or
       OKAY if the core has already performed it and its acknowledge reaches
       the bridge before the reset does; every later access during the reset
       gets ERROR; the ingresses then wait for a page start. The bridge
       acts on the reset from the third or fourth ``ahb_hclk`` edge after
       ``rst_n`` falls, and still sees it at the first four ``ahb_hclk``
       edges after the core's synchronised reset rises, two core edges after
       ``rst_n`` rises
   * - AHB access that starts while the bridge still sees a core reset
     - waits up to seven fabric cycles; completes normally if the reset has
       ended by then, else ends with ERROR
   * - first AHB access after a core reset ends
     - completes normally and sees the reset values, ``RND`` at 0 among
       them; a write of ``WEIGHT[3]`` then is staged and takes effect at the
       band start after the next commit
   * - fabric reset alone, at any time
     - bridge control cleared; an access in flight may or may not take
       effect in the core; the core and its streams go on
   * - first AHB access after a fabric reset ends
     - completes normally, after any handshake that the core is still
       completing
   * - first beat after a core reset ends
     - accepted only if the stream's ingress is ready; beats before a
       ``tuser`` beat are discarded
