First clock tree, route and timing sign-off
===========================================

The clock tree, routing, fill and GDS stages first ran on the placement of
commit 3c08748 (placed WNS -0.49 ns with ideal clocks), then on that of
commit 04f4c84 through ``make gds``. After each, sign-off ran with
``--only timing,electrical``.

Clock trees
-----------

``core_clk`` reaches 12,787 registers, the clock pins of the gates and the
nine SRAMs' ``clk0``. With ``-max_skew`` at 0.25 ns the tree has 897 buffers
at a depth of 10 to 14 and a latency of 3.46 to 3.74 ns at ss (281 ps of
skew by the tree's own count). The SRAMs are not clocked early: their
``clk0`` arrivals lie 0 to 0.19 ns behind the registers' mean at both
corners.

.. list-table::
   :header-rows: 1

   * - clock, corner
     - mean register arrival
     - SRAM ``clk0`` arrivals
   * - ``core_clk``, ss 1.60 V 100 C
     - 3.586 ns
     - 3.573 to 3.776 ns
   * - ``core_clk``, ff 1.95 V -40 C
     - 1.418 ns
     - 1.405 to 1.443 ns
   * - ``fabric_clk``, ss 1.60 V 100 C
     - 0.803 ns (12 buffers, 8 ps of skew)
     - 

Global route and layer assignment
---------------------------------

The overflow counts tracks over the capacity left after the stage's
adjustments (0.45, 0.35 and 0.1 on met1 to met3), where free tracks still
remain. On the first placement the 246 transport nets over 150 um went to
met3 to met5 and the overflow fell from 1,517 to 1,453 tracks. The first
400 of the 512 loop nets followed (1,481 tracks), and the rest were taken
back because they raised it to 1,529. On the placement of 04f4c84 the
baseline was 5,275 tracks. The transport nets then raised it to 5,402 and
were taken back, and 400 loop nets lowered it to 5,113.

A plain setup repair on the global route fixed -0.17 ns but resized 19,691
cells and added 6,727 buffers, and the overflow rose to 3,585 tracks. Repair
there was confined to the cells of failing paths, and the rest left to a
repair stage on the extracted routed layout (``flow/eco.tcl``).

Detailed route
--------------

Each detailed route ended with 132 markers, all zero-area shorts where the
camera pins on the notch's lower edge touch the notch, which the router
counts as an obstruction:

.. code-block:: text

   [WARNING DRT-9950] 132 violations lie between ports or fixed metal and a notch of the die, which counts as an obstruction (first: cam_tdata[0]). No wire mends them.

Antenna repair on the global route and in detailed routing left no
violation, with the SRAM inputs counted as gates of 0.06 um2.

Sign-off, timing and electrical
-------------------------------

.. code-block:: text

   FAIL  parasitics   0 of 3 items passed
           fail ss_100C_1v60: 688 of 81073 loaded nets have no or partial parasitics (unrouted or open?): scan_enable_0_0, ...
   FAIL  electrical   10 of 19 items passed
           fail slew/func/ss_100C_1v60: 762 pins over; worst rebuffer39177/A 2.034 ns (at most 0.5)
           fail capacitance/func/ss_100C_1v60: 1 pins over; worst u_compare.u_sram_0.u_macro/dout0[15] 27.93 fF (at most 27.56)
           fail port_buffers: 21 ports meet logic with no buffer or pad between: ahb_haddr[0], ...
   FAIL  slack        45 of 48 items passed
           fail recovery/shift/ss_100C_1v60: -16.46 ns (at least 0), rst_n to u_ahb_bridge.u_core_reset_sync.stage2$_DFF_PP0_/RESET_B
   FAIL  clocks       14 of 16 items passed
           fail slew/func/tt_025C_1v80: 156.47 ps (at most 150), ...; 70 of 12792 pins over

The scan enable buffers had the names of the nets they drive, and the
parasitics were lost on those nets, which commit 04f4c84 mended. Its
placement ran through the flow of commit 1c1b061 for the second column. Setup and
hold passed in function at all three corners. The causes of the rest, and
the fixes:

- The slew misses sat on the scan enable tree and on nets that the repair
  on the global route had buffered. The clock tree stage now runs
  ``repair_design`` after the tree, the routing stage before its setup
  repair, and the eco stage repairs limits on extracted wires. Repairs
  skipped the scan enable tree while case analysis held it constant, so
  the layout stages now leave ``dft_scan_en`` free.
- The ports: the clock tree stage puts a held buffer on each switching port
  that drives logic or more than one pin. Setup repair had removed some of
  them until they were held.
- The clock pin slew: an aim of 0.18 ns at the registers at ss still left
  23 pins over at tt, and the tree now aims at 0.15 ns. That doubles its
  buffers (1,646 against 897) and brings the worst register pin to 179 ps
  at ss.
- The recovery miss is the core reset reaching the bridge's synchroniser of
  it in shift mode, where the reset synchronisers are bypassed, the input
  delay of ``rst_n`` is 20 ns and the crossing's bound is 12.2 ns. It is a
  matter of the shift constraints, not of the layout.

.. list-table::
   :header-rows: 1

   * - figure
     - 3c08748, first route
     - 04f4c84, ``make gds``
   * - setup WNS at ss in function, sign-off
     - +0.349 ns
     - +0.160 ns
   * - hold WNS at ff, sign-off
     - +0.108 ns
     - +0.123 ns
   * - setup and hold WNS, own extraction
     - +0.18 and +0.11 ns
     - +0.06 and +0.13 ns
   * - slew misses at ss (sign-off)
     - 762 pins
     - 653 pins
   * - ports without a buffer
     - 21
     - 4
   * - clock pin slew at tt, pins over 150 ps
     - 156.5 ps, 70 pins
     - 153.6 ps, 23 pins
   * - nets without parasitics
     - 688
     - 0
   * - router markers
     - 132
     - 132

The stages took 66 s (clock tree), 3 min (routing, of which 81 s global
route and layers and 74 s detailed route), 55 s (eco), 1 min (fill and
extraction) and 1.5 min (GDS). The drc, lvs, routing, antenna, power and ir
checks were not run in these passes.

Whole sign-off and the GDS
--------------------------

The first whole run on the routed layout of commit d7b220f ended in
SIGNOFF FAIL with 25 checks passed, among them slack at every corner and
mode (setup +0.14 ns, hold +0.135 ns), antenna, routing, power (161.15 mW)
and crossings. A rebuild of the same commit from an empty build folder then
gave these lines:

.. code-block:: text

   FAIL  lvs          1 of 3 items passed
           fail gds/cells: 4635 cells differ between the GDS and the database: sky130_fd_sc_hd__conb_1 has no layout in the GDS, ...
   FAIL  electrical   17 of 19 items passed
           fail slew/func/ss_100C_1v60: 12 pins over; worst antbuf40957/A 0.5285 ns (at most 0.5)
   FAIL  ir           0 of 2 items passed
           fail drop/VDD: 6.0201 % (at most 3), 108 mV at u_colorant_2.u_err_store.u_sram.u_macro (1337.71, 2352.43)
           note: static, with ideal supplies: VDD over its 1 pin shapes on met5; VSS over its 1 pin shapes on met5

The GDS writer removed the cell library's unused top cells with
``delete_cell_rec``, which deletes every child cell as well, so four cell
masters used by the design went with them. With ``prune_cell`` (commit
a8ccbd6) the GDS holds all 624,803 instances, and the DRC rule misses of the
whole run (hvtp, nwell and li.6 at the gaps) went too:

.. code-block:: text

   PASS  lvs          10 of 10 items passed, 951 s
   PASS  drc          3 of 3 items passed, 1773 s

The IR miss had one cause: the grid generator trims each met5 strap at its
last via, 54 um inside the core, so the left-edge feeds found no strap end
and the block was fed over its lowest strap alone. Commit e865502 carries
the leftmost strap of each of the 96 tracks to the die's edge and makes its
end a pin. On that layout the drop fell to 1.39%, with the same timing
settings, but the slack check failed where it had passed before:

.. code-block:: text

   PASS  ir           2 of 2 items passed, 390 s
           note: static, with ideal supplies: VDD over its 97 pin shapes on met5; VSS over its 97 pin shapes on met5
   FAIL  slack        42 of 45 items passed, 244 s
           fail recovery/func/ss_100C_1v60: -0.020611 ns (at least 0), u_core_reset.stage2$_DFF_PN0_/Q to ...thresh_active[23]$_DFFE_PP1P_/SET_B
           fail recovery/shift/ss_100C_1v60: -1.1135 ns (at least 0), rst_n to ...thresh_active[23]$_DFFE_PP1P_/SET_B; 15 of 3499 endpoints miss
           fail setup/shift/ss_100C_1v60: -0.95202 ns (at least 0), rst_n to load_slew37893/X; 2 of 26177 endpoints miss
   FAIL  electrical   17 of 19 items passed, 243 s
           fail slew/func/ss_100C_1v60: 6 pins over; worst load_slew32938/A 0.5291 ns (at most 0.5)

The reset paths and the six slew misses have not been read yet. The whole
sign-off has not been run on this layout.
