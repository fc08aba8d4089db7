include = ["signoff/hpv.limits.toml", "signoff/hpv.common.toml"]
design = "build/hpv_eco/source/design.json"
patience = 3

# the patched sources and their synthesis, and the change made on the base layout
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
except = ["u_regs.weight_round*"]
reason = "the K rounding bit is one new flop, a sink on the existing leaf net of the K weight staging flops"

[[goal]]
figure = "late_change_cells"
value = "cells_added + cells_resized + cells_moved"
max = 250
