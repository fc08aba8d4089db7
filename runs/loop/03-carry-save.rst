Loop step 03: three-input sums
==============================

Step 02 still added the two loop terms with a carry-propagate adder before
the seven compares and residuals. Each compare and each residual is now one
three-input sum of its prepared base value and the two terms, taking the sign
bit for a compare, so that synthesis can reduce the three inputs in carry-save
form and propagate carries once.

.. list-table::
   :header-rows: 1

   * - figure
     - step 02
     - step 03
   * - proof against the golden lane
     - equivalent
     - equivalent (from any power-up)
   * - unit bench
     - 9 passed
     - 9 passed
   * - loop arrival at 12.2 ns
     - 8.913 ns
     - 9.338 ns
   * - loop slack at 12.2 ns
     - 2.606 ns
     - 2.210 ns
   * - loop arrival at 8.0 ns
     - 7.431 ns
     - 7.415 ns
   * - colorant cells at 12.2 ns
     - 4,917
     - 4,723

The loop's own depth hardly moved (0.02 ns): synthesis had already merged the
adds. The build at 12.2 ns spent the margin on area and came out 194 cells
smaller with 0.4 ns less slack. The step is kept for the smaller colorant, and
because it leaves the seven sums as the place where the late change's
rounding bit can join. Placed loop slack is recorded from the full flow.
