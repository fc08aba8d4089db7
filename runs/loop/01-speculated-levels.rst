Loop step 01: speculation over the four levels
==============================================

The plain loop selects the drop value by the level, then subtracts and
saturates. The four residuals ``sat8(v - d[j])`` are now formed for every
level at once, beside the threshold compares, and the level selects one of
the four errors with a 4:1 multiplexer. The subtraction and the saturation
leave the loop's critical path.

.. list-table::
   :header-rows: 1

   * - figure
     - step 00
     - step 01
   * - proof against the golden lane
     - equivalent
     - equivalent (from any power-up)
   * - unit bench
     - 9 passed
     - 9 passed
   * - loop arrival at 12.2 ns
     - 9.375 ns
     - 9.205 ns
   * - loop slack at 12.2 ns
     - 2.187 ns
     - 2.338 ns
   * - loop arrival at 8.0 ns
     - 7.952 ns
     - 7.562 ns
   * - colorant cells at 12.2 ns
     - 5,589
     - 5,102

The loop is 0.39 ns shorter and the colorant smaller. Placed loop slack is
recorded from the full flow.
