First synthesis and the number of rows in flight
================================================

The first synthesis of the whole RTL (commit 0223a9d, slow-corner Liberty,
registers kept as written) gave 51,968 cells, of which 51,165 count as logic
cells, with 12,895 registers and 571,608 um2 of cell area. The plan's
estimate was 38,000 cells and about 7,000 flip-flops. The specification's
size ceiling is 1.5 times 50,700, or 76,050 cells, so the size check passes.

.. list-table::
   :header-rows: 1

   * - unit
     - registers
   * - camera ingress (skid buffer and 16-beat FIFO)
     - 2,225
   * - descreen
     - 2,206
   * - camera window delay line
     - 1,897
   * - compare
     - 1,384
   * - register bank
     - 759
   * - record egress
     - 662
   * - reference ingress
     - 659
   * - each colorant cluster
     - 545
   * - row skew
     - 541

The estimate left out the stores that the band timing needs outside the
lanes: the camera delay line that matches the screening latency, the
descreen's column sums for two images and four colorants, and each lane's
own active table, which the band-start marker loads.

``ROWS_IN_FLIGHT`` was then set to 2 in a scratch copy of the top
(RTL of commit 870ccc4, same script): 49,661 cells (48,809 logic cells) against
51,564 at 4. Each of the eight lanes then serves two rows, so the lanes keep
most of their state and the count falls by only 4%. At 2 the band takes
4,096 cycles, which misses the throughput requirement of 2,060 cycles, so the
design is built at 4, the only value that meets it.
