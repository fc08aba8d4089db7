Placement of the full design
============================

The flow through detailed placement (synthesis, floorplan with the L outline
at 46% over the L, scan swap, global placement, chain stitching by location,
``repair_design``, detailed placement) ran on every RTL change. The placed
setup slack at ss 1.60 V 100 C in functional mode, with scan flops, clock
gates, 5% derates and 0.35 ns of uncertainty, with ideal clocks:

.. list-table::
   :header-rows: 1

   * - commit
     - change
     - WNS
     - TNS
   * - f1386fd
     - first placement
     - -0.05
     - -0.08
   * - 972d614
     - descreen tent paths shortened
     - +0.39
     - 0.00
   * - 3c08748
     - scan enable tree built by place
     - -0.49
     - -4.86

The target for this stage is a WNS no worse than -0.61 ns (5% of the
period), met in every run. The figure moves by about half a nanosecond with
small RTL and pin changes, because synthesis sizes each adder to its own
zero-slack estimate and placement then decides the wire.

At 3c08748 the worst path ran from the row skew's single valid-tag register
``u_row_skew.head_tag[4]`` to the base sums of all sixteen lanes, and after
global routing that net's slew reached 1.46 ns (WNS -1.08 ns on global-route
parasitics). Commit 5d3148e gives each colorant its own tag line. The next
worst paths are the lanes' loops (``weight_active`` to ``error_q``).

The global-route estimate at 3c08748 overflowed by 1,860 tracks on 1,656
gcell edges against the reduced capacities of the routing stage (0.45, 0.35
and 0.1 on met1 to met3), mostly on met2 in the band of lanes and stream
transport under the corner. The tightest region reached 106%. Layer ranges
for the loop and transport nets belong to the routing stage.
