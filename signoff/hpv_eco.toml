include = ["signoff/hpv.limits.toml", "signoff/hpv.common.toml"]
design = "build/hpv_eco/source/design.json"
patience = 3

# the patched sources (counter fix and K rounding) and their synthesis, and
# the rounding change made on the fixed revision's layout
[files]
synth = "build/hpv_eco/synth/hpv_top.v"
def = "build/hpv_eco/finish/final.def"
gds = "build/hpv_eco/gds/hpv_top.gds"

[[mode]]
name = "func"
sdc = ["build/hpv_eco/source/constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["build/hpv_eco/source/constraints/shift.sdc"]

[frozen]
start = "build/hpv/finish/final.def"
keep = ["ports", "pins", "pin_order", "outline", "clock_tree"]
except = ["u_regs.weight_round*", "u_compare.count_done*", "u_compare.rec_b_counts*", "u_compare.carry_defects*", "u_compare.carry_streaks*"]
reason = "the K rounding bit is one new flop, a sink on the existing leaf net of the K weight staging flops; the counter change, made first, adds two flops, each a sink on the existing leaf net of the flop it sits beside (band_done on the core clock, rec_b_valid on the compare unit's gated clock), and removes the 32 carry flops, whose clock pins leave their leaf nets; no clock buffer, gate or wire of the tree is added, moved or resized"

# both changes against the frozen base
[[goal]]
figure = "late_change_cells"
value = "cells_added + cells_resized + cells_moved"
max = 250
