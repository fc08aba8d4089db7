Loop step 04: terms in sixteenths (rejected)
============================================

Each term ``floor(w * e / 16)`` needs its own product rounded down before the
sum. This step tried to let one tree take both products: the sum was formed
in sixteenths as ``16 * offset + P1 + P2 - low1 - low2``, where each low
nibble is the product of the low nibbles of weight and error, and the result
was shifted right by four.

.. list-table::
   :header-rows: 1

   * - figure
     - step 03
     - step 04
   * - proof against the golden lane
     - equivalent
     - equivalent (from any power-up)
   * - unit bench
     - 9 passed
     - 9 passed
   * - loop arrival at 12.2 ns
     - 9.338 ns
     - 9.436 ns
   * - loop slack at 12.2 ns
     - 2.210 ns
     - 2.278 ns
   * - loop arrival at 8.0 ns
     - 7.415 ns
     - 8.046 ns
   * - colorant cells at 12.2 ns
     - 4,723
     - 5,364

The loop became 0.63 ns longer and the colorant 641 cells larger, because
synthesis built the wider sums with longer carry chains rather than one
shared tree. The step was dropped and the lane returned to step 03.
