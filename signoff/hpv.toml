include = ["signoff/hpv.limits.toml", "signoff/hpv.common.toml"]
design = "design.json"
patience = 3

# the layout's build folder; another can be judged with -D layout=FOLDER
[vars]
layout = "build/hpv"

[files]
synth = "build/hpv/synth/hpv_top.v"
def = "$layout/finish/final.def"
gds = "$layout/gds/hpv_top.gds"

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]
