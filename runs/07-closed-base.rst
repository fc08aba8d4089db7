Closed base: the lanes' registered weights and the repair with the scan enable free
===================================================================================

This run joins the cluster regions and layer assignment of run record 05,
the held reset trees of run record 06 and loop step 07 (the K lanes' spare
carry and the registered in-row weight) into one base. Its first builds
missed setup, and two causes were found and mended, one in the lanes and one
in the flow. Unless a figure names another run, it comes from the layout of
commit 5d359fe built by ``make gds``, read with the flow's extraction
(``make loop-slack``, ``make path-groups``, ``make check-routed``) or by
the whole sign-off where it says so.

Setup on the joined base
------------------------

The first joined layout missed setup at 101 endpoints, worst -0.525 ns and
TNS -23.7 ns at ss with the flow's extraction. Of the 101 paths, 35 started
at ``stage_tag`` and 15 at ``weight_active``, most of them at the
last-column clear of the up-right weight: the same mask on the loop that
step 07 had taken off the in-row weight. The up-right weight now has its own
register with the clear ahead of it (loop step 07, registered up-right
weight). The next build had its loops at +0.317 ns or more, but the flow's
final extraction still read -0.216 ns.

The eco stage repairs on extracted wires twice: once in function, and once
with the scan enable free, so that the enable's tree gets its slews. The
second pass also repaired setup, and with the enable free the shift paths
count at the functional period. It found 817 endpoints at -1.76 ns, resized
1,592 cells (524 of them down) and inserted 184 buffers, and the functional
setup slack fell from +0.38 ns after the first pass to -0.22 ns at the
finish stage. The second pass now repairs limits and hold alone, its setup
aim a whole period below zero, as the modes' own rule already said for the
other stages.

.. code-block:: text

   [INFO RCX-0910] Routed: setup slack -1.760, total -359.469, hold slack 0.134, pins at or over limits 0.
   [INFO RSZ-0051] Resized 1592 instances: 1068 up, 0 up match, 524 down, 0 VT
   worst slack max -0.22      (finish stage, before)
   worst slack max 0.38       (finish stage, after)

Results
-------

.. list-table::
   :header-rows: 1

   * - figure
     - 9e49a8b
     - joined, first build
     - 5d359fe
   * - global route overflow after layer assignment
     - 4,986 tracks
     - 3 tracks
     - 0 (0 after the repair's incremental route)
   * - detailed route markers
     - 132 at the notch
     - 132 at the notch
     - 132 at the notch
   * - setup WNS and TNS at ss, flow extraction
     - 
     - -0.525 ns, -23.70 ns
     - +0.379 ns, 0
   * - hold WNS at ff, flow extraction
     - 
     - +0.13 ns
     - +0.134 ns
   * - loop paths at ss, worst of all lanes
     - 
     - -0.525 ns
     - +0.552 ns
   * - register clock spread at ss and ff
     - 0.557 ns, 0.173 ns
     - 0.644 ns, 0.190 ns
     - 0.354 ns, 0.112 ns
   * - core reset tree in the final layout
     - 451 buffers, 41 deep
     - 
     - 301 buffers, 15 deep, held from placement
   * - cells after synthesis
     - 51,548
     - 
     - 52,295 (13,011 registers)
   * - standard-cell area at the finish
     - 877,558 um2
     - 838,469 um2
     - 832,018 um2
   * - utilization over the L, routed, fill left out
     - 49.16%
     - 48.89%
     - 48.52%
   * - free sites in the K region
     - 
     - 
     - 61,652 of 111,264 (55.4%)

Worst paths by group
--------------------

``make path-groups`` on the same layout, with the flow's extraction: setup
at ss 1.60 V 100 C and hold at ff 1.95 V -40 C, functional mode. Crossings
have no hold relation.

.. list-table::
   :header-rows: 1

   * - group
     - setup at ss
     - worst setup path
     - hold at ff
   * - loop
     - +0.552 ns
     - K lane 3 ``up_right_weight[4]`` to ``error_q[0][4]``
     - +0.265 ns
   * - lane pre-stage (the worst of all)
     - +0.379 ns
     - ``u_row_skew.g_tag[3].tag_line[5][3]`` to K lane 3 ``base[8]``
     - 
   * - stream input
     - +1.977 ns
     - ``rec_tready`` to ``u_rec_out.skid_data[30]``
     - +0.239 ns
   * - AHB input
     - +6.979 ns
     - ``ahb_hsize[0]`` to ``u_ahb_bridge.state[1]``
     - +0.139 ns
   * - output
     - +2.950 ns
     - ``u_compare.read_z0[17]`` to ``dft_scan_out[0]``
     - +0.247 ns
   * - SRAM inputs (estimate)
     - +1.648 ns
     - ``u_row_skew.g_tag[0].head_tag[4]`` to colorant 0's error store
       ``csb0``
     - +0.251 ns
   * - SRAM outputs (estimate)
     - +2.873 ns
     - colorant 0's error store ``dout0[6]`` to ``word_next[6]``
     - +6.515 ns
   * - crossing, core to fabric
     - +9.006 ns
     - ``u_core_reset.stage2`` to the bridge's reset synchroniser
     - 
   * - crossing, fabric to core
     - +1.181 ns
     - ``u_ahb_bridge.req_addr[4]`` to ``u_regs.ack_rdata[2]``
     - 
   * - reset (recovery and removal)
     - +5.054 ns
     - ``u_core_reset.stage2`` to ``u_row_skew.g_tag[3].tag_line[0][0]``
     - +0.203 ns

The SRAM rows rest on the SRAMs' typical-only timing view, so they are
estimates.

Whole sign-off
--------------

``signoff run signoff/hpv.toml`` on the same layout passed every check
but the record, whose figures this run moved (cell area 832,020 um2
against 877,560, wire length 3.71 m against 4.60 m, 13 exceptions over
10,216 endpoints against 10 over 9,944). The record is taken again by the
release run.

.. code-block:: text

   PASS  slack        45 of 45 items passed, 647 s
   PASS  constrained  19 of 19 items passed, 915 s
   PASS  lvs          10 of 10 items passed, 1492 s
   PASS  drc          3 of 3 items passed, 2513 s
   FAIL  record       12 of 16 items passed, 0 s
   figures: bench_band_cycles=2049 synth_cells=52295 die_area_um2=9.0668e+06 core_area_um2=8.939e+06 cell_area_um2=8.3202e+05 wire_length_um=3.7095e+06 power_mw=163.55 period_ns=12.2 setup_slack_ns=0.50752 hold_slack_ns=0.12812 timed_endpoints=60366 exceptions=13 excepted_endpoints=10216 max_delays_ns=12.2
   SIGNOFF FAIL hpv (not signed off): 29 passed; failed: record; not applicable: frozen, rebuilt, levels, faults

Not checked or still open
-------------------------

- The register clock spread at ss (0.354 ns against the 0.25 ns aim) stays
  in ``signoff/pending``.
- The 132 router markers at the notch stay, for the reason in run record
  05.
