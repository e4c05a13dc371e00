include = "signoff/dpe.limits.toml"
design = "design.json"

[files]
synth = "build/dpe/synth/dpe.v"
def = "build/dpe/final/dpe.def"
gds = "build/dpe/final/dpe.gds"

[[mode]]
name = "func"
sdc = ["constraints/dpe_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/dpe_shift.sdc"]

[[macro]]
name = "sky130_sram_1kbyte_1rw1r_32x256_8"
