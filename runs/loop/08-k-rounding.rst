Loop step 08: rounding of the K in-row term
===========================================

With ``RND`` set (bit 7 of ``WEIGHT[3]``), the K lanes round the in-row term
to nearest, ``floor((wr * e + 8) / 16)``, which is the floor term plus bit 3
of the product. ``eco/rtl.patch`` makes the change on step 07 and is the
RTL of the ECO.

The register bank holds ``RND`` in one flip-flop, ``weight_round``, on the
gated clock of the K weight staging register, reset by ``rst_n`` and loaded
from bit 7 of a ``WEIGHT[3]`` write. It reaches the lanes inside the K
in-row weight field of the staging bus, as a code: ``16 + wr`` when ``RND``
is set and ``wr`` is 1 to 15, else ``wr``. A weight of 0 or 16 needs no
rounding, since ``16 * e`` has bit 3 clear. The code is staged, committed
and loaded at a band start like the weights, so a band never changes rule
in flight. ``WEIGHT[3]`` reads ``RND`` back at bit 7, and bit 7 of the other
inks' ``WEIGHT`` stays 0.

In a K lane the in-row weight register of step 07 now loads
``{code[4] & ~|code[3:0], code[3:0]}``, and the carry gate takes
``round = code[4] & |code[3:0]`` of the active code in place of the spare
tie. Both are decoded from the active table, off the loop, and the loop
itself is unchanged. The C, M and Y lanes are built without the decode. The
golden lane gains the plain rule under ``ROUNDING = 1``: a code above 16
stands for the weight ``code - 16`` with a rounded term. The patch also
drops the case analysis on the spare ties from ``constraints/func.sdc``,
since the ties are gone, and gives the unit bench a ``+round`` rate for the
K colorant, with three cases.

Results
-------

The proofs and colorant builds below ran on a copy of commit ad2aabf with
the patch applied (runs ``p2a``, ``p2b``, ``p2c``, ``equiv-cmy`` and
``t8-*`` of ``tools/lane_equiv.sh``).

The direct proof of the patched K lane against the golden lane did not end
within its 30 minutes. The same claim was proved in three steps through an
intermediate lane, which is the patched lane with its in-row weight taken
from the active table through the column-0 clear, as before step 07
(``weight_loop_all`` takes ``in_row_next`` and ``weight_right`` is
``stage_tag[3] ? 0 : weight_loop[4:0]``). The golden lane with
``ROUNDING = 1`` is equivalent to the intermediate lane's netlist, that
netlist to the intermediate lane's RTL, and that RTL to the netlist of the
patched lane, each from the reset, so the steps chain. A patched lane whose
carry takes product bit 2 instead of bit 3 is not equivalent in the direct
proof.

.. list-table::
   :header-rows: 1

   * - figure
     - step 07, K
     - step 08, K
   * - proof against the golden lane
     - equivalent
     - equivalent, from the reset, in three steps (golden with ``ROUNDING = 1``)
   * - unit bench
     - 9 passed
     - 12 passed, the 3 rounding cases included
   * - loop arrival at 12.2 ns
     - 9.032 ns
     - 9.301 ns
   * - loop slack at 12.2 ns
     - 2.483 ns
     - 2.270 ns
   * - loop arrival at 8.0 ns
     - 6.900 ns
     - 6.895 ns
   * - colorant cells at 12.2 ns
     - 5,846 (589 registers)
     - 5,676 (589 registers)

The worst loop path of the patched K colorant at 12.2 ns::

   Startpoint: gen_four_rows.gen_lane[1].u_lane.error_q[0][2]$_DFFE_PP_
   Endpoint: gen_four_rows.gen_lane[1].u_lane.error_q[0][5]$_DFFE_PP_
                                        9.301   data arrival time
                              -0.280   11.570   library setup time
                                        2.270   slack (MET)

The loop's depth did not change (6.895 against 6.900 ns at 8.0 ns), and the
0.27 ns between the two builds at 12.2 ns is what synthesis spends on area
between builds of equal logic. The ECO builds nothing anew, so the closer
figure comes from the step 07 netlist itself. With each spare tie replaced
by one ``o41a`` cell that decodes ``round`` from the active weight register
(the ties no longer under case analysis), the K loop still arrives at
9.032 ns, and the worst path through the new cells arrives at 8.294 ns,
with ``round`` settled at 1.47 ns. The change therefore needs no K in-row
slack beyond what the carry paths of step 07 already use, which the routed
slack of the base includes.

With ``IN_ROW_CARRY = 0`` the patched lane builds to exactly the step 07
netlist, both alone (equivalent to the golden lane with ``ROUNDING = 0``)
and in the colorant. The full synthesis of the patched design has one
register more than step 07, ``u_regs.weight_round``, clocked by
``g_ink[3].u_gate_weight``. The whole testbench, which never sets ``RND``,
passes on the patched RTL (16 of 16 bench runs, 2,049 cycles a band).

The rounding cases of the unit bench fail on the step 07 RTL (three cases,
level mismatches from the first rounded band), so they do exercise the
change. A test of the register bank alone wrote every ``wr`` from 0 to 31
with ``RND`` 0 and 1 to each ink's ``WEIGHT`` and checked the read-back and
the staging code, and a write refused while ``COMMIT_PEND`` is set. It
passed on the patched RTL and failed on step 07. It is not part of the
testbench, which will check the register and the rounding against the
specification's model.

Routed slack
------------

``make loop-slack`` on the base layout and on the ECO's layout built from it
(commit 5d359fe), with the flow's extraction at ss 1.60 V 100 C, worst of
the four K lanes:

.. list-table::
   :header-rows: 1

   * - K paths into the error and level registers
     - base, step 07
     - after the ECO
   * - in-row
     - +0.689 ns
     - +0.688 ns
   * - lane to lane
     - +0.564 ns
     - +0.564 ns
   * - from the in-row weight register
     - +0.755 ns
     - +0.754 ns

The ECO moves no loop cell, and its new gates sit ahead of the in-row
weight register or on the carry gate's second input, so the loop loses
1 ps. The base leaves the K lanes at least 0.56 ns, above the 0.3 ns that
the plan keeps for the change.
