Loop step 02: thresholds and drops relative to the base
=======================================================

The base (pixel plus the two registered row-above terms) is ready at the
start of the loop cycle, while the two loop terms wait for their products.
The threshold differences ``base - t[j]`` and the offsets ``base - d[j]`` are
now formed from registers while the products settle, so that each compare and
each residual adds only the two loop terms to a prepared value.

The band-edge rules used to clear the in-row error at a band start and the
up-right error at the last column, with a multiplexer on the error path. They
now clear the weight instead, which comes from a register, so the error
reaches the product without a multiplexer. The result is the same because a
zero weight gives a zero term.

.. list-table::
   :header-rows: 1

   * - figure
     - step 01
     - step 02
   * - proof against the golden lane
     - equivalent
     - equivalent (from any power-up)
   * - unit bench
     - 9 passed
     - 9 passed
   * - loop arrival at 12.2 ns
     - 9.205 ns
     - 8.913 ns
   * - loop slack at 12.2 ns
     - 2.338 ns
     - 2.606 ns
   * - loop arrival at 8.0 ns
     - 7.562 ns
     - 7.431 ns
   * - colorant cells at 12.2 ns
     - 5,102
     - 4,917

Placed loop slack is recorded from the full flow.
