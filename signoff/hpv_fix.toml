include = ["signoff/hpv.limits.toml", "signoff/hpv.common.toml"]
design = "build/hpv_fix/source/design.json"
patience = 3

# the patched sources and their synthesis, and the counter change made on the
# frozen base's layout
[files]
synth = "build/hpv_fix/synth/hpv_top.v"
def = "build/hpv_fix/finish/final.def"
gds = "build/hpv_fix/gds/hpv_top.gds"

[[mode]]
name = "func"
sdc = ["build/hpv_fix/source/constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["build/hpv_fix/source/constraints/shift.sdc"]

[frozen]
start = "build/hpv/finish/final.def"
keep = ["ports", "pins", "pin_order", "outline", "clock_tree"]
except = ["u_compare.count_done*", "u_compare.rec_b_counts*", "u_compare.carry_defects*", "u_compare.carry_streaks*"]
reason = "the counter change adds two flops, each a sink on the existing leaf net of the flop it sits beside (band_done on the core clock, rec_b_valid on the compare unit's gated clock), and removes the 32 carry flops, whose clock pins leave their leaf nets; no clock buffer, gate or wire of the tree is added, moved or resized"

# the rounding change, made after this one, took 35 of the 250 at release 1.2
[[goal]]
figure = "counter_change_cells"
value = "cells_added + cells_resized + cells_moved"
max = 215
