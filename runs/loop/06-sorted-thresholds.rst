Loop step 06: thresholds in rising order
========================================

The thresholds need not be ordered, so the level was the count of thresholds
reached, a full adder's sum and carry ahead of the 4:1 select. Each lane now
sorts the three thresholds when it loads its table (three compare-exchange
stages on the path from the staging bus to the active table, outside the
loop). The compares then form a thermometer code: the middle compare drives
the last 2:1 multiplexer and the outer compares the first, and the level is
``{reach[1], reach[0] & ~reach[1] | reach[2]}``. The count of thresholds
reached does not depend on their order, so the levels are unchanged. The
reset values of the thresholds are already in rising order.

.. list-table::
   :header-rows: 1

   * - figure
     - step 03
     - step 06
   * - proof against the golden lane
     - equivalent
     - equivalent, from the reset and from any power-up
   * - unit bench
     - 9 passed
     - 9 passed
   * - loop arrival at 12.2 ns
     - 9.338 ns
     - 9.075 ns
   * - loop slack at 12.2 ns
     - 2.210 ns
     - 2.482 ns
   * - loop arrival at 8.0 ns
     - 7.415 ns
     - 6.978 ns
   * - colorant cells at 12.2 ns
     - 4,723
     - 5,224

The worst loop path at 12.2 ns::

   Startpoint: gen_four_rows.gen_lane[0].u_lane.error_q[0][6]$_DFFE_PP_
   Endpoint: gen_four_rows.gen_lane[1].u_lane.error_q[0][4]$_DFFE_PP_
                                        9.075   data arrival time
                              -0.294   11.556   library setup time
                                        2.482   slack (MET)

Against the plain loop, the loop is now 0.97 ns shorter at the 8.0 ns build
(7.952 to 6.978 ns) and has 0.30 ns more slack at 12.2 ns. With about 0.2 ns
for the scan flip-flops and 0.3 ns of reserve on the K lanes, about 1.7 ns is
left for wires, including the link from the lane above.

The late change adds bit 3 of the in-row product to the in-row term on the K
lanes. That bit is a function of the low nibbles of the in-row weight and
error, both of which stay in registers, and it joins the seven three-input
sums of step 03 in their least significant column. Neither was built or timed
here.

Placed loop slack is recorded from the full flow.
