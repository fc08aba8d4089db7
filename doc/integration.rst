Biebrzan-HPV integration notes
==============================

Biebrzan-HPV is delivered as one hard block (``hpv_top``) in two revisions,
each with its GDS, LEF, Liberty and SPEF at three corners, netlist and SDC
for each mode. This note lists what the chip level must provide and what it
may rely on.

Revisions and views
-------------------

Two revisions share the outline, the pins, the SRAM placement and the clock
tree. The base revision (``hpv_fix``) is laid out from the frozen base's
RTL (release 1.2's, no longer delivered because of an erratum of its record
counters and further faults, see the interface specification's section
on registers) with their fixes, and truncates every in-row error term. The
ECO revision (``hpv_eco``) is made by a scripted ECO on the base revision's
routed database and adds ``WEIGHT[3].RND``, which makes the K colorant's
in-row term round to nearest once the host sets it; at its reset value the
ECO revision behaves exactly as the base revision. The chip level chooses the revision by the
views it instantiates; both carry the cell name ``hpv_top``, so only one
can be used in a chip. Choose the ECO revision when the press's K screen is
the rounding one, or when that choice should be left to software.

A faster grade of the same block (``hpv_90``) runs the core clock at
90 MHz (11.1 ns) for a faster press line, a band every 22.9 us instead of
25.1 us. It carries the ECO revision's function, the fixes and
``WEIGHT[3].RND`` included, and has the same outline, ports, pin shapes and
pin order as the base revision, so it drops into the same place. It has
the cell name ``hpv_top`` too. The grade comes in two revisions with one
set of base masks, like the 82 MHz grade: ``hpv_90_fix`` carries the base
revision's function and is synthesized, placed and routed anew with its own
clock tree and the spare cells of the grade's plan (the specification's
section on the 90 MHz grade, two revisions and spare cells); ``hpv_90``, the
delivered grade, is made from ``hpv_90_fix``'s routed database by a
metal-only change (below).

``make views`` writes each revision's views under its layout folder
(``build/hpv_fix/views`` for the base revision, ``build/hpv_eco/views`` for
the ECO revision, ``build/hpv_90_spare/views`` for the 90 MHz grade):

.. list-table::
   :header-rows: 1

   * - view
     - file
   * - layout
     - ``hpv_top.gds``
   * - abstract
     - ``hpv_top.lef``, with the rectilinear outline and met1 to met5
       obstructions
   * - timing
     - ``hpv_top.ss_100C_1v60.lib``, ``hpv_top.tt_025C_1v80.lib``,
       ``hpv_top.ff_n40C_1v95.lib``
   * - netlist
     - ``hpv_top.v``, with fill cells left out
   * - parasitics
     - ``hpv_top.CORNER.spef`` for the same three corners, maximum,
       nominal and minimum RC
   * - constraints
     - ``hpv_top.func.sdc``, ``hpv_top.shift.sdc``

Each Liberty view is written in a session with its corner alone and from
constraints without the ports' driving cells, so that no arc carries a
driver that the chip level supplies. The SRAMs have a typical view only,
so every timing figure that runs through an SRAM, in the views and in the
sign-off, is an estimate. The SRAMs launch read data on the falling edge of
``clk``, so the 90 MHz grade's read paths lose the whole 1.1 ns of its
shorter period; its sign-off reads +2.31 ns out of the SRAMs and +1.54 ns
into them, and that is the room a read slower than the typical view at ss
would have.

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1

   * - port
     - requirement
   * - ``clk``
     - 82 MHz core clock (90 MHz in the 90 MHz grade), 20 MHz in scan
       shift; enters on the bottom edge under the corner
   * - ``ahb_hclk``
     - 50 MHz fabric clock, asynchronous to ``clk``; 20 MHz in scan shift
   * - ``rst_n``
     - asynchronous assert; released inside the block through a synchroniser
   * - ``ahb_hresetn``
     - as ``rst_n``, for the fabric domain

Either reset may be asserted alone. The interface specification states what
each does (Biebrzan-HPV interface, Where requests meet).

Port timing
-----------

Port budgets are counted from the mean clock arrival at the block's
registers. Every stream input is registered at the port.

.. list-table::
   :header-rows: 1

   * - interface
     - edge
     - input and output delay, functional mode
     - the same in the 90 MHz grade
   * - ``ref_*``, ``dma_*``
     - left
     - 6.1 ns of 12.2 ns
     - 5.55 ns of 11.1 ns
   * - ``cam_*``
     - notch, lower inner edge
     - 4.3 ns of 12.2 ns
     - 3.91 ns of 11.1 ns
   * - ``rec_*``
     - bottom
     - 5.5 ns of 12.2 ns
     - 5.0 ns of 11.1 ns
   * - ``ahb_*``
     - bottom
     - 9.0 ns of 20 ns, against ``ahb_hclk``
     - the same
   * - ``dft_*``
     - bottom
     - 20 ns of 50 ns in scan shift
     - the same

