include = ["signoff/dpe.limits.toml", "signoff/dpe_common.toml", "signoff/dpe_80mhz.toml"]
design = "design.json"

[files]
synth = "build/dpe/results/1_synth.v"
def = "build/dpe/results/6_final.def"
gds = "build/dpe/results/6_final.gds"
