include = ["signoff/hpv.limits.toml", "signoff/hpv.common.toml"]
design = "build/hpv_eco/source/design.json"
patience = 3

# the patched sources (the base revision's and the K rounding) and their
# synthesis, and the rounding change made on the base revision's layout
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
start = "build/hpv_fix/finish/final.def"
keep = ["ports", "pins", "pin_order", "outline", "clock_tree"]
except = ["u_regs.weight_round*"]
reason = "the K rounding bit is one new flop, a sink on the existing leaf net of the K weight staging flops; no clock buffer, gate or wire of the tree is added, moved or resized"

# the rounding change against the base revision
[[goal]]
figure = "late_change_cells"
value = "cells_added + cells_resized + cells_moved"
max = 250
