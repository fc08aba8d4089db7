include = "signoff/hpv.limits.toml"
design = "design.json"
patience = 3

[files]
synth = "build/hpv/synth/hpv_top.v"
def = "build/hpv/route/final.def"
gds = "build/hpv/gds/hpv_top.gds"

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

# scan ports are stitched in layout; the chains are flushed by an own simulation
[[inserted]]
hold = { dft_scan_en = 0, dft_test_mode = 0 }
ports = ["dft_scan_in*", "dft_scan_out*"]
stage = "layout"
reason = "scan chains are stitched by location after the first global placement"

[[macro]]
name = "sky130_sram_2kbyte_1rw1r_32x512_8"

# the SRAM view limits input slew to 0.04 ns, the end of its own tables,
# which no cell meets; the constraints' design limit holds instead
[[timing.macro_pin]]
name = ["*u_macro/*"]
reason = "the SRAM Liberty's 0.04 ns input transition limit is the edge of its own tables and no driver meets it"