The 90 MHz grade keeps each core-clock interface's share of the period,
since the host DMA, the camera front end and the record sink run on the
same clock. Its crossings and reset inputs are bounded by one core period,
11.1 ns.

Inputs are characterised with a ``sky130_fd_sc_hd__buf_4`` driver and
outputs with a 10 fF load.

Test
----

All flip-flops are scan flip-flops on nine chains: eight in the core domain
and one in the fabric domain (``dft_scan_in[8]`` to ``dft_scan_out[8]``).
The 90 MHz grade's unused spare flops are the exception: every input, the
clock and scan pins included, is tied low, and they are on no chain.
``dft_scan_en`` enables every clock gate during shift, and
``dft_test_mode`` bypasses the reset synchronisers. Both must be held at 0 in
functional operation.

Power
-----

The block has one supply pair, ``VDD`` and ``VSS``, joined to the SRAMs'
``vccd1`` and ``vssd1``. The chip grid must connect to the block's met5
straps at their ends on the left and bottom edges. The block's static drop
stays under 3% of the supply from those points, with the SRAMs taken at
5 mW each. The chip grid's own drop comes on top.

Camera notch
------------

The top-right corner of the block's bounding box is not part of the block.
It is blocked for placement and for routing on met1 to met5, and the LEF
outline is rectilinear, so the camera front end can be placed there.

Metal-only changes on the 90 MHz grade
--------------------------------------

``hpv_90_fix``'s final DEF stands for the grade's base masks: its digest is
in ``grade90/hpv_90_fix.sha256`` and ``make digests`` prints it with the
other levels'. A later change to the grade's function is made in met1 to
met5 and their vias alone, from the spares that ``hpv_90_fix`` holds, in the
way the K rounding was made (``flow/spare_change.tcl``, ``make
g90-spare-change``).

How a change is described. The new RTL is patched and synthesized as
usual (``make g90-synth``), which gives the equivalence proof its
reference and a new register its name. The change itself is a Tcl section
of the stage: registers are found by their RTL name (``register``), nets
by connectivity (``pin_net``, ``driver_of``, ``loads_of``), new nets are
made with ``new_net``, loads are moved with ``move_pin`` or, where a net's
loads split by what they reach, with ``split_loads``, and each new gate is
one call ``use_spare TYPE LABEL ANCHORS {PIN NET ...}``.

How spares are chosen. An unused spare is one whose every input is still on
a spare tie net (``spare_*_low_*``). ``use_spare`` takes the nearest unused
spare of the type to the mean place of its anchors, within 120 um (spare
buffers 150 to 200 um, spare diodes 400 um), and stops with a failure
naming the type and the place when there is none. A spare flop takes the
clock net of the flops beside it, their reset, and a place in their scan
chain. The stage's log lists every spare used (``spare-change: used``); the
next change's pool is what is still tied.

What the stage checks. It refuses a base whose final DEF digest is not the
recorded one. It routes only the changed nets: every other net is held as
fixed metal for the routing and keeps its wires unchanged, and a router
marker that names a changed net stops it. Antennas are mended by metal
bridges alone; slew and load misses on changed nets by spare buffers, over
up to eight rounds (a long new net gets a chain of buffers about every
300 um toward its farthest loads). It stops when a cell is added, removed,
resized or moved (fill included), when a pin changes, when a changed net
misses its antenna, slew or load limit, when a path through the changed
cells misses setup or hold, or on a log line of the tools that reports an
inserted, resized or moved cell. It gives the new flop's clock arrival
against its leaf's mean and the distance of each used spare from its loads.

After the stage: ``make g90-gds``, ``make g90-base-layers`` (the two
revisions' GDS compared on li1 and every layer below it), the own checks
(``make g90-checks g90-equiv``) and ``signoff run signoff/hpv_90.toml``,
whose frozen check holds the base layers, ports, pins, outline and clock
tree against ``hpv_90_fix``'s final DEF. A new flop on the clock tree is
named under ``except`` by its spare name and its register name, never by a
pattern that also matches an unused spare.

How long. For the K rounding (41 spares, 142 nets routed in three rounds)
the stage took 52 s on eight threads, the GDS about 5 minutes, the
base-layer check about 2.5 minutes and a whole sign-off about 40 minutes.
