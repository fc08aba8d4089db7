Loop step 07: a spare carry input on the K lanes
================================================

The late change adds bit 3 of the in-row product to the in-row term of the
K lanes. It has to be made as an ECO of at most 250 instances on the routed
layout, and the loop logic of one lane is about a thousand cells, so the
loop cannot be built again then. The K lanes therefore carry the input now.
With ``IN_ROW_CARRY = 1`` a lane adds ``carry = spare & in_row_product[3]``
into the least significant column of its seven three-input sums (three
compares and four residuals), as one more input. ``spare`` is the low output
of a tie cell in ``hpv_spare_tie``, which synthesis keeps under
``dont_touch`` together with the gate and the sums' extra input. The change
then replaces that tie in each lane by the rounding decode. Only
``u_colorant_3`` sets the parameter, so the C, M and Y lanes are built as in
step 06.

A tie's output is a constant to the timer, so the first build left every
path through the carry untimed, and synthesis put the carry wherever it
cost least area. With the ties made switching in a copy of that netlist,
the K loop arrived at 10.92 ns in the colorant alone and at 12.71 ns in the
full synthesis, a slack of -1.16 ns before any wire. The constraints now set
case analysis ``rising`` on the ties' outputs (``constraints/func.sdc``, and
the lane script's own builds). The timer then treats the carry as a
switching signal, synthesis builds its paths like the others, and the
layout and sign-off time them, so the routed slack of the base already
includes the carry. Each timing run warns once for each of the four pins
that the case value differs from the propagated constant.

Results
-------

The colorant figures come from ``tools/lane_equiv.sh timing`` with
``LANE_PARAMS=IN_ROW_CARRY=1`` on commit 237c6e1, the method of step 00.
Step 06's figures were built again from the same commit with
``IN_ROW_CARRY = 0`` and came out exactly as recorded (5,224 cells).

.. list-table::
   :header-rows: 1

   * - figure
     - step 06
     - step 07 (K colorant)
   * - proof against the golden lane
     - equivalent, from the reset and from any power-up
     - equivalent, from the reset and from any power-up
   * - unit bench, 9 cases, both rows-in-flight settings
     - 9 passed
     - 9 passed (``IN_ROW_CARRY`` 0 and 1)
   * - loop arrival at 12.2 ns
     - 9.075 ns
     - 9.239 ns
   * - loop slack at 12.2 ns
     - 2.482 ns
     - 2.306 ns
   * - loop arrival at 8.0 ns
     - 6.978 ns
     - 7.348 ns
   * - colorant cells at 12.2 ns
     - 5,224 (569 registers)
     - 5,546 (569 registers)

The worst loop path at 12.2 ns::

   Startpoint: gen_four_rows.gen_lane[0].u_lane.error_q[0][3]$_DFFE_PP_
   Endpoint: gen_four_rows.gen_lane[0].u_lane.error_q[0][5]$_DFFE_PP_
                                        9.239   data arrival time
                              -0.305   11.545   library setup time
                                        2.306   slack (MET)

The worst loop path through a carry gate arrives at 8.324 ns (lane 2,
``error_q[0][1]`` to ``error_q[0][5]``). The extra input costs the loop
0.37 ns at the 8.0 ns build and 0.16 ns at 12.2 ns. With the scan
flip-flops' 0.2 ns and the 0.3 ns reserve, about 1.5 ns is left for wires.

The full synthesis (``make synth``, commit 237c6e1) has 51,899 cells against
the base's 51,548 (commit 9e49a8b), 12,879 registers in both, and
575,079 um2 of cell area against 571,143 um2. Each of ``u_colorant_3``'s
four lanes keeps its tie cell, and the tie's output reaches the lane's
eight error and two level registers through 200 to 297 cells. Its netlist
is equivalent to the RTL (``make equiv``), and the whole testbench passes
(``signoff run signoff/hpv.toml --only design,bench``: 16 of 16 bench runs,
2,049 cycles a band).

Both checks were seen to fail on a wrong tie. With the spare taken from the
tie's high output, the unit bench of the K colorant reports level
mismatches from the first band, and the proof with the spare inverted ends
not equivalent.

The layout was not built with this step, so the placed and routed loop
slack of the K lanes is not yet known.
