include = ["signoff/hpv_90_fix.limits.toml", "signoff/hpv.common.toml"]
design = "build/hpv_90_fix/source/design.json"
patience = 3

# the base revision's function (the counter fix) with the core clock at
# 11.1 ns, synthesized, placed and routed anew inside the 82 MHz grade's
# outline with the spare cells of the grade's plan; the base layers of the
# grade's two revisions
[files]
synth = "build/hpv_90_fix/synth/hpv_top.v"
def = "build/hpv_90_fix/finish/final.def"
gds = "build/hpv_90_fix/gds/hpv_top.gds"

[[mode]]
name = "func"
sdc = ["build/hpv_90_fix/source/constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["build/hpv_90_fix/source/constraints/shift.sdc"]

[frozen]
start = "build/hpv_fix/finish/final.def"
keep = ["ports", "pins", "pin_order", "outline"]
reason = "the grade drops into the 82 MHz grade's place in the ASIC, so its outline, ports, pin shapes and pin order are those of the delivered base revision; the floorplan inside, the placement and the clock tree are built anew"
