# counter change: end points whose fan-in cones change, and new registers
# with the register whose clock leaf and scan chain they join, and the
# registers that go
u_compare.band_defects[*] D
u_compare.band_streaks[*] D
u_compare.rec_b_counts D new u_compare.rec_b_valid
u_compare.count_done D new u_compare.band_done
u_regs.band_count[*] D
u_regs.u_gate_count.u_cell GATE
u_compare.carry_* removed
