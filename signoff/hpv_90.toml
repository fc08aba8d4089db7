include = ["signoff/hpv_90.limits.toml", "signoff/hpv.common.toml"]
design = "build/hpv_90/source/design.json"
patience = 3

# the delivered function with the core clock at 11.1 ns, made from
# hpv_90_fix's routed database by a metal-only change: the K rounding built
# from spare cells that hpv_90_fix's plan placed, only met1 to met5 and their
# vias changed (flow/spare_change.tcl)
[files]
synth = "build/hpv_90/synth/hpv_top.v"
def = "build/hpv_90_spare/finish/final.def"
gds = "build/hpv_90_spare/gds/hpv_top.gds"

[[mode]]
name = "func"
sdc = ["build/hpv_90/source/constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["build/hpv_90/source/constraints/shift.sdc"]

[frozen]
start = "build/hpv_90_fix/finish/final.def"
keep = ["base_layers", "ports", "pins", "pin_order", "outline", "clock_tree"]
except = ["spare_kstage_ff_0"]
reason = "hpv_90 shares hpv_90_fix's base layers: the change rewires spare cells that the base placed, so every cell, fill included, keeps its name, master, place and orientation, and the ports, pins, outline and clock tree stay as they are. The one exception is the K rounding flop RND (u_regs.weight_round in the RTL): the spare scan flop spare_kstage_ff_0, one of the K weight staging cluster's own spare flops and the nearest to RND's loads (about 7 um), in its place and under its own name, joined to the K weight staging flops' leaf clock net as one new sink; no clock buffer, gate or wire of the tree is added, moved or resized. The name is exact and matches no unused spare"

# the metal-only change against its frozen base
[[goal]]
figure = "metal_only_cells"
value = "cells_added + cells_removed + cells_resized + cells_moved"
max = 0
