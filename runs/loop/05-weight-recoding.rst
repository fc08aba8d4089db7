Loop step 05: recoded weights (rejected)
========================================

The in-row and up-right weights were recoded at table load into three radix-4
digits each ({neg, two, one} for the two low digits, {two, one} for the top
digit), held in the active table (16 bits for the two weights instead of 10).
Each product then became three partial products selected by the digits, and
the band-edge rules cleared the digits.

The first version kept only one bit of the top digit, which is enough for the
weights of 0 to 16 that the register bank delivers but not for every value of
the 5-bit field. Both the unit bench (an unknown digit bit) and the proof
(not equivalent) caught it, and the top digit was given both bits.

The recoded table registers can power up in states that no golden table
matches, so the proof from any power-up was inconclusive. The lane script
therefore proves from the reset by default, and this step was equivalent from
the reset.

.. list-table::
   :header-rows: 1

   * - figure
     - step 03
     - step 05
   * - proof against the golden lane
     - equivalent
     - equivalent (from the reset)
   * - unit bench
     - 9 passed
     - 9 passed
   * - loop arrival at 12.2 ns
     - 9.338 ns
     - 9.429 ns
   * - loop slack at 12.2 ns
     - 2.210 ns
     - 2.135 ns
   * - loop arrival at 8.0 ns
     - 7.415 ns
     - 7.721 ns
   * - colorant registers
     - 569
     - 593

Synthesis already recodes the weights in its own multiplier, and the
explicit partial products took away its choice of tree. The loop became
0.31 ns longer with 24 more registers, so the step was dropped and the lane
returned to step 03.
