include = ["signoff/hpv.limits.toml", "signoff/hpv.common.toml"]
design = "build/hpv_fix/source/design.json"
patience = 3

# the patched sources (the counter fix and the alignment, framing and bridge
# fixes), laid out anew by the frozen base's stages in its floorplan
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
keep = ["ports", "pins", "pin_order", "outline"]
reason = "the base revision replaces the frozen base in the same place in the ASIC, so its outline, ports, pin shapes and pin order are the frozen base's; its placement and clock tree are built anew from its own synthesis by the same stages and floorplan script, which place the SRAMs as in the frozen base (make check-macros)"
